# Revision B's load/store pins lie on the west half of the south edge in revision A's west-edge order,
# and every other pin keeps its place.
# Usage: tclsh scripts/check_pin_order.tcl REVISION_A_PINS REVISION_B_PINS
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/outline.tcl

proc fail {message} {
  puts "PIN ORDER FAIL: $message"
  exit 1
}

proc read_pins {file} {
  if {![file exists $file]} {
    fail "no pin order $file"
  }
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      fail "unparsed line in $file: $line"
    }
    lassign $line edge index name layer x y
    if {$edge eq "strap"} {
      set name "$name#$index"
    }
    dict set pins $name [list $edge $index $layer $x $y]
  }
  close $stream
  if {![dict size $pins]} {
    fail "no pins in $file"
  }
  return $pins
}

# Names of the load/store group on one edge, in order along it
proc memory_order {pins edge} {
  set group {}
  dict for {name pin} $pins {
    if {[string match {ld_*} $name] || [string match {st_*} $name]} {
      if {[lindex $pin 0] ne $edge} {
        fail "$name is on the [lindex $pin 0] edge, not the $edge edge"
      }
      lappend group [list [lindex $pin 1] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $group] {lindex $entry 1}]
}

lassign $argv file_a file_b
set pins_a [read_pins $file_a]
set pins_b [read_pins $file_b]
set order_a [memory_order $pins_a west]
set order_b [memory_order $pins_b south]
if {[llength $order_a] != 260 || [llength $order_b] != 260} {
  fail "[llength $order_a] load/store pins in revision A and [llength $order_b] in revision B, 260 expected"
}

# ORDER
foreach name_a $order_a name_b $order_b index [lsearch -all $order_a *] {
  if {$name_a ne $name_b} {
    fail "order differs at place $index from the corner: $name_a in revision A, $name_b in revision B"
  }
}

# PLACE
# The group must lie on Metal2 west of the notch and west of every other south edge pin.
set east 0.0
foreach name $order_b {
  lassign [dict get $pins_b $name] edge index layer x y
  if {$layer ne "Metal2"} {
    fail "$name is on $layer, not Metal2"
  }
  set east [expr {max($east, $x)}]
}
if {$east >= $vxu::notch_x} {
  fail "the load/store pins reach x = $east um, past the west half of the south edge"
}
dict for {name pin} $pins_b {
  if {[lindex $pin 0] eq "south" && $name ni $order_b && [lindex $pin 3] <= $east} {
    fail "$name lies among the load/store pins"
  }
}

# OTHER PINS
set others 0
dict for {name pin} $pins_a {
  if {$name in $order_a} {
    continue
  }
  if {![dict exists $pins_b $name]} {
    fail "$name is missing from revision B"
  }
  lassign $pin edge index layer x y
  lassign [dict get $pins_b $name] edge_b index_b layer_b x_b y_b
  if {$edge ne $edge_b || $layer ne $layer_b || $x != $x_b || $y != $y_b} {
    fail "$name moved from $edge ($x, $y) to $edge_b ($x_b, $y_b)"
  }
  incr others
}
puts "PIN ORDER PASS: 260 load/store pins on the south edge of revision B, up to x = $east um, in revision A's west-edge order; $others other pins unchanged"
