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
1     A mismatch in the operation before a load          serious   Beats are written once when taken and never squashed; a     bench ``mismatch`` (fault before a load
      squashed the load's accepted beats, and the                  beat-present mask per load tag; a restarted load takes       and inside a load); pipeline model
      restart took the next load's beats                           only missing beats, a reissued load none
2     Load beat writes at t+6 met load operand reads     serious   Beats are written at the read edge of their first-pass       assertion in ``vxu_seq`` (one access per
      on result buffer port A, six times per load                  slot, so port A has one access per cycle for any mix         port and cycle) in every run; bench
                                                                                                                                ``workload``
3     Reissuing from slot 6 or 7 put the two passes      serious   A reissue runs full eight-slot passes with the earlier       bench ``mismatch`` (one-shot faults in
      of a slot less than 8 cycles apart                           elements masked                                              pass 1 of slots 6 and 7)
4     In the failing slot, lanes after the failing       serious   Elements numbered slot first; lane L commits only if         bench ``mismatch`` (in-place ``vadd``
      element committed and then ran again                         lanes 0 to L all pass                                        with a fault in a middle lane)
5     Lane channels too small for the datapaths          serious   Channels re-split, load/store unit in the west strip,       placement run: channel densities in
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
