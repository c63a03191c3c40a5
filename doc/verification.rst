Verification
============

The top-level testbench drives ``vxu`` at four lanes through its ports only
and checks it against a reference model written from the interface note and
the specification. It uses no DPI, writes no files and does not look inside
the design. Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the
first check that failed.

Structure
---------

=======================  =====================================================
File                     Contents
=======================  =====================================================
``model/vxu_model.sv``   package ``vxu_model_pkg``: encoding, Q15 arithmetic,
                         completion status, and the class ``vxu_model`` with
                         the 32 vector registers, the injector, the counters,
                         LAST_ERROR and the interrupt events
``tb/vxu_tb_if.sv``      interface with every port signal
``tb/vxu_bench_pkg.sv``  package ``vxu_bench_pkg``: port engine, AHB-Lite
                         master, checks and the runs
``tb/vxu_tb.sv``         top ``vxu_tb``: the interface, ``dut`` and the start
=======================  =====================================================

The bench logic sits in class methods because Verilator inlines every module
task at each call, which made the whole bench one coroutine that took too
long to compile. As methods the bench builds in about 20 s.

The model executes each operation when the port accepts it, in program order,
and predicts its full completion status, its store beats and its effect on
every counter. It tracks for each register file word whether its value is
known and how many bits of its code word were inverted. Single errors are
corrected and double errors are uncorrectable, so the bench needs no copy of
the Hsiao matrix. Every counter is predicted as one exact value. A case that
the model does not predict (for example a word with three or more inverted
bits, or a result injection into the first pass of a load) is refused, and
the run fails as a bench error instead of guessing.

Port engine
-----------

The engine samples outputs and sets inputs on the falling edge of ``clk``.
``vxu_tb`` copies the inputs to the ports a quarter period later, and it
generates both clocks itself. Written from the class through the interface,
clocks and inputs did not wake the logic behind them in Verilator: registers
behind clock gates took values already updated by the same edge, and the
decode of ``op_data`` kept a stale value. The engine checks on every cycle:

- each completion against the model, all 32 bits, in order, and that none
  arrives without a pending operation
- each store beat against the model, in order, lane by lane, the beat count
  of each store against its completion, and that no beat of a later store
  is sent before the completion of a store that ended early
- each load completes with exactly eight beats taken from the port
- ``cpl_valid`` with ``cpl_status`` and ``st_valid`` with ``st_data`` stay
  stable until taken
- ``op_ready``, ``ld_ready``, ``cpl_valid`` and ``st_valid`` are low while
  ``rst_n`` is low, and ``op_ready`` is low while the core holds ENABLE 0
- a watchdog fails the run after 4000 cycles without a transfer while work
  is pending, and each AHB transfer after 400 wait states

The bench offers ``op_data`` and ``ld_data`` with random contents while
valid is low and never withdraws valid. Load beats are offered before their
load is accepted, except in the reset runs, where a core reset would lose
beats already taken into the load queue.

The AHB master checks the two-cycle ERROR response, zero wait states for
every register outside the core, ``ahb_hreadyout`` high, ``ahb_hresp`` low
and ``irq`` low while ``hresetn`` is low. Counters and LAST_ERROR are read
and compared at quiet points. IRQ_STATUS is polled until it matches the
model, and a bit the model does not expect fails at once.

Runs
----

Each run starts with both resets, loads all 32 registers, clears the counters
and IRQ_STATUS, and ends by storing all 32 registers and comparing every
counter, LAST_ERROR and IRQ_STATUS. Runs are chosen by ``+test=NAME`` and
``+seed=N``. ``+verbose`` prints each accepted operation and AHB transfer.

==============  ============================================================  =================
Run             Covers                                                        Review finding
==============  ============================================================  =================
workload        600 random operations of every class, half of them reading    2
                the previous destination, every port ready, loads back to
                back with arithmetic. Prints ``FIGURE cycles_per_op`` from
                the first to the last completion and fails above 16.
                Illegal encodings (codes 14 and 15, reserved bits) follow.
backpressure    random stalls on every port, ``st_ready`` held low for 1200   6
                cycles under traffic, ``cpl_ready`` held low for 600,
                ``ld_valid`` mostly low, ENABLE cleared under traffic
mismatch        one-shot result faults in slots 0 and 7, every lane, both     1, 3, 4
                passes; pass 1 of slots 6 and 7 commits after one retry;
                in-place ``vadd v1, v1, v2`` with a fault in lane 2 of slot
                3, one-shot and repeated; RETRY_LIMIT at limits 0, 3 and 15
                with the committed prefix checked; faults before a load and
                inside a load; a load failing in pass 2 slot 0 while its
                beats arrive slowly; a store reissuing its slot; the retry
                count of a reissued store that waits for ``st_ready`` while
                three operations take the other completion entries; an
                illegal operation allocated behind a reissue, in each of
                the four completion entries
