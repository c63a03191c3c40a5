Lane-local injection and Booth digits in RT
===========================================

The placement of 7c17f65 missed the trial bound of -0.37 ns on two paths.
The injection word was gated in the sequencer and crossed the die to the
result buffer data pins in the cycle of the flip, and the load-operand
select sat in front of the operand a decoder, so that decoder was placed
between the register file pins and the result buffer pins. The RTL was
changed as follows.

- Each lane keeps a copy of the injection word and registers the
  injector's matches, so every flip mask is gated beside its pins.
- The load operand has its own decoder, and the select follows the
  correction.
- A load beat write is decided from the encoders' agreement late in the
  cycle before it. Registered in the lanes, that match made a path of
  -0.76 ns from the injector through the load/store unit and back, so the
  lanes register only the armed target and match the beat in its write
  cycle against their registered port A controls.
- The load encoder target is registered in the load/store unit, which
  takes the injector off the agreement path (-1.19 ns at the beat clock
  gate, 30 single-fanout rebuffer cells on it).
- The Booth digits of the multiplier are formed in RT, which had 3.2 ns to
  spare, instead of at the start of X1.

The flow gained two fixes on the way. The global placer left cells inside
the north-east quarter, one of them 533 um from a row, and detailed
placement failed on it (DPL-0036); a placement blockage over the quarter
did not stop this, so cells found there after global placement and before
detailed placement are moved to the nearer notch edge. Chains of four or
more single-fanout rebuffer cells are taken out after timing repair and
the path repaired again without buffering; this run had none.

A first version flipped load beats in the load/store unit as they were
encoded. The bench run ``inject_order``, written for this change, failed on
it (an injection meant for a first-pass write went to a load beat encoded
early) and passes on the version described above.

Results, slow corner, mode ``func``, placement parasitics, after the flow's
placement repair on eight threads:

==========  ===========================  ===========================
Stage       placement-registered-ctrl    placement-lane-injection
==========  ===========================  ===========================
WNS (ns)    -0.588                       -0.260
TNS (ns)    -8.67                        -4.10
RD          -                            -0.005
EC          -0.470                       -0.034
X1          -0.298                       +0.071
X2          -0.028                       -0.021
WB          -0.588                       -0.260
CM          -                            -0.092
seq         -0.096                       -0.163
lsu         +0.344                       -0.045
cells       39,421                       39,230
cell area   667,696 um2                  685,219 um2
==========  ===========================  ===========================

Synthesis gave 28,208 cells with the 15 macros and 2,154 buffers, and
524,380 um2 of standard cells. The worst path is now a WB compare register
of lane 3 fed from its result buffer decoder:

::

    final |  23 | 321 | 139 | 0 | 67 | +0.1% | -0.213 | -241.1 | -0.4 | 4 | g_lane\[3\].u_lane/cm_rb_code\[35\]$_DFF_P_/D

Starting utilization on the floorplan database is 56.7% over the L core of
the trial outline (cells 637,043 um2 after scan replacement, macros
1,443,999 um2).

Not run: clock tree, routing, hold, other corners.
