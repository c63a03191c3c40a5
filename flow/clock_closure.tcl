# Clock branches balanced again on the routed design with its extraction, then an incremental route.
# Run through the flow's make (target run) on the route's own database, ahead of the closure's repair.
proc vxu_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# The extraction must come from a session of its own (flow/closure_extract.tcl writes it for the
# route's database), since the detailed router cannot run after an extraction.
set input [vxu_setting VXU_CLOCK_INPUT $::env(RESULTS_DIR)/5_3_fillcell.odb]
set spef [vxu_setting VXU_CLOCK_SPEF $::env(RESULTS_DIR)/5_4_closure.spef]
set output [vxu_setting VXU_CLOCK_OUTPUT $::env(RESULTS_DIR)/5_4_clock.odb]

# SESSION
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $input
set block [ord::get_db_block]
source $::env(VXU_FLOW_DIR)/net_names.tcl
set ::clock_tree_built 1
read_sdc $::env(VXU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_spef $spef

# The port budgets' reference register is picked as the SDC is read, so it is read again over the
# extraction.
read_sdc $::env(VXU_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TREE
# The tree is read from the trunk root down. Pads are the balancing buffers that the tree stage
# added (clk_pad_*); only they may be taken out again.
namespace eval vxu::clock {}
set vxu::clock::pad [[ord::get_db] findMaster sg13g2_buf_4]
set vxu::clock::slow_pad [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

proc vxu::clock::is_node {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || $name eq "sg13g2_slgcp_1"}]
}

proc vxu::clock::input_of {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc vxu::clock::output_of {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc vxu::clock::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc vxu::clock::arrivals {name} {
  set pin [sta::find_pin $name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Kids, sinks and every sink below each node; late and early arrival of each sink.
proc vxu::clock::walk {inst} {
  variable kids
  variable sinks
  variable below
  variable parent
  variable late
  variable early
  set node [$inst getName]
  set kids($node) {}
  set sinks($node) {}
  set below($node) {}
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    set master [$load_inst getMaster]
    if {![$master isBlock] && [is_node $load_inst] && $load eq [input_of $load_inst]} {
      set kid [$load_inst getName]
      lappend kids($node) $kid
      set parent($kid) $node
      walk $load_inst
      lappend below($node) {*}$below($kid)
    } elseif {[[$load getMTerm] getName] in {CLK A_CLK B_CLK}} {
      set name [pin_name $load]
      lassign [arrivals $name] late($name) early($name)
      set parent($name) $node
      lappend sinks($node) $name
      lappend below($node) $name
    }
  }
}

vxu::clock::walk [$block findInst clk_trunk_root]

# TRUNK RULE
# No net with a non-default rule changes here: the detailed router broke trunk nets that it
# routed again with their double rule after routing (DRT-0206, pins not visited). A pad fed from
# the trunk stays, and a node on a trunk net passes its delay down to its kids.
proc vxu::clock::has_rule {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"}]
}
foreach node [array names vxu::clock::kids] {
  set inst [$block findInst $node]
  set vxu::clock::fixed($node) [expr {[vxu::clock::has_rule [vxu::clock::input_of $inst]] ||
                                       [vxu::clock::has_rule [vxu::clock::output_of $inst]]}]
}

# Pads above each sink, nearest first, and the delay each pad gives.
foreach sink $vxu::clock::below(clk_trunk_root) {
  set pads {}
  set node $vxu::clock::parent($sink)
  while {[info exists vxu::clock::parent($node)]} {
    if {[string match clk_pad_* $node] && !$vxu::clock::fixed($node)} {
      lappend pads $node
    }
    set node $vxu::clock::parent($node)
  }
  set vxu::clock::pads_above($sink) $pads
}
foreach node [array names vxu::clock::kids] {
  if {[string match clk_pad_* $node] && [llength $vxu::clock::below($node)]} {
    set inst [$block findInst $node]
    lassign [vxu::clock::arrivals [vxu::clock::pin_name [vxu::clock::input_of $inst]]] in_late in_early
    lassign [vxu::clock::arrivals [vxu::clock::pin_name [vxu::clock::output_of $inst]]] out_late out_early
    set vxu::clock::pad_late($node) [expr {$out_late - $in_late}]
    set vxu::clock::pad_early($node) [expr {$out_early - $in_early}]
  }
}

proc vxu::clock::figures {late_name early_name} {
  upvar $late_name late
  upvar $early_name early
  set latest -1e9
  set earliest 1e9
  foreach sink [array names late] {
    set latest [expr {max($latest, $late($sink))}]
    set earliest [expr {min($earliest, $early($sink))}]
  }
  return [list $latest $earliest]
}
lassign [vxu::clock::figures vxu::clock::late vxu::clock::early] latest earliest
puts [format "VXU clock closure: %d sinks, latest %.3f ns, earliest %.3f ns, skew %.3f ns" \
        [array size vxu::clock::late] $latest $earliest [expr {$latest - $earliest}]]

# PLAN
# A target is tried for the latest arrival, and the floor of early arrivals is the target less
# the skew goal. Pads above sinks later than the target come out, nearest the sinks first, as
# long as no sink below falls under the floor. Sinks under the floor then get new pads as high in
# the tree as every sink below can take them without passing the target. The goal keeps 0.1 ns of
# the 0.6 ns limit for the new wires. Pad delays are taken on the high side for the room they use
# and on the low side for the delay they give, so that the plan stops short of both bounds.
set vxu::clock::goal 0.5
set vxu::clock::pad_high 0.17
set vxu::clock::pad_low 0.13
set vxu::clock::slow_pad_high 0.75
set vxu::clock::slow_pad_low 0.62

proc vxu::clock::plan_removals {target floor} {
  variable late
  variable early
  variable pads_above
  variable pad_late
  variable pad_early
  variable below
  variable now_late
  variable now_early
  array unset now_late
  array unset now_early
  array set now_late [array get late]
  array set now_early [array get early]
  set removed {}
  while {1} {
    set worst ""
    foreach sink [array names now_late] {
      if {$now_late($sink) > $target && ($worst eq "" || $now_late($sink) > $now_late($worst))} {
        set worst $sink
      }
    }
    if {$worst eq ""} {
      return [list 1 $removed]
    }
    # One pad at most comes out above a sink. Taking a pad off a net routes that net again, and
    # a net that detoured over a macro row may come back straight and far faster: lane 2's
    # rd_clock branch came 0.2 ns earlier than planned when both its pads were taken out.
    set chosen ""
    foreach pad $pads_above($worst) {
      if {$pad in $removed} {
        break
      }
      set lowest 1e9
      foreach sink $below($pad) {
        set lowest [expr {min($lowest, $now_early($sink))}]
      }
      if {$lowest - $pad_early($pad) >= $floor} {
        set chosen $pad
        break
      }
    }
    if {$chosen eq ""} {
      return [list 0 $removed]
    }
    lappend removed $chosen
    foreach sink $below($chosen) {
      set now_late($sink) [expr {$now_late($sink) - $pad_late($chosen)}]
      set now_early($sink) [expr {$now_early($sink) - $pad_early($chosen)}]
    }
  }
}

# Pads for a set of sinks: the count of slow pads and of pads, within room and up to need.
proc vxu::clock::pad_count {room need} {
  variable pad_high
  variable pad_low
  variable slow_pad_high
  variable slow_pad_low
  set slow 0
  while {$need - $slow * $slow_pad_low > $slow_pad_low && $room - $slow * $slow_pad_high >= $slow_pad_high} {
    incr slow
  }
  set need [expr {$need - $slow * $slow_pad_low}]
  set room [expr {$room - $slow * $slow_pad_high}]
  set fast 0
  while {$need - $fast * $pad_low > 0 && $room - ($fast + 1) * $pad_high >= 0} {
    incr fast
  }
  return [list $slow $fast]
}

# Kids and sinks of node once the pads to be taken out are gone.
proc vxu::clock::children {node} {
  variable kids
  variable sinks
  variable removed
  set node_kids {}
  set node_sinks $sinks($node)
  foreach kid $kids($node) {
    if {$kid in $removed} {
      lassign [children $kid] more_kids more_sinks
      lappend node_kids {*}$more_kids
      lappend node_sinks {*}$more_sinks
    } else {
      lappend node_kids $kid
    }
  }
  return [list $node_kids $node_sinks]
}

proc vxu::clock::plan_pads {node target floor given_late given_early} {
  variable below
  variable now_late
  variable now_early
  variable plan
  variable pad_high
  variable pad_low
  variable slow_pad_high
  variable slow_pad_low
  variable fixed
  lassign [children $node] node_kids node_sinks
  set groups {}
  foreach kid $node_kids {
    if {![llength $below($kid)]} {
      continue
    }
    if {$fixed($kid)} {
      lappend groups [list through $kid $below($kid)]
    } else {
      lappend groups [list input $kid $below($kid)]
    }
  }
  set grouped [expr {[llength $node_kids] && [llength $node_sinks] && !$fixed($node)}]
  if {$grouped} {
    lappend groups [list sinks $node $node_sinks]
  }
  foreach group $groups {
    lassign $group kind name members
    set latest -1e9
    set earliest 1e9
    foreach sink $members {
      set latest [expr {max($latest, $now_late($sink) + $given_late)}]
      set earliest [expr {min($earliest, $now_early($sink) + $given_early)}]
    }
    lassign [pad_count [expr {$target - $latest}] [expr {$floor - $earliest}]] slow fast
    if {$kind eq "through"} {
      set slow 0
      set fast 0
    }
    if {$slow + $fast > 0} {
      lappend plan [list $kind $name $slow $fast $members]
    }
    set late_added [expr {$given_late + $slow * $slow_pad_high + $fast * $pad_high}]
    set early_added [expr {$given_early + $slow * $slow_pad_low + $fast * $pad_low}]
    if {$kind ne "sinks"} {
      plan_pads $name $target $floor $late_added $early_added
    } else {
      foreach sink $members {
        set now_late($sink) [expr {$now_late($sink) + $late_added - $given_late}]
        set now_early($sink) [expr {$now_early($sink) + $early_added - $given_early}]
      }
    }
  }
  if {!$grouped} {
    foreach sink $node_sinks {
      set now_late($sink) [expr {$now_late($sink) + $given_late}]
      set now_early($sink) [expr {$now_early($sink) + $given_early}]
    }
  }
}

# Targets from the latest arrival down in 10 ps steps; the plan with the fewest changes that
# meets the goal wins, or else the one with the least skew.
set best ""
for {set step 0} {$step <= 40} {incr step} {
  set target [expr {$latest - 0.01 * $step}]
  set floor [expr {$target - $vxu::clock::goal}]
  lassign [vxu::clock::plan_removals $target $floor] feasible removed
  if {!$feasible} {
    continue
  }
  set vxu::clock::removed $removed
  set vxu::clock::plan {}
  vxu::clock::plan_pads clk_trunk_root $target $floor 0.0 0.0
  lassign [vxu::clock::figures vxu::clock::now_late vxu::clock::now_early] planned_latest planned_earliest
  set skew [expr {$planned_latest - $planned_earliest}]
  set added 0
  foreach item $vxu::clock::plan {
    incr added [expr {[lindex $item 2] + [lindex $item 3]}]
  }
  set changes [expr {[llength $removed] + $added}]
  puts [format "VXU clock closure: target %.3f ns, %d pads out, %d pads in, planned skew %.3f ns" \
          $target [llength $removed] $added $skew]
  set meets [expr {$skew <= $vxu::clock::goal + 0.005}]
  if {$best eq "" || ($meets && (![dict get $best meets] || $changes < [dict get $best changes])) ||
      (!$meets && ![dict get $best meets] && $skew < [dict get $best skew])} {
    set best [dict create target $target removed $removed plan $vxu::clock::plan changes $changes skew $skew meets $meets]
  }
}
if {$best eq ""} {
  error "no clock plan keeps every sink above the floor"
}
puts [format "VXU clock closure: chose target %.3f ns, %d changes, planned skew %.3f ns" \
        [dict get $best target] [dict get $best changes] [dict get $best skew]]

# EDITS
# Every cell that exists now is locked, so that only the new pads move. Nets whose pins change
# lose their wires and are routed again.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set rerouted {}
set vxu::clock::count 0

proc vxu::clock::new_pad {master net x y} {
  variable count
  set block [ord::get_db_block]
  # Names stay unique on a database that this step has changed before.
  set name clk_pad_route_[incr count]
  while {[$block findInst $name] ne "NULL"} {
    set name clk_pad_route_[incr count]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# Pads inserted ahead of loads that share one net, beside the given cell.
proc vxu::clock::insert {loads slow fast beside} {
  variable pad
  variable slow_pad
  upvar rerouted rerouted
  set net [[lindex $loads 0] getNet]
  dict set rerouted [$net getName] $net
  lassign [$beside getLocation] x y
  set masters [concat [lrepeat $fast $pad] [lrepeat $slow $slow_pad]]
  foreach master $masters {
    set inst [new_pad $master $net $x $y]
    set output [[$inst findITerm X] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    dict set rerouted [$output getName] $output
    set loads [list [$inst findITerm A]]
  }
}

foreach name [dict get $best removed] {
  puts [format "VXU clock closure: %s taken out, %.3f ns, %d sinks below" $name $vxu::clock::pad_late($name) [llength $vxu::clock::below($name)]]
  set inst [$block findInst $name]
  set input_net [[vxu::clock::input_of $inst] getNet]
  set output_net [[vxu::clock::output_of $inst] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  dict set rerouted [$input_net getName] $input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach item [dict get $best plan] {
  lassign $item kind name slow fast members
  set loads {}
  if {$kind eq "input"} {
    set beside [$block findInst $name]
    set loads [list [vxu::clock::input_of $beside]]
  } else {
    foreach sink $members {
      set inst_name [string range $sink 0 [expr {[string last / $sink] - 1}]]
      set pin_name [string range $sink [expr {[string last / $sink] + 1}] end]
      lappend loads [[$block findInst $inst_name] findITerm $pin_name]
    }
    set beside [[lindex $loads 0] getInst]
  }
  puts [format "VXU clock closure: %d slow and %d pads on the %s of %s, %d sinks below" $slow $fast $kind $name [llength $members]]
  vxu::clock::insert $loads $slow $fast $beside
}
set added 0
foreach item [dict get $best plan] {
  incr added [expr {[lindex $item 2] + [lindex $item 3]}]
}
puts "VXU clock closure: [llength [dict get $best removed]] pads taken out, $added pads added, [dict size $rerouted] nets to route"

dict for {name net} $rerouted {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "the clock closure changed $name, which has a non-default rule"
  }
}

detailed_placement
check_placement
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# GLOBAL AND DETAILED ROUTE
# The global router passes over nets that keep their wires.
global_route -congestion_iterations 30 -allow_congestion -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_clock_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_clock_antennas.log
if {![design_is_routed]} {
  error "the clock closure left unrouted nets"
}

# RELEASE, FILL AND SUPPLIES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $output
