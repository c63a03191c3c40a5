Metal3 reserve at global routing
================================

The first global route of release attempt 4 needed 24 congestion
iterations and cleared its overflow by detours (``release-run.rst``,
section Cause of the setup miss). The tiles that overflowed on the way lay
in channel C2 at the west end of column 2, all of them horizontal and each
over by one track, and the worst net of the run, lane 2's
``rb_a_write_data[77]``, ran about 3.2 mm between pins 313 um apart.
Metal3 is the horizontal layer that the channel's cells reach first, and
``flow/fastroute.tcl`` kept half of its tracks in reserve, since crowding
Metal2 and Metal3 slows detailed routing on this kit. Over the channel that
reserve takes about eight of Metal3's 17 tracks a tile.

Run grt-metal3 keeps 30% of Metal3 in reserve (645c0af) and runs the flow
from the floorplan to global routing at four threads, from release attempt
4's synthesized netlist. The placement reads the same setting, so it
differs slightly from the release run's.

::

    [INFO GRT-0303] Global routing runtime = 00:03:14
    Metal3          578428        180836           31.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4549060 um
        final |  54 |  74 |  43 |  0 |  32 |  -0.0% |  -1.034 |  -359.8 |  -4.4 |  10 | g_lane\[3\].u_lane/rb_a_enable$_DFF_PN0_/D

===============================================  ==================  ==================
Figure                                           release attempt 4   grt-metal3
===============================================  ==================  ==================
congestion iterations of the first route         24                  13
wire of the first route                          4.801 m             4.549 m
tiles over capacity after the reroutes           2                   0
detoured nets                                    99                  52
``rb_a_write_data[77]`` guides                   about 3.2 mm        no detour
repair at global routing: WNS, TNS               -2.012, -283.5 ns   -1.034, -359.8 ns
flow's report at global routing: WNS, TNS        -1.90, -4.48 ns     -1.03, -4.28 ns
hold after the repair                            +0.100 ns           +0.100 ns
===============================================  ==================  ==================

Detoured nets are those whose guides run over twice their pins' half
perimeter plus 200 um. The counts come from a probe outside the repository
that compares each net's guide length with its pins' bounding box on the written
``5_1_grt.odb``; the release figure is taken on its database after the
reroutes, the trial's likewise. The repair's TNS rose, since more paths
now sit just below zero instead of behind a few large misses. Detailed
routing was not run on this setting alone, so its effect on the detailed
router's time is not known; it goes on in the combined trial with the
other two changes judged at global routing.

Combined with the other changes
-------------------------------

Run grt-candidate is the same setting together with the check-bit register
placement (``checkbit-placement.rst``) and the trunk estimate and band taps
of the tree stage (``clock-tree-estimate.rst``, with the trunk's resistance
taken without credit for its width, 382a70d), from the floorplan to global
routing at six threads on release attempt 4's synthesized netlist:

::

    [INFO GRT-0303] Global routing runtime = 00:03:29
    [INFO GRT-0018] Total wirelength: 4531816 um
        final |  32 |  69 |  52 |  0 |  31 |  +0.0% |  -0.966 |  -329.5 |  -4.2 |  12 | g_lane\[0\].u_lane/rb_a_enable$_DFF_PN0_/D
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

===============================================  ==================  ==================  ==================
Figure                                           release attempt 4   grt-metal3          grt-candidate
===============================================  ==================  ==================  ==================
congestion iterations of the first route         24                  13                  20
wire of the first route                          4.801 m             4.549 m             4.532 m
detoured nets                                    99                  52                  39
repair at global routing: WNS, TNS               -2.012, -283.5 ns   -1.034, -359.8 ns   -0.966, -329.5 ns
flow's report at global routing: WNS, TNS        -1.90, -4.48 ns     -1.03, -4.28 ns     -0.96, -4.21 ns
hold after the repair                            +0.100 ns           +0.100 ns           +0.100 ns
===============================================  ==================  ==================  ==================

The three changes do not add up: with any of them the worst path moves to
the port A enable of a lane (``rb_a_enable``), from the sequencer's issue
register through the load/store unit's beat agreement, which placement
already missed (``signoff/pending``, row ``placed_timing``). The reroute
after the electrical repair kept congestion (GRT-0115), so the candidate
does not meet the bar for detailed routing (no overflow and setup within
about 0.15 ns at global routing), and it was not routed. Its clock figures
were not taken in a slow-only session; the flow's ``clock_grt.rpt`` reads
the fast corner's early arrivals in its two-corner session
(``clock-tree-estimate.rst``).
