# Arrival at every pin of the core clock tree and the parasitics of every clock net, at the slow corner.
# Usage: openroad -no_init -exit scripts/clock_stages.tcl (with VXU_ODB and VXU_STAGES set, and VXU_SPEF,
#   VXU_GLOBAL_ROUTES=1 or VXU_TRUNK_RC, the trunk's resistance and capacitance per um, optional)

set odb $::env(VXU_ODB)
set stages $::env(VXU_STAGES)
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root [file dirname [info script]]/..

# DESIGN, CONSTRAINTS AND PARASITICS
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb
set ::clock_tree_built 1
read_sdc $root/constraints/vxu_func.sdc
set_propagated_clock [all_clocks]
# The tree stage estimates with the platform's wire values and the layer values of the flow, and
# then the trunk nets alone with its own values. The global routes are the guides kept in the database:
# route.guide is written before the flow's last antenna repair, and read back it left 257 clock nets
# of grt-lsu-check-register without any wire.
set ::env(PLATFORM_DIR) $platform
if {[info exists ::env(VXU_SPEF)] && $::env(VXU_SPEF) ne ""} {
  read_spef $::env(VXU_SPEF)
} elseif {[info exists ::env(VXU_GLOBAL_ROUTES)] && $::env(VXU_GLOBAL_ROUTES)} {
  source $root/flow/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  source $root/flow/layer_rc.tcl
  estimate_parasitics -placement
  if {[info exists ::env(VXU_TRUNK_RC)] && $::env(VXU_TRUNK_RC) ne ""} {
    set_wire_rc -resistance [lindex $::env(VXU_TRUNK_RC) 0] -capacitance [lindex $::env(VXU_TRUNK_RC) 1]
    foreach net [get_nets -quiet clk_trunk_*] {
      est::estimate_parasitic_net $net
    }
    source $platform/setRC.tcl
  }
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# TREE
# One PIN line per pin (name, master, late and early arrival, late slew, kind, location) and one
# NET line per net (name, driver, loads, wire and pin capacitance, load list), from the port down.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_line {iterm kind} {
  set name [pin_name $iterm]
  set pin [sta::find_pin $name]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  return [join [list PIN $name [[$inst getMaster] getName] [get_property $pin arrival_max_rise] \
                  [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise] $kind $x $y] "\t"]
}

set scene [sta::cmd_scene]
set out [open $stages w]
set queue [list [[ord::get_db_block] findNet clk]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver PORT/clk
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_name $iterm]
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads [pin_name $iterm]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set terminal [[$iterm getMTerm] getName]
    set kind sink
    if {![$master isBlock] && ($terminal eq "A" || ($terminal eq "CLK" && [$master getName] eq "sg13g2_slgcp_1"))} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          set kind node
          puts $out [pin_line $output out]
        }
      }
    }
    puts $out [pin_line $iterm $kind]
  }
  set timing_net [sta::find_net [$net getName]]
  puts $out [join [list NET [$net getName] $driver [llength $loads] \
                     [sta::Net_wire_capacitance $timing_net $scene max] \
                     [sta::Net_pin_capacitance $timing_net $scene max] [join $loads ,]] "\t"]
}
close $out
puts "clock stages of [file tail $odb]: [dict size $seen] nets written to $stages"
