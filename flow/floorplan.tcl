source $::env(VXU_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUT QUARTER
# The polygon die already leaves the quarter without rows; obstructions on every layer keep wires out too.
# They stand off the notch edges by more than the widest spacing rule, so pins on those edges stay clean.
set standoff 2.0
set keepout [list [expr {$vxu::notch_x + $standoff}] [expr {$vxu::notch_y + $standoff}] $vxu::die_width $vxu::die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# The global placer can still drop a cell into the quarter, from where detailed placement cannot
# reach a row, so the quarter is a placement blockage as well.
odb::dbBlockage_create $block {*}[lmap value [list $vxu::notch_x $vxu::notch_y $vxu::die_width $vxu::die_height] {expr {round($value * $dbu)}}]

# PINS
# Each group is placed in its listed order at a fixed pitch, from the given point along one edge.
# Vertical edges take Metal3 pins and horizontal edges Metal2 pins, each reaching 0.8 um into the die.
proc vxu::bus {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc vxu::place_group {names edge start pitch} {
  variable notch_x
  variable notch_y
  set depth 0.8
  set position $start
  foreach name $names {
    switch -- $edge {
      west { set layer Metal3; set location [list [expr {$depth / 2}] $position] }
      notch_west { set layer Metal3; set location [list [expr {$notch_x - $depth / 2}] $position] }
      south { set layer Metal2; set location [list $position [expr {$depth / 2}]] }
      notch_south { set layer Metal2; set location [list $position [expr {$notch_y - $depth / 2}]] }
    }
    set size [expr {$layer eq "Metal3" ? [list $depth 0.2] : [list 0.2 $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

set corner_clearance 20.0

# Macro columns and bands from the plan
source $::env(VXU_FLOW_DIR)/plan.tcl
set master [[ord::get_db] findMaster $::env(VXU_SRAM)]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set plan [vxu::plan $macro_width [expr {[$master getHeight] / double($dbu)}]]

# Operations and the core clock on the notch west edge, clock nearest the inner corner. They open
# into the free part of the west arm over gap 1, where the sequencer sits.
set operation_pins [concat clk op_valid op_ready [vxu::bus op_data 64]]
vxu::place_group $operation_pins notch_west [expr {$vxu::notch_y + $corner_clearance}] 2.52

# Completion on the notch south edge, from the inner corner eastwards. Its wires cross row 4 on
# TopMetal1 into C2 or run west along the notch margin to the sequencer.
set completion_pins [concat cpl_valid cpl_ready [vxu::bus cpl_status 32]]
vxu::place_group $completion_pins notch_south [expr {$vxu::notch_x + $corner_clearance}] 5.76

# Load and store over the lower half of the west edge, from the south-west corner upwards, into
# the load/store strip
set memory_pins [concat ld_valid ld_ready [vxu::bus ld_data 128] st_valid st_ready [vxu::bus st_data 128]]
set memory_span [expr {$vxu::notch_y - 2 * $corner_clearance}]
set memory_pitch [expr {floor($memory_span / [llength $memory_pins] / 0.42) * 0.42}]
vxu::place_group $memory_pins west $corner_clearance $memory_pitch

# Fabric clock, reset, AHB-Lite and interrupt on the south edge's east half, under gap 2, where
# the configuration unit sits
set fabric_pins [concat hclk hresetn ahb_hsel [vxu::bus ahb_haddr 32] [vxu::bus ahb_htrans 2] ahb_hwrite \
  [vxu::bus ahb_hsize 3] [vxu::bus ahb_hburst 3] [vxu::bus ahb_hprot 4] [vxu::bus ahb_hwdata 32] ahb_hready \
  ahb_hreadyout [vxu::bus ahb_hrdata 32] ahb_hresp irq]
set fabric_pitch 2.88
set gap_2 [expr {[dict get $plan columns 2] + $macro_width + [dict get $plan bands gap] / 2}]
vxu::place_group $fabric_pins south [vxu::snap [expr {$gap_2 - [llength $fabric_pins] * $fabric_pitch / 2}] 0.48 down] $fabric_pitch

# Core reset and test access over the upper half of the west edge
set test_pins [concat rst_n test_mode scan_en [vxu::bus scan_in 8] [vxu::bus scan_out 8]]
vxu::place_group $test_pins west [expr {$vxu::notch_y + 2 * $corner_clearance}] 20.0

# Every port must be in the table above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin table"
  }
}

# SCAN FLOPS
# Flops become scan flops before the grid exists, because scan_replace fails on this kit once the grid is built.
scan_replace
