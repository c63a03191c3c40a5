# Revision B from revision A's final database: the load/store ports move to the west half of the
# south edge, and only the cells on their nets and the repair's buffers may change.
# Run through the flow's make (target run), with VXU_ECO_START, VXU_ECO_SDC and VXU_ECO_OUT set.
source $::env(VXU_FLOW_DIR)/outline.tcl
source $::env(VXU_FLOW_DIR)/eco_route.tcl
set start_time [clock seconds]

proc vxu::elapsed {step} {
  puts [format "VXU ECO: %s at %.1f min" $step [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# SESSION
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VXU_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VXU_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
vxu::elapsed "revision A loaded"

# FILL
# Fill occupies every free site, so it is removed before cells move and placed again after routing.
remove_fillers

# REVISION A
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}

# FROZEN CELLS
# Flops and clock gates, macros, and every cell on a clock net, as the tree's buffers, inverters and
# diodes are.
proc vxu::frozen {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# MEMORY PORTS
# Revision A places them up the west edge from the south-west corner. Each keeps its distance from the
# corner and its order, now along the south edge, as a Metal2 pin like the fabric pins there.
set memory_ports {}
foreach bterm [$block getBTerms] {
  if {![string match {ld_*} [$bterm getName]] && ![string match {st_*} [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "Metal3" || [$box xMin] != 0} {
    error "[$bterm getName] is not a west edge pin of revision A"
  }
  lappend memory_ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set memory_ports [lsort -integer -index 1 $memory_ports]
if {[llength $memory_ports] != 260} {
  error "[llength $memory_ports] load/store ports found, 260 expected"
}

# Other pins on the south edge, which the moved group must clear by one pitch
set pitch [expr {[lindex $memory_ports 1 1] - [lindex $memory_ports 0 1]}]
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend south_pins [$box xMin]
      }
    }
  }
}
set last [lindex $memory_ports end 1]
if {$last + $pitch >= round($vxu::notch_x * $dbu) || ([llength $south_pins] && $last + $pitch >= [tcl::mathfunc::min {*}$south_pins])} {
  error "the load/store ports do not fit on the west half of the south edge"
}

# PORTS AND THEIR CELLS
# Every unfrozen cell on a moved port's net goes beside the new pin, on the first row, and is
# legalized later. Revision A's chains keep their cells: a port buffer, a hold delay, a diode.
set depth 0.8
set row_y [expr {round([dict get [vxu::core] south] * $dbu)}]
set site [expr {round($vxu::site_width * $dbu)}]
set moved_cells {}
set touched_nets {}
foreach port $memory_ports {
  lassign $port name offset
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$offset / double($dbu)}] [expr {$depth / 2}]] -pin_size [list 0.2 $depth]
  set net [[$block findBTerm $name] getNet]
  dict set touched_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[vxu::frozen $inst]} {
      puts "VXU ECO: [$inst getName] on $name is frozen and stays"
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$offset / $site * $site}] $row_y
    dict set moved_cells [$inst getName] $inst
  }
}
dict for {name inst} $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "VXU ECO: 260 pins moved, [dict size $moved_cells] cells beside them, [dict size $touched_nets] nets touched"

