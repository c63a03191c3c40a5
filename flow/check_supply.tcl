set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a supply net, and each supply net reaches its block pins
# through the grid. Any fault stops the flow here.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach fault [lrange $faults 0 19] {
  puts "VXU supply check: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] unconnected supply pins"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/supply_$net.rpt
}
puts "VXU supply check: every supply pin connected, VDD and VSS grids whole"
