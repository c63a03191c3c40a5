Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second review of the plan added
cases 13 to 15. Each row gives the failing case, its severity, the fix and
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

====  =================================================  ========  ===========================================================  ==========================================
No    Failing case                                       Severity  Fix                                                          Covered by
====  =================================================  ========  ===========================================================  ==========================================
1     A mismatch in the operation before a load          serious   Beats are written once when taken and never squashed;        bench ``mismatch`` (fault before a load
      squashed the load's accepted beats, and the                  a beat-present mask per load tag; a restarted load           and inside a load); pipeline model
      restart took the next load's beats                           takes only missing beats, a reissued load none
2     Load beat writes at t+6 met load operand reads     serious   Beats are written at the read edge of their first-pass       assertion in ``vxu_seq`` (one access per
      on result buffer port A, six times per load                  slot, so port A has one access per cycle for any mix         port and cycle) in every run; bench
                                                                                                                                ``workload``
3     Reissuing from slot 6 or 7 put the two passes      serious   A reissue runs full eight-slot passes with the earlier       bench ``mismatch`` (one-shot faults in
      of a slot less than 8 cycles apart                           elements masked                                              pass 1 of slots 6 and 7)
4     In the failing slot, lanes after the failing       serious   Elements numbered slot first; lane L commits only if         bench ``mismatch`` (in-place ``vadd``
      element committed and then ran again                         lanes 0 to L all pass                                        with a fault in a middle lane)
5     Lane channels too small for the datapaths          serious   Channels re-split, load/store unit in the west strip,        placement run: channel densities in
                                                                   halos on pin edges only                                      ``runs/``
6     A stored beat takes a second upset while it        serious   A store completes after its last beat drains; an             bench ``ecc`` (double error injected
      waits to drain                                               uncorrectable beat is sent and reported                      into a store beat read, ``st_ready``
                                                                                                                                low)
7     Configuration lost after one domain's reset        serious   A transfer starts whenever either domain leaves reset;       bench ``reset`` runs
                                                                   ``op_ready`` low until the core holds a configuration
8     A reset inside a crossing handshake tore the       serious   Send registers without reset, loaded only when a transfer    bench ``reset`` runs (reset in each
      held data                                                    starts; resets clear only request and acknowledge            cycle of a transfer)
9     Three lanes do not fill a 128-bit beat             minor     A beat carries one slot; upper bits zero or ignored          not run: four lanes were chosen
10    AHB read of a core register stalls during core     minor     Such reads end at once with ERROR                            bench ``reset`` runs
      reset
11    Ring hops over column 1 need TopMetal1 tracks      minor     Grid leaves TopMetal1 tracks over column 1; RT and WB        placed and routed timing of RT and WB
                                                                   are transport stages
12    Band stack left 16 um under the notch edge         minor     Bands derived from the outline after the core margin         floorplan check in CI
13    A strike in the second-pass encoder commits wrong  serious   CM compares all 39 bits with the corrected result buffer     bench ``ecc`` (injection into the second
      check bits, which later reads "correct" into                 word; load beats are written only when two encoders          encoder of a load beat); RTL review of
      wrong data; load beats were encoded once                     agree                                                        the compare width
14    A failed store sends fewer than eight beats and    serious   The completion status carries the beats sent; no beat of     bench ``store_fail``
      the receiver misaligns later stores                          a later store is sent before that completion is taken
15    A store's reissue rewrote committed beats          serious   Slots wholly before the failing slot skip their              assertion in ``vxu_seq`` (no read and
      waiting to drain, reading and writing one                    first-pass result buffer write in a reissue                  write of one address on the two ports);
      address on the two ports                                                                                                  bench ``store_fail``
====  =================================================  ========  ===========================================================  ==========================================

Review of the second routed pass
--------------------------------

A review of what had landed after the second routed pass, by reading,
gave cases 16 to 23.