# REPAIR SCOPE
# The repair may change the touched nets and the unfrozen cells on them, and the combinational cells
# between the load/store ports and their registers, since the tighter budget falls on those paths.
# Everything else is don't-touch for the resizer and locked for the legalizer.
set free_cells $moved_cells
set free_nets $touched_nets
dict for {name net} $touched_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![vxu::frozen $inst]} {
      dict set free_cells [$inst getName] $inst
    }
  }
}
set visited {}
set queue {}
foreach port $memory_ports {
  set bterm [$block findBTerm [lindex $port 0]]
  lappend queue [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net direction
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[vxu::frozen $inst] || [$iterm isOutputSignal] != ($direction eq "OUTPUT")} {
      continue
    }
    dict set free_cells [$inst getName] $inst
    foreach pin [$inst getITerms] {
      set next [$pin getNet]
      if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK} || [dict exists $visited [$next getName]]} {
        continue
      }
      if {[$pin isOutputSignal] == ($direction eq "INPUT")} {
        dict set visited [$next getName] 1
        dict set free_nets [$next getName] $next
        lappend queue [list $next $direction]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "VXU ECO: [dict size $free_cells] cells and [dict size $free_nets] nets free for repair"

# REPAIR
# The global router passes over every net that has wires, and the database holds no global routes,
# so the repair estimates every net from placement, as the flow does before the tree. The margins
# are the flow's at global routing, and they bind the free nets only.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20 -verbose
# Pin swaps, clones and buffer removal reconnect pins to the nets around a cell, which may be
# don't-touch here and stop the resizer (ODB-0373), so setup is repaired by sizing and buffering.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 20 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
# The hold repair puts its delays in front of the registers, and stops with RSZ-3009 where the only
# load that needs one is don't-touch (release attempt 8's revision A: input8512 before
# u_lsu/load_tail[0]). Registers are therefore free for it, and must keep their masters.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne [lindex [dict get $start_cells [$inst getName]] 0]} {
    error "the hold repair resized the register [$inst getName]"
  }
}
report_worst_slack -max
report_worst_slack -min
vxu::elapsed "repair"

# Cells the resizer gave a larger master may overlap a locked neighbour, so they are free to move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement

# The router reroutes neighbours of the new wires too, so the antenna repair may need any net.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Every net on a new, resized or moved cell loses its wires, and so does every moved port's net.
set changed_cells 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location status orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach port $memory_ports {
  set net [[$block findBTerm [lindex $port 0]] getNet]
  dict set rerouted [$net getName] $net
}

# A changed cell's pins may lie under its neighbours' wires, and the detailed route then stops with
# DRT-1231 (four pins of the load/store unit in the first two attempts of the ECO on release
# attempt 8's revision A). The signal nets of every cell within 2 um of a changed cell are routed again too.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lrange [dict get $start_cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_insts $inst
  }
}
set neighbours 0
dict for {name net} [vxu_neighbour_nets $block $changed_insts 2.0] {
  if {[$net getSigType] ne "CLOCK" && ![dict exists $rerouted $name]} {
    dict set rerouted $name $net
    incr neighbours
  }
}
puts "VXU ECO: $neighbours nets of neighbouring cells routed again"
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "VXU ECO: $changed_cells cells new, resized or moved, [dict size $rerouted] nets to route"

# GLOBAL AND DETAILED ROUTE
# The global router routes only the nets without wires, which are exactly those above, and the
# detailed route redraws them beside revision A's wires, with the clock trunk in its own guides
# (flow/eco_route.tcl). In release attempt 5 an incremental route with the trunk's wires kept left 88
# trunk and gate feed nets open, and a full route from the guides took 3 h 24 min at four threads
# (eco-full-route).
set trunk [vxu_unroute_trunk $block]
global_route -congestion_iterations 30 -allow_congestion -verbose
vxu::elapsed "global route"
# Diodes for the rerouted nets go in at global routing, with the flow's margin, so that the detailed
# route draws them.
repair_antennas -allow_congestion -iterations 5 -ratio_margin 30
check_placement
vxu::elapsed "antenna repair at global routing"
vxu_trunk_guides_back $block $trunk

set route_args [list -output_drc $::env(VXU_ECO_OUT)/route_drc.rpt -output_maze $::env(VXU_ECO_OUT)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
vxu_detailed_route $route_args
vxu::elapsed "detailed route"

# ANTENNAS
# What the detailed route leaves gets diodes with a margin of 10%, in as many rounds as the flow takes
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion -ratio_margin 10
  vxu_detailed_route $route_args
  incr rounds
  vxu::elapsed "antenna round $rounds"
}
check_antennas -report_file $::env(VXU_ECO_OUT)/antennas.rpt
if {![design_is_routed]} {
  error "revision B has unrouted nets"
}

# RELEASE
# Locked cells return to revision A's status.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# REVISION B
write_db $::env(VXU_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(VXU_ECO_OUT)/6_1_fill.sdc
vxu::elapsed "revision B written"
