# SUPPLY NETS
# The SRAM's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# COLUMN 1
# The ring hops between lanes 0, 1 and 2 cross column 1's macros on TopMetal1, so the straps there are three times sparser.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_west {}
set column_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(VXU_SRAM)} {
    set west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$column_west eq "" || $west < $column_west} {
      set column_west $west
      set column_east [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
  }
}
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# CORE GRID
# Metal1 rails tie straight up to TopMetal1 straps, which are the block's supply pins.
set strap_width 2.2
set strap_pitch 75.6
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {($column_west - $core_west) / 2}] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch [expr {3 * $strap_pitch}] \
  -offset [expr {$column_west - $core_west + $strap_pitch / 2}] -number_of_straps 3
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$column_east - $core_west + $strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies run upright on Metal4; Metal5 straps cross them and rise to TopMetal1.
# Metal5 is the only horizontal signal layer over the macro rows, so the straps keep a 40 um pitch
# (three pairs a macro); at 20 um global routing overflowed there and static drop was 0.75%.
define_pdn_grid -name sram -macro -cells $::env(VXU_SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