====  =================================================  ========  ===========================================================  ==========================================
No    Failing case                                       Severity  Fix                                                          Covered by
====  =================================================  ========  ===========================================================  ==========================================
16    The check-bit macros stood at the ends of the die  serious   Each lane's logic is held by its own three macros in one     run grt-floorplan-h: no check-bit path
      and pulled lanes' decode and compare logic to                channel; check-bit read data registered at the pins; the     among the failing endpoints; release
      them (lane 3's cm_code[26] at x 780 um)                      check-bit macros in column 1 of the west arm, since every    attempt 4: reads -1.53 ns at global
                                                                   lane-channel slot holds a lane macro (specification,         routing, +0.62 ns with the registers
                                                                   Floorplan)                                                   placed between the stages (run
                                                                                                                                grt-checkbit)
17    Each lane's rb faced M2 across its rf_a row, so    serious   Every lane's three macros face its channel, and the          run grt-floorplan-h: 285 crossing nets, at
      about 150 nets a lane crossed a row within about             channels join through the load/store strip and two 299 um    most 4 a tile, against 436 and 160 full
      100 um and wove on Metal5                                    gaps                                                         tiles in grt-gather
                                                                                                                                (scripts/row_crossings.tcl)
18    Antenna diodes inserted after detailed routing     serious   Diodes at global routing with a 30% ratio margin             run grt-floorplan-h: 16 found, none left;
      forced a full reroute, which twice did not                   (flow/post_grt.tcl); one more round after detailed routing   run route-floorplan-h
      converge in three hours                                      only for what is left
19    The clock tree degraded after routing (skew 0.365  serious   Each lane's registers stay in one channel; the trunk takes   clock_grt.rpt of run grt-floorplan-h;
      to 0.961 ns), with lane 2's rd_clock leaf routed             twice the width and spacing; insertion and skew reported at  routed figure of route-floorplan-h;
      across the rows                                              global routing. A rule or layer limit on every clock net     trunk estimate and band taps: 0.58 ns
                                                                   made the first global route overflow                         at global routing, slow corner alone
                                                                                                                                (run grt-trunk-estimate); routed with
                                                                                                                                them, 0.840 ns and clock pin slew
                                                                                                                                passing (release attempt 5); trunk
                                                                                                                                through the channels and a full
                                                                                                                                reroute after the repair: 0.416 ns
                                                                                                                                at global routing (run
                                                                                                                                grt-trunk-reroute), not yet routed
20    Recovery -0.79 ns: the core reset release left     serious   One release register per region (vxu_reset_stage), asserted  runs/reset-release.rst; bench reset runs
      one synchronizer and reached the whole die in one            by rst_n; the 100 ns minimum reset length is unchanged       (15 of 15 items)
      cycle
21    The shift catch-all port entry stood before the    minor     Specific entries first, each stating what the shift SDC      signoff validate; release attempt 4's sdc
      scan entries, so their 10 ns budgets never bound             sets                                                         check passes (23 of 23 items)
22    make signoff had never finished from a clean       serious   Antennas at global routing and the floorplan redesign        release attempt 4 (c02a866): every stage,
      checkout                                                     shorten detailed routing; the run is planned as the closing  the closure and both branches ran from a
                                                                   run                                                          clean clone; revision A FAIL (51 trunk
                                                                                                                                opens from the closure; with 23e9c4b
                                                                                                                                routing and LVS pass), revision B's ECO
                                                                                                                                stopped on those nets; release attempt 5
                                                                                                                                (83876ac): flow 3 h 33 min, routing and
                                                                                                                                LVS pass, revision A FAIL on one antenna
                                                                                                                                net and a stale pending row; DRC group
                                                                                                                                extra4 over 3 h on one thread, no
                                                                                                                                verdict
23    The four-state reset simulation read only the      minor     make four-state-routed on the routed netlist, part of make   acbdc24's routed netlist: passes; its bad
      synthesized netlist                                          signoff                                                      case fails
====  =================================================  ========  ===========================================================  ==========================================

Review of the redesigned floorplan
----------------------------------

The redesigned floorplan was reviewed by a reviewer who had no part in it
and got only the requirements and the plan, which then was candidate C of
``runs/floorplan-redesign.rst``. Cases 26 and 27 arose because the plan
note summarized the pipeline without the specification's squash and port
rules, so they needed no change.

====  =================================================  ========  ===========================================================  ==========================================
No    Failing case                                       Severity  Fix                                                          Covered by
====  =================================================  ========  ===========================================================  ==========================================
24    Channel C1 of 110 um held lane 3 at 88% of its     serious   Channels re-split 15:165:196 (candidate D); the final        runs/floorplan-redesign.rst
      free area                                                    floorplan has 160 um lane channels and 299 um gaps
25    Revision B's store outputs left about 0.05 ns at   serious   None: port budgets count from the mean clock arrival at the  run eco-revision-b: outputs +0.791 ns at
      4.0 ns once 2.0 ns of clock insertion is counted             registers (at_mean_arrival in the SDC), so insertion does    4.0 ns
                                                                   not add
26    A reissue re-read elements already committed       serious   None: the case used the plan note, which left out that the   bench mismatch (in-place vadd)
      after the failing one, giving v1 + 2 v2                      sequencer squashes every younger slot in flight (case 4)
27    Store drains and pass-2 reads met on rb port B,    serious   None: the plan note left out the specification's port        assertion in vxu_seq in every run; bench
      and a load overwrote beats before they drained               schedule and tag rules (cases 2 and 15)                      workload and store_fail
28    The operation wires (67) and completion wires      minor     Completion pitch 5.76 um; in the final floorplan the         run grt-floorplan-h: no overflow there;
      (34) shared a 17.5 um margin and a 20 um gap at              operation pins open into the free part of the west arm       candidate D overflowed there
      the inner corner
29    Revision B's pins at 1.26 um pitch lie off the     minor     Revision B keeps revision A's 3.36 um pitch (7 x 0.48 um)    eco-revision-b pin order check
      0.48 um grid
30    Hop 3-0 could reach 3.1 mm, over the 2.9 mm        minor     In the final floorplan hops 1-2 and 3-0 run along their      run grt-floorplan-h
      budget                                                       channel and 0-1 and 2-3 through a gap
31    The plan gave the block the whole 3% IR drop,      minor     The integration note gives the block's own drop and what is  doc/integration.rst
      though the chip's drop adds to it                            left of 3% for the levels above
====  =================================================  ========  ===========================================================  ==========================================
