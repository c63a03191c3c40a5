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

set ::clock_tree_built 1
read_sdc $::env(VXU_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# FILL
# Fill occupies every free site, so it is removed before cells move and placed again after routing,
# and before the parasitics are set up: removed after them, it leaves the estimator in an inconsistent
# state (EST-0104).
remove_fillers

vxu::elapsed "revision A loaded"

# REVISION A
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# FROZEN CELLS
source [file join [file dirname [info script]] frozen.tcl]
source [file join [file dirname [info script]] antennas.tcl]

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

# HOLD DELAYS AT THE LOAD INPUTS
# Revision A's hold repair put its delays on the load inputs' own nets, so every path from such a port
# pays for the shortest one's hold, the check-bit paths too (eco-trial5: 0.54 ns of ld_data[80]'s
# 2.74 ns in the delay and the port buffer). The wires from the south edge are longer, so the delays
# are taken out, and the hold repair puts what is still needed in front of the registers.
set hold_cells {}
foreach port $memory_ports {
  set bterm [$block findBTerm [lindex $port 0]]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set delay ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match hold* [$inst getName]] && ![vxu::frozen $inst]} {
        set delay $inst
        break
      }
    }
    if {$delay eq ""} {
      break
    }
    lappend hold_cells [$delay getName]
    set net NULL
    foreach iterm [$delay getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
# remove_buffers strips every buffer when a name matches nothing, so the count is checked.
if {[llength $hold_cells]} {
  set cells [llength [$block getInsts]]
  remove_buffers {*}$hold_cells
  if {$cells - [llength [$block getInsts]] != [llength $hold_cells]} {
    error "remove_buffers took [expr {$cells - [llength [$block getInsts]]}] cells for [llength $hold_cells] hold delays"
  }
}
puts "VXU ECO: [llength $hold_cells] hold delays taken off the load inputs"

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
# REGISTERS AT THE STORE OUTPUTS
# A store register that drives its moved output buffer directly drives the whole wire to the south
# edge (eco-trial5: u_lsu/store_output[53]/Q at 335.9 fF, limit 300 fF), and the resizer leaves the
# net of a don't-touch driver alone. Each that stands over 600 um from its buffer, about half the
# wire that its limit allows, gets a buffer beside it, which the repair may size and buffer on.
set drive_reach [expr {600 * $dbu}]
set drives 0
foreach port $memory_ports {
  set bterm [$block findBTerm [lindex $port 0]]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set output ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getInst]
    }
  }
  if {$output eq "" || [vxu::frozen $output]} {
    continue
  }
  set load ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set register ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    continue
  }
  set origin [$register getLocation]
  set target [$output getLocation]
  if {abs([lindex $origin 0] - [lindex $target 0]) + abs([lindex $origin 1] - [lindex $target 1]) < $drive_reach} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$output getName]/[[$load getMTerm] getName]] \
    -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]] \
    -buffer_name port_drive -net_name port_drive_net
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set moved_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  incr drives
}
puts "VXU ECO: $drives store registers buffered at their outputs"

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

# PARASITICS
# Revision A's nets keep its extraction (the flow's final report writes it beside the database), at
# each corner's RC as at sign-off: slow 1.12 and fast 0.88 times the nominal capacitance of the kit's
# extraction rules. The nets whose pins the ECO moved, and those the repair changes, get placement
# estimates: estimate_parasitics sets them up for every net, and the extraction without the moved
# nets is read over them, as in the post-route repair. The repair so judges the nets it may not change
# on what the sign-off reads; on placement estimates for every net, release attempt 9's ECO started
# from -2.34 ns at slow on a revision A that its sign-off had read at +0.067 ns.
proc vxu::revision_a_parasitics {spef moved_nets out_dir} {
  if {![file exists $spef]} {
    error "revision A's extraction $spef is missing"
  }
  set names [open $out_dir/moved_nets.txt w]
  foreach name $moved_nets {
    puts $names [string map {\\ {}} $name]
  }
  close $names
  # The moved nets' blocks are left out by their index in the name map.
  set kept $out_dir/revision_a_kept.spef
  exec awk -v names=$out_dir/moved_nets.txt -v dropped=$out_dir/dropped_nets.txt {
    BEGIN { while ((getline line < names) > 0) { moved[line] = 1 } }
    /^\*NAME_MAP/ { map = 1 }
    /^\*PORTS/ { map = 0 }
    map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in moved) { drop[$1] = 1; print name > dropped } }
    /^\*D_NET/ { map = 0; skip = ($2 in drop) }
    !skip { print }
    /^\*END/ { skip = 0 }
  } $spef > $kept
  set dropped [llength [split [string trim [exec cat $out_dir/dropped_nets.txt]] "\n"]]
  if {$dropped != [llength $moved_nets]} {
    error "$dropped of [llength $moved_nets] moved nets found in revision A's extraction"
  }
  estimate_parasitics -placement
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {$corner ni $::env(CORNERS)} {
      error "corner $corner is not among the flow's corners"
    }
    set scaled $out_dir/revision_a_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $kept > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF$" $scaled}]} {
      error "revision A's extraction has no nominal capacitance unit to scale"
    }
    read_spef -corner $corner $scaled
  }
  puts "VXU ECO: revision A's extraction read for all but $dropped moved nets"
}

