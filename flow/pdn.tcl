# SUPPLY NETS
# The SRAM's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails tie straight up to TopMetal1 straps, which are the block's supply pins. The straps
# keep one pitch over the whole L, since lanes cross macro rows on TopMetal1 in every column.
set strap_width 2.2
set strap_pitch 75.6
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies run upright on Metal4; Metal5 straps cross them and rise to TopMetal1.
# Metal5 is the only horizontal signal layer over the macro rows, so the straps keep a 40 um pitch
# (three pairs a macro); at 20 um global routing overflowed there and static drop was 0.75%.
define_pdn_grid -name sram -macro -cells $::env(VXU_SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