ecc             single and double errors through targets 1 to 4:              6, 13
                corrected reads counted, RF_UNCORRECTABLE in arithmetic and
                in a store, a double error in a load beat that exhausts the
                retries, a double error in a store beat read while
                ``st_ready`` is low after the source was overwritten
                (STORE_UNCORRECTABLE), both load beat encoders disagreeing
ecc_sweep       a single error in every data and check bit of every lane,
                once in a register file word read as operands a and b and
                once in a load beat (load operand and compare decoders);
                double errors in every lane; a load beat injection armed
                while the load waits for its beat; a load encoder injection
                armed with no beat queued, which counts only once a load
                arrives
inject_order    result buffer injections in slots 0 and 1 armed ahead of an
                arithmetic operation followed by a load whose beats are
                queued at once, and one armed after a load's first beat was
                encoded but before the load was accepted. Each acts on the
                next write into the result buffer, and a beat is written
                when its slot issues.
inject_squash   one-shot injections next to A = ``vadd v31, v5, v5``, which
                ends with RF_UNCORRECTABLE on a double error in lane 0 of
                ``v5``, with B = ``vadd v29, v0, v1`` right behind it.
                Armed with the unit idle and A failing in slot 2, target 0
                in pass 1 of A's failing element and of the next one and
                target 2 with a double error in that next element end A
                with RF_UNCORRECTABLE on a compare that also mismatches,
                and target 0 in pass 0 of slot 1 reissues A once before
                it fails. Target 0 in pass 1 of the two slots read after
                A's failing slot, armed idle too, passes over A's squashed
                slots and reissues B once. Target 2 in slots 0 and 1 and
                target 0 in pass 0 of slots 0 and 1, with A failing in slot
                5 or 7, are armed 0 to 32 cycles after A is accepted, so
                that the arm meets B's squashed first slots and later its
                restarted ones. A last sweep arms target 0 in pass 1 of
                slot 0 with the unit idle, so that ``vadd v20, v0, v1``
                reissues once, and writes INJ_CTRL again for target 2 in
                lane 2 of slot 3 from 0 to 31 cycles after that operation
                is accepted. Two more operations follow once the second
                arm has arrived, so it must act once wherever it lands,
                also while the first arm's flip is on its way to being
                counted
store_fail      a store failing after five beats while ``cpl_ready`` is low,  14, 15
                two and three failing stores in a row, failures in slot 0
                with tags reused at once, an early end while ``st_ready``
                is low
reset_core      ``rst_n`` alone at 100 ns: three times from random traffic,   7, 8, 10
                in every clock cycle of a configuration transfer and of a
                counter read, a core register read during the reset
                (ERROR), an operation and an AHB access in the first cycle
                after it, ENABLE kept by the configuration sent after it
reset_fabric    ``hresetn`` alone at 100 ns in the same places, per ``hclk``  7, 8
                cycle; the core keeps running, CTRL returns to its reset
                value, a repeated injection is disarmed, a counter read
                after an abandoned one returns its own register
reset_both      both resets together in the same places                       7, 8, 10
ahb             reset values, read and write masks, read-only and unused      10
                offsets, illegal sizes, IDLE, BUSY and unselected transfers,
                pipelined read after write, an INCR4 burst, CFG_BUSY right
                after a CTRL write, the last of two quick writes winning,
                ENABLE, interrupts with W1C, CLEAR
==============  ============================================================  =================

The run ``inject_order`` failed on a first version of the lane-local
injection, which flipped a load beat as it was encoded, many cycles before
its write. A beat encoded early took the injection meant for the first-pass
write ahead of the load (RB_CORRECTED read 2, expected 1), and an injection
armed after the beat was encoded missed it. Load beats are now matched in
their write cycle, and the run passes.

The rearm sweep of ``inject_squash`` failed on the RTL of b3c8452, where
the count of the first arming's flip cleared the second arming
(``runs/injection-rearm.rst``), and passes since ccfebe0.

The exact MISMATCHES check was seen to fail on two altered copies of the
model, built outside the repository at four lanes. A copy that also counted
a compare failing only on an uncorrectable operand failed ``ecc``
(MISMATCHES reads 0, expected 3), ``ecc_sweep`` and ``inject_squash``. A
copy that left out a compare that mismatched as well failed
``inject_squash`` at its first idle injection (MISMATCHES reads 1, expected
0) and passed ``ecc``. At three lanes, a copy of the injector that took LANE
modulo three failed ``mismatch``, ``ecc``, ``reset_core`` and
``store_fail`` against the model, which expects an injection in lane 3 to
match no event.

Readings
--------

Where the documents leave a choice, the bench takes the reading below.

- A failing store reports as ``element`` the first element of its failing
  slot, for RETRY_LIMIT and RF_UNCORRECTABLE alike, and ``beats`` is that
  slot.
- An injection armed while operations run reaches the core at a moment that
  the documents do not fix. The bench predicts one outcome for each point
  between the operations at which the arm may arrive, and takes the one that
  fits the completions and counters. In ``inject_squash`` every sweep next
  to a failing A must act on B at least once, and in at least one trial of
  the rearm sweep the second arm must arrive after the first has acted.
