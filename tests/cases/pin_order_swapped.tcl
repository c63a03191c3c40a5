# BAD INPUT
# st_data[3] and st_data[4] trade places on revision B's south edge.
set expected {order differs}

set first [lindex [[lindex [[$block findBTerm {st_data[3]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {st_data[4]}] getBPins] 0] getBoxes] 0]
set first_x [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
set second_x [expr {([$second xMin] + [$second xMax]) / 2.0 / $dbu}]
place_pin -pin_name {st_data[3]} -layer Metal2 -location [list $second_x 0.4] -pin_size {0.2 0.8}
place_pin -pin_name {st_data[4]} -layer Metal2 -location [list $first_x 0.4] -pin_size {0.2 0.8}
puts "case: st_data\[3\] and st_data\[4\] swapped"