# Revision A's extraction is left out for every touched net of revision A and for the nets that the
# removed hold delays took with them; the buffers' new nets have none.
set stale_nets [lmap name [dict keys $touched_nets] {expr {[dict exists $start_nets $name] ? $name : [continue]}}]
dict for {name flag} $start_nets {
  if {[$block findNet $name] eq "NULL"} {
    lappend stale_nets $name
  }
}
vxu::revision_a_parasitics [file join [file dirname $::env(VXU_ECO_START)] 6_final.spef] $stale_nets \
  $::env(VXU_ECO_OUT)

# The SDC picks its port budgets' reference register as it is read, so it is read again over the
# parasitics to count from sign-off's.
read_sdc $::env(VXU_ECO_SDC)
set_propagated_clock [all_clocks]
vxu::elapsed "parasitics"

# REPAIR
# The margins are the post-route repair's, and they bind the free nets only.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin 10 -cap_margin 10 -verbose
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

# An SRAM input that the patch or the repair gave a new net gets its diode (flow/macro_diodes.tcl).
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
vxu::macro_diodes::add $block

# Cells the resizer gave a larger master may overlap a locked neighbour, so they are free to move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
vxu::macro_diodes::check $block "revision B's placement"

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
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend unrouted $net
  }
}
global_route -congestion_iterations 30 -allow_congestion -verbose
vxu::elapsed "global route"
# Diodes for the rerouted nets go in at global routing, with the flow's margin, so that the detailed
# route draws them. On a database with wires the antenna repair takes the routing for detailed and
# writes the global routes of the unrouted nets into it as wires, which the detailed router then
# reads as drawn: in a probe of the ECO on release attempt 9's revision A, 1,726 of the 2,096 nets to
# route carried such wires into the detailed route. Every ECO route of release attempt 9 stopped with
# DRT-1231 on pins of nets it had not been asked to route (the load/store unit's scan inputs), and the
# one first iteration that ended left 335,387 violations. Those wires are taken off again, as the
# closure takes off every wire after its repair.
set diodes [vxu::antenna_cells $block]
repair_antennas -allow_congestion -iterations 5 -ratio_margin 30
vxu::clock_diodes_out $block $diodes 0
check_placement
set cleared 0
foreach net $unrouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "VXU ECO: global routes taken off $cleared nets after the antenna repair"
vxu::elapsed "antenna repair at global routing"
vxu_trunk_guides_back $block $trunk

set route_args [list -output_drc $::env(VXU_ECO_OUT)/route_drc.rpt -output_maze $::env(VXU_ECO_OUT)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
vxu_detailed_route $route_args
vxu::elapsed "detailed route"

# ANTENNAS
vxu::antenna_rounds $route_args $::env(VXU_ECO_OUT)/antennas.rpt

# RELEASE
# Locked cells return to revision A's status, and the second pass (eco/revision_b_repair.tcl) repairs
# what this route left on its extraction, then fills the rows.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
write_db $::env(VXU_ECO_OUT)/6_0_eco.odb
vxu::elapsed "first pass written"
