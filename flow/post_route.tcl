# Post-route repair: a scripted ECO on the closure's routed database, for what the closure's full route
# left (closure-trunk-30: two read-data nets of lane 2's result buffer over the macro's output pin
# capacitance, after the full route took them round the macro, and one antenna net; release attempt 8:
# setup -0.737 ns and three nets far round their pins). Only the cells that this repair adds or resizes
# move, only their nets, the antenna nets, the detoured nets and the clock trunk lose their wires, and
# the detailed route redraws those, the trunk in its own guides. Run through the flow's make (target run) after
# the closure, with VXU_CLOSURE_INPUT and VXU_CLOSURE_OUTPUT naming the databases in the results
# folder, after flow/closure_extract.tcl has extracted the input.
source $::env(VXU_FLOW_DIR)/routed_session.tcl

report_check_types -max_slew -max_capacitance -violators
puts "VXU post-route before: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# ANTENNA NETS
# The nets that the detailed route left over a ratio are routed again from new guides, with the diodes
# that the closure gave them: on closure-trunk-30's rb_a_select_next the six diodes joined the gate's
# Metal2 only through Metal3, so the Metal2 ratio stayed at 238 through three rounds.
proc vxu_antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (.+)$} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return [lsort -unique $nets]
}
set antenna_nets [vxu_antenna_nets $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_antennas_before.log]
puts "VXU post-route: [llength $antenna_nets] antenna nets: $antenna_nets"

set scene [sta::find_scene slow]

# DETOURED NETS
# The closure's route took a few nets far round their pins' box: in release attempt 8 u_seq/net14499
# spans 392 um and read 973 fF at slow, a slew of 3.54 ns at u_seq/_1099_/A. The resizer judges such a
# net by its placement estimate and left it as it was. Extracted nets in that closure carry a median of
# 0.26 fF per um of their box's half perimeter, so a net over 150 fF and over 2.5 times what its box
# and pins give is routed again.
set detoured_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  if {[llength $boxes] < 2} {
    continue
  }
  set xs [lsort -integer [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
  set ys [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set expected [expr {0.25 * $span + 5.0 * [llength $boxes] + 10.0}]
  set timing_net [sta::find_net [$net getName]]
  if {$timing_net eq "NULL" || $timing_net eq ""} {
    continue
  }
  set capacitance [expr {[$timing_net capacitance $scene max] * 1e15}]
  if {$capacitance > 150.0 && $capacitance > 2.5 * $expected} {
    lappend detoured_nets [$net getName]
    puts [format "VXU post-route: %s spans %.0f um and reads %.0f fF at slow, routed again" [$net getName] $span $capacitance]
  }
}

vxu_lock_routed_cells

# DIODES AND FANOUT
set diode_nets [vxu_keep_diode_nets]

# MACRO OUTPUTS
# The resizer leaves a macro's output over its capacitance limit as it is: on closure-trunk-30's
# database it inserted nothing on lane 2's B_DOUT[4] and B_DOUT[12] (202.8 and 84.0 fF at sign-off
# against the SRAM Liberty's 64 fF). Each macro output whose net reaches 90% of that limit at slow
# gets a buffer of its own just outside the macro's pin edge, which then drives the wire.
set macro_cap_limit 0.064e-12
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set capacitance [[sta::find_net [$net getName]] capacitance $scene max]
    if {$capacitance < 0.9 * $macro_cap_limit} {
      continue
    }
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {[$pin_box xMin] / 1000.0}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] / 1000.0 - 5.0}]
    } else {
      set y [expr {[$macro_box yMax] / 1000.0 + 5.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
      -location [list $x $y] -buffer_name "macro_out_buffer_$macro_buffers"
    puts [format "VXU post-route: %s/%s drives %.1f fF at slow, buffered at (%.2f, %.2f)" \
      [$inst getName] [[$iterm getMTerm] getName] [expr {$capacitance * 1e15}] $x $y]
    incr macro_buffers
  }
}

# WEAK DRIVERS
# On a path that misses setup, the resizer can leave a gate that has no larger size driving a long
# wire at over a nanosecond of slew, within Liberty's limit of 2.5 ns. In release attempt 11,
# u_seq/_0932_ (a221oi_1) drove 88 fF at 1.75 ns into lane 0's rb_a_enable, and this repair stopped
# at -0.282 ns. Each output on a failing path that reads over 1 ns and 40 fF at slow gets a buffer
# beside its cell, which takes the wire and which the repair can then size.
set weak_drivers {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [dict exists $weak_drivers [$net getName]]} {
      continue
    }
    set timing_net [get_nets -of_objects $pin]
    if {[get_property $pin slew_max] > 1.0 && [[sta::find_net [get_full_name $timing_net]] capacitance $scene max] > 40e-15} {
      dict set weak_drivers [$net getName] [list $timing_net [$inst getLocation] [get_full_name $pin]]
    }
  }
}
dict for {name driver} $weak_drivers {
  lassign $driver timing_net location pin
  insert_buffer -buffer_cell sg13g2_buf_4 -net $timing_net -buffer_name weak_driver_buffer \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  puts "VXU post-route: $pin buffered beside its cell"
}

