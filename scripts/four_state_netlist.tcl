read_db $::env(VXU_ODB)

# PHYSICAL CELLS
# Fill, decap and tap cells have no signal pin and no function, so they are left out. Antenna
# diodes keep their input pin and stay, with the kit's empty model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

set counts [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict incr counts [[$instance getMaster] getName]
}
set removed 0
foreach name $physical {
  if {[dict exists $counts $name]} {
    puts "left out: [dict get $counts $name] $name"
    incr removed [dict get $counts $name]
  }
}
puts "netlist: [expr {[llength [[ord::get_db_block] getInsts]] - $removed}] of [llength [[ord::get_db_block] getInsts]] instances"

write_verilog -remove_cells $physical $::env(VXU_NETLIST)
