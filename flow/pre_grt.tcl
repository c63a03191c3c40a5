# ELECTRICAL MARGINS
# Routed nets over the macro rows come out longer than their global routes, since the crossings
# weave between TopMetal1 tracks, so repair here keeps 20% in hand on slew and capacitance.
# The margins are set for this stage alone; placement and the tree repair to the limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# INCREMENTAL REROUTES
# The flow passes GLOBAL_ROUTE_ARGS only to the first global route. The incremental reroutes after
# repair would stop on any overflow they make, so they keep it for the detailed router instead.
# After the electrical repair every net is routed again, before timing repair reads the parasitics.
# Routed incrementally against the fixed routes of all other nets, a new net from lane 2's result
# buffer read data pin to a repair buffer beside the macro took a 5.3 mm loop round the die where
# a fresh route of the same netlist took 216 um (-3.68 ns in run grt-trunk-edge).
set ::vxu_full_reroute 1
if {[info commands ::vxu_global_route] eq ""} {
  rename ::global_route ::vxu_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-end_incremental" ni $args || !$::vxu_full_reroute} {
      tailcall ::vxu_global_route {*}$args
    }
    ::vxu_global_route {*}$args
    set ::vxu_full_reroute 0
    ::vxu_global_route {*}$::env(GLOBAL_ROUTE_ARGS)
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

# TRUNK DIODES
# Every load of a trunk net gets a diode beside its pin here. Revision B's ECO routes the trunk again,
# and may not add a diode to a clock net: in release attempt 15 its antenna round put one on
# clk_trunk_gate_10_net, and the net, taken off it and routed again without its rule to halve the
# ratio, came out with four Metal2 spacing faults that the router's own check did not report.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master trunk_diode_$diodes]
    $diode setLocation [$pin xMin] [$pin yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "VXU trunk: $diodes diodes beside the trunk's loads"

# MACRO INPUT DIODES
# A diode beside every SRAM input (flow/macro_diodes.tcl), legalized with the trunk's, and checked
# once legal, since the legalizer may carry one beyond the reach that the check allows.
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
vxu::macro_diodes::add $block
detailed_placement
check_placement
global_connect
vxu::macro_diodes::check $block "the global routing stage's placement"