# ELECTRICAL REPAIR
# Slew and capacitance against the limits with a 10% margin, judged on the extraction: only nets that
# miss are changed.
repair_design -slew_margin 10 -cap_margin 10 -verbose
vxu_elapsed "electrical repair"

# ELECTRICAL LEFTOVERS
# repair_design can leave a long net over its limits: in release attempt 12 this repair read
# u_seq/u_completion/ev_failure_tag[3]/Q at 704 fF (limit 600 fF) and 3.06 ns of slew at
# u_csr/_1463_/A before it and left them, and sign-off read 647 fF and 2.755 ns. Each net that still
# has a pin over a slew or capacitance limit at slow gets a buffer beside its driver, which takes the
# wire, and the repair runs again.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -digits 3
set report [utl::teeStringEnd]
set leftover_nets {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set timing_net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $timing_net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
    if {[[$inst getMaster] isBlock] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    dict set leftover_nets [$net getName] [list $timing_net [$inst getLocation] [get_full_name $driver]]
  }
}
dict for {name driver} $leftover_nets {
  lassign $driver timing_net location pin
  insert_buffer -buffer_cell sg13g2_buf_8 -net $timing_net -buffer_name leftover_buffer \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  puts "VXU post-route: $pin over a limit after the repair, buffered beside its cell"
}
if {[dict size $leftover_nets]} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
vxu_elapsed "electrical leftovers"

foreach net $diode_nets {
  $net setDoNotTouch 0
}

# TIMING REPAIR
# The closure judges its repair on placement estimates for the nets it changes, and its full route
# then draws every net anew: release attempt 8's closure reached +0.107 ns on estimates and read
# -0.737 ns extracted (u_csr/inj_slot[1] driving 258 fF, then a nand4_1 and a nor3_2 at 1.6 to 2.0 ns
# of slew into lane 0's injector). Setup and hold are repaired here on the extraction, with the
# closure's margins. The clock network stays as built: every cell that drives a clock net is kept
# from the repair.
set clock_drivers {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend clock_drivers $inst
      break
    }
  }
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 30 -skip_gate_cloning -verbose
vxu_elapsed "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
vxu_elapsed "hold repair"
foreach inst $clock_drivers {
  $inst setDoNotTouch 0
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# An SRAM input that the repair gave a new net gets its diode here (flow/macro_diodes.tcl), legalized
# and routed with the repair's cells.
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
vxu::macro_diodes::add $block
set rerouted [vxu_legalize_changed]
vxu::macro_diodes::check $block "the repaired placement"
foreach name [concat $antenna_nets $detoured_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
vxu_take_wires_off $rerouted
puts "VXU post-route: [dict size $rerouted] nets to route: [dict keys $rerouted]"

# GLOBAL AND DETAILED ROUTE
# The global router passes over nets that keep their wires, as in the closure; the clock trunk is
# routed again in its own guides.
source $::env(VXU_FLOW_DIR)/eco_route.tcl
vxu_route_changed $block $route_args
# Five rounds, where the closure has three: on closure-trunk-30's database the rounds here went from
# two nets to one, one and none, the last in the third round (pr3).
vxu_antenna_rounds $route_args 5
vxu_finish_routed