- An arm may also reach the core inside an operation, after its matching
  slot has passed or between its mismatch and its reissue. It then acts on
  the next operation or on the reissue. A single result buffer error counts
  the same there as in the operation itself or in the next one, so the
  points between the operations predict these arrivals too.
- A register file word is read, and counted, in both passes of every
  operation that uses it. A single error in a store source or a load beat
  counts twice in RB_CORRECTED or RF_CORRECTED (compare and drain, operand
  and compare), a first-pass result once.
- LAST_ERROR.tag is the number of operations accepted since the core reset,
  modulo 32, illegal ones included.
- The reset length is exactly 100 ns. ``hresetn`` is released 0.5 to 2.4 ns
  after an ``hclk`` edge; with both resets it is released at the first such
  point after 100 ns.
- A core register read that a core reset cuts may end with ERROR or with the
  value before the reset; the first read after the reset may end with ERROR
  or read zero.

Not covered: counter saturation at 0xFFFF, an IRQ_STATUS event in the cycle
of its clear, CLEAR racing a counter event, three lanes apart from the runs
named below, and the scan ports, which are held at zero.

Three lanes
-----------

The bench also builds at three lanes. The define ``VXU_LANES`` sets the
model's ``LANES`` and the ``LANES`` parameter of ``dut``, and the sign-off
bench never sets it. We build it from the sign-off's bench command, after
``make bench`` has written it::

    sed -e 's|verilator |verilator -DVXU_LANES=3 |' \
        -e 's|--Mdir [^ ]*|--Mdir build/lanes3|' \
        build/signoff/vxu/bench/build.log.cmd | sh
    make -s -C build/lanes3 -f Vbench.mk -j 4
    build/lanes3/bench +test=inject_squash +seed=12 +period_ns=7.299

We ran all 12 runs at three lanes with their seeds from ``design.json`` on
the RTL of ccfebe0, the latest change to the RTL. Eleven pass:

- ``workload`` (16.000 cycles per operation), ``backpressure``, ``ahb``,
  ``ecc_sweep``, ``inject_order`` and ``inject_squash``
- ``mismatch``, ``ecc``, ``reset_core``, ``reset_fabric`` and
  ``reset_both``, whose injections in lane 3 match no event at three lanes.
  The model leaves them armed and counting nothing, so these steps check
  only that the unit ignores them.

``store_fail`` fails in its last step::

    BENCH FAIL: store that failed in slot 2 sent 8 beats before its completion was taken

That step arms target 0 in lane 3 so that a store ends after two beats
while ``st_ready`` is low. At three lanes the injection matches no event,
the store sends all eight beats and completes OK as the model predicts, and
the run's own check of two beats holds only at four lanes. The check is
kept as it is, so ``store_fail`` stays a listed miss at three lanes.

Checks of our own
-----------------

The sign-off command judges the bench, coverage, mutants and every netlist
and layout check. The checks below cover what it does not measure. Each was
seen to fail on the bad inputs kept in ``tests/cases``.

===========================  ======================================================  ==========================
Check                        What it does                                            Bad inputs
===========================  ======================================================  ==========================
``make scan-flush``          traces each chain from ``scan_in`` to ``scan_out`` in   ``scan_flush_*.tcl``
                             the placed or routed database (one clock per chain,
                             no fork, no plain flop, scan enable on every flop, no
                             chain ending on a synchronizer's first stage), then
                             shifts a marked pattern through all eight chains in
                             Icarus with the kit's four-state models in mode
                             ``shift`` and expects it back after exactly each
                             chain's length
``make four-state``          a gate-level Icarus run of the synthesized netlist      ``four_state_*.tcl``
                             from reset of both domains through AHB reads and
                             writes, an operation and load beats; no control
                             output may be unknown from the end of reset
``make four-state-routed``   the same run on a flat netlist written from the         ``four_state_*.tcl``, at
                             routed database, without its fill cells                 the instance the case
                                                                                     names for a flat netlist
``make clock-report``        insertion and skew of ``clk`` over every register and   the placed database,
                             macro clock pin at the slow corner, against 3.0 ns      whose clock is not yet
                             and 0.6 ns                                              buffered
``make check-floorplan``     utilization over the L at the start of placement,       ``floorplan_bad.tcl``
                             keep-out, pin sides, macro orientation and bands,
                             chains and routing layers
``make model-cases``         each of 30 edits removes one rule from a replay model,  ``murphi_rules.tcl``
                             which must then report the error the case names
===========================  ======================================================  ==========================

The four-state run reads the synthesized netlist in CI, and the routed one
once the flow has finished (``make signoff`` runs it with its case). An
earlier stitching ended five chains on data flops without reset, which left
``scan_out`` unknown in mode ``func`` until the first shift. The chains now
end on reset flops, and on the routed database of acbdc24 (run
route-second) no control output, ``scan_out`` included, is unknown. The RTL
itself does not compile in
Icarus 13: unpacked array parameters (``vxu_secded_encode``,
``vxu_secded_decode``) and the streaming operator (``vxu_shifter``) are not
supported there.
