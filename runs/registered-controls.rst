Registered macro controls
=========================

Commit 7c17f65 changed the RTL for the paths that the placement trial left:
macro controls registered in each lane a cycle ahead, the lanes' decoder
flags registered before the sequencer's events, separate pass-1 and pass-2
encoders, a store queue with pointers so that ``st_ready`` drives no data
select, and registered per-lane injection matches. The flow files were
those of 7c17f65; the run went through ``place_repair_timing`` on eight
threads.

Synthesis gave 28,715 cells with the 15 macros (28,202 before). After
placement and repair:

==========  ======================  ===========================
Stage       placement-hier-speed    placement-registered-ctrl
==========  ======================  ===========================
WNS (ns)    -0.521                  -0.588
TNS (ns)    -3.52                   -8.67
EC          -0.521                  -0.470
X1          -0.241                  -0.298
X2          -0.001                  -0.028
WB          -0.470                  -0.588
seq         -0.117                  -0.096
lsu         -0.033                  +0.344
cell area   625,273 um2             667,696 um2
==========  ======================  ===========================

The load/store unit now meets timing and the sequencer's event registers
are better, but the worst path moved. The WB endpoint is again a result
buffer data input, now reached from the configuration unit:

::

    Startpoint: u_csr/inj_data[18]$_DFFE_PP_
      0.28 u_csr/inj_data[18]$_DFFE_PP_/Q
      4.28 u_seq/u_injector/_0432_/X (sg13g2_and2_1)
      6.10 g_lane[3].u_lane/_1137_/Y (sg13g2_xnor2_1)
      8.41 g_lane[3].u_rb/wire9008/X
     -0.59 slack (VIOLATED)

The injection word is gated in the sequencer and crosses the die to each
lane in the cycle of the write. The fix is a copy of the injection word in
each lane, gated there by the registered match. The EC endpoint is the
load-operand select in front of the operand a decoder; decoding the result
buffer word with its own decoder and selecting after the decode takes the
select off that path.

The starting utilization, measured on the floorplan database, is 56.2%
over the L core, against the target of 52%; the outline is fixed at RTL
freeze from the synthesized area.

Not run: clock tree, routing, hold, and every other corner.
