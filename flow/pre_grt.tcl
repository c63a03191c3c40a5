# ELECTRICAL MARGINS
# Routed nets over the macro rows come out longer than their global routes, since the crossings
# weave between TopMetal1 tracks, so repair here keeps 20% in hand on slew and capacitance.
# The margins are set for this stage alone; placement and the tree repair to the limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# INCREMENTAL REROUTES
# The flow passes GLOBAL_ROUTE_ARGS only to the first global route. The incremental reroutes after
# repair would stop on any overflow they make, so they keep it for the detailed router instead.
if {[info commands ::vxu_global_route] eq ""} {
  rename ::global_route ::vxu_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    tailcall ::vxu_global_route {*}$args
  }
}

# CLOCK TRUNK
# The trunk from the port to the taps takes twice the width and spacing, for its resistance and
# coupling. Holding every clock net to Metal3 and above, or giving the rule to every clock net,
# made the first route overflow four times as much (over 30 minutes of congestion iterations);
# the tree below the taps spans a few hundred microns at most.
create_ndr -name clock_double -spacing *2 -width *2
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
