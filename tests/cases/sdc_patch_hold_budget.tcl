# BAD INPUT
# The shift constraints' load/store input budget also loses its hold side (minimum 0.0 to 0.5 ns).
set expected {vxu_shift.sdc line 33 changed}

set budget "set_input_delay {*}\$core -min 0.0 \[get_ports {ld_valid"
dict set patched vxu_shift.sdc [string map [list $budget [string map {0.0 0.5} $budget]] [dict get $patched vxu_shift.sdc]]
puts "case: minimum load input delay 0.5 ns in vxu_shift.sdc"
