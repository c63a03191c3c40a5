# INCREMENTAL REROUTES
# The flow passes GLOBAL_ROUTE_ARGS only to the first global route, so the incremental reroutes
# after repair stop on the overflow that the first route kept for the detailed router.
if {[info commands ::vxu_global_route] eq ""} {
  rename ::global_route ::vxu_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    tailcall ::vxu_global_route {*}$args
  }
}
