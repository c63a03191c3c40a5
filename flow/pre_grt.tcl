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
