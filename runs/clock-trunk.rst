Clock trunk
===========

The stock tree on the 52% outline missed both clock limits (insertion
3.428 ns, skew 1.204 ns; see ``outline-52.rst``). Reading the tree showed
three causes: one H-tree over the L's bounding box for all 1,371 ungated
registers, 14 to 15 buffers deep; branch points far from their sinks (the
latest sink hung from a 1,400 um leaf net with 0.77 ns of slew); and the 45
clock gates treated as macros on a tree of their own eight levels deep,
which latency balancing matched with 182 delay buffers, seven of them at the
root of every ungated register. Gated groups were tight inside (0.03 to
0.15 ns), but their means ranged from 2.49 to 3.05 ns.

``flow/clock_trunk.tcl`` (the flow's PRE_CTS hook) now builds the top of the
tree:

- each clock gate is moved to the centre of its registers and fed from the
  trunk;
- registers and macro clock pins are grouped by 480 um tile, registers and
  macros apart, with a tap buffer at each group's centroid on the nearest
  open spot;
- a trunk joins the taps from the ``clk`` port, farthest first, with a
  repeater every 500 um and a fanout of at most six;
- the tree builder works below the taps and gates (``-clk_nets``), without
  non-default rules;
- after the build, every group of clock pins on one buffer is padded up to
  the latest group's mean arrival, as high in the tree as the pins below can
  share.

Results at the slow corner with placement parasitics, after the tree's own
timing repair, by ``scripts/clock_report.tcl`` (run cts-trunk, commit
40fc995):

==================  ===========================  ===========================
                    stock tree (cts-stock)       trunk (cts-trunk)
==================  ===========================  ===========================
insertion           3.428 ns                     2.206 ns
skew                1.204 ns                     0.365 ns
macro clock pins    2.385 to 3.095 ns            1.854 to 2.180 ns
``hclk`` skew       0.116 ns                     0.117 ns
setup WNS           -0.847 ns                    -0.978 ns
hold buffers        729                          1,541
==================  ===========================  ===========================

::

    VXU clock trunk: 25 taps, 45 clock gates, 86 trunk buffers
    VXU clock balance: 582 pads in 12 passes, target 2.208 ns, groups 2.035 to 2.192 ns

The two runs come from different placements (the trunk run's RTL no longer
cancels port accesses on a failure), so their setup figures are not a
comparison of the trees. The worst setup path of the trunk run is not in
the tree: it runs from the sequencer's issue register through the load/store
unit's beat agreement back into the sequencer and on to lane 3's port A
enable, with the weakest gate (an a221oi_1 driving 0.08 pF, 1.33 ns) at its
end.

Weaknesses: the balancing loop stops at its cap of 12 passes rather than
converging, because each legalisation raises the target; hold repair needs
twice the buffers of the stock tree; trunk nets have no non-default rule;
the balancing pads include delay cells (``sg13g2_dlygate4sd3_1``) in the
clock path. Nothing here has been measured after routing yet.
