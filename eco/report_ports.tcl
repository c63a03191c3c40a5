# Slack of the load/store port paths, from a routed database and its extracted parasitics.
# Usage: openroad -no_init -exit eco/report_ports.tcl with VXU_ODB, VXU_SPEF, VXU_SDC and
# VXU_CORNER (slow or fast) set. One corner a session, as sign-off times them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min}
}
lassign [dict get $views $::env(VXU_CORNER)] stdcell macro check
read_liberty $platform/lib/$stdcell.lib
read_liberty ${sram}_$macro.lib
read_db $::env(VXU_ODB)
set ::clock_tree_built 1
read_sdc $::env(VXU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VXU_SPEF)

# The port budgets' reference register is picked as the SDC is read, so it is read again over the
# extraction.
read_sdc $::env(VXU_SDC)
set_propagated_clock [all_clocks]

# PORT PATHS
set inputs [get_ports {ld_valid ld_data[*] st_ready}]
set outputs [get_ports {ld_ready st_valid st_data[*]}]
foreach {group option ports} [list inputs -from $inputs outputs -to $outputs] {
  set paths [find_timing_paths $option $ports -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts [format "VXU ports: %s %s %s worst slack %.3f ns (%s to %s), %d of %d paths negative" \
    $::env(VXU_CORNER) $check $group {*}$worst $failing [llength $paths]]
  report_checks $option $ports -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
