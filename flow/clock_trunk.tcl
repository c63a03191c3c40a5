namespace eval vxu::trunk {}

set vxu::trunk::block [ord::get_db_block]
set vxu::trunk::dbu [$vxu::trunk::block getDbUnitsPerMicron]
set vxu::trunk::core [$vxu::trunk::block getCoreArea]
set vxu::trunk::buffer [[ord::get_db] findMaster sg13g2_buf_16]
set vxu::trunk::count 0

# PLACEMENT HELPERS
# Macros and hard blockages, the pin strips along the macro edges among them.
set vxu::trunk::macros {}
foreach inst [$vxu::trunk::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend vxu::trunk::macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set vxu::trunk::obstacles $vxu::trunk::macros
# Blockages grow by the core margin, which keeps buffers off the rowless strip around the notch.
set margin 17500
foreach blockage [$vxu::trunk::block getBlockages] {
  set box [$blockage getBBox]
  lappend vxu::trunk::obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc vxu::trunk::is_open {x y} {
  variable core
  variable obstacles
  # buffer outline with 6 um to spare
  set x0 [expr {$x - 6000}]
  set y0 [expr {$y - 6000}]
  set x1 [expr {$x + 18000}]
  set y1 [expr {$y + 10000}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
      return 0
    }
  }
  return 1
}

# Nearest open point to x y, searched on rings 10 um apart.
proc vxu::trunk::open_spot {x y} {
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  set step 10000
  for {set ring 0} {$ring <= 100} {incr ring} {
    set reach [expr {$ring * $step}]
    for {set along -$reach} {$along <= $reach} {incr along $step} {
      set rest [expr {$reach - abs($along)}]
      foreach spot [list [list [expr {$x + $along}] [expr {$y + $rest}]] [list [expr {$x + $along}] [expr {$y - $rest}]]] {
        if {[is_open {*}$spot]} {
          return $spot
        }
      }
    }
  }
  error "no room for a clock buffer near [expr {$x / 1000}] [expr {$y / 1000}] um"
}

proc vxu::trunk::place {master name x y} {
  variable block
  lassign [open_spot $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc vxu::trunk::new_net {name} {
  variable block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc vxu::trunk::drive {inst} {
  set net [new_net [$inst getName]]
  [$inst findITerm X] connect $net
  return $net
}

proc vxu::trunk::input_of {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc vxu::trunk::output_of {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc vxu::trunk::center {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc vxu::trunk::pin_spot {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Band of a clock pin between the macro rows: the number of macros in its column whose middle lies
# below it. Pins outside every macro column stand in the strip or a gap, which meet every band.
proc vxu::trunk::band {x y} {
  variable macros
  set inside 0
  set below 0
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      set inside 1
      if {$y0 + $y1 < 2 * $y} {
        incr below
      }
    }
  }
  return [expr {$inside ? $below : "channel"}]
}

# Tap buffer at the middle of the given sinks, each a list of clock pin, x and y, which it then drives.
proc vxu::trunk::tap {name sinks} {
  variable buffer
  set points {}
  foreach sink $sinks {
    lappend points [lrange $sink 1 2]
  }
  set tap [place $buffer $name {*}[center $points]]
  set net [drive $tap]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $tap
}

proc vxu::trunk::distance {a b} {
  lassign [$a getLocation] x0 y0
  lassign [$b getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# TRUNK PATHS AROUND THE MACRO ROWS
# With its double rule a trunk net cannot cross a macro row upright: the macros block Metal1 to
# Metal4, and TopMetal1 has no tile column free for the rule. In grt-lsu-check-register such hops went
# round the column ends on Metal2 and Metal3, at up to 6.8 times the estimated length (clk_trunk_96,
# 334 um apart, 2,282 um of guides, 0.41 ns of wire). A link therefore runs level, upright and level
# again through open ground, through the nearest channel beside a column where it must, so that its
# repeaters stand on the path and no net of the link spans a row.
proc vxu::trunk::clear {x0 y0 x1 y1} {
  variable obstacles
  set xl [expr {min($x0, $x1)}]
  set xh [expr {max($x0, $x1)}]
  set yl [expr {min($y0, $y1)}]
  set yh [expr {max($y0, $y1)}]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$xh >= $ox0 && $xl <= $ox1 && $yh >= $oy0 && $yl <= $oy1} {
      return 0
    }
  }
  return 1
}

# Corner points of the path from a to b, the ends included.
proc vxu::trunk::route {a b} {
  variable obstacles
  lassign [$a getLocation] x0 y0
  lassign [$b getLocation] x1 y1
  set margin 40000
  set candidates [list $x0 $x1]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    lappend candidates [expr {$ox0 - $margin}] [expr {$ox1 + $margin}]
  }
  variable blocked_route
  set blocked_route 1
  set best $x1
  set best_length 1e18
  foreach x $candidates {
    if {[clear $x0 $y0 $x $y0] && [clear $x $y0 $x $y1] && [clear $x $y1 $x1 $y1]} {
      set length [expr {abs($x - $x0) + abs($x - $x1)}]
      if {$length < $best_length} {
        set best $x
        set best_length $length
        set blocked_route 0
      }
    }
  }
  return [list [list $x0 $y0] [list $best $y0] [list $best $y1] [list $x1 $y1]]
}

proc vxu::trunk::route_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Point at the given length along the path.
proc vxu::trunk::route_point {points along} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $step || $b eq [lindex $points end]} {
      if {$step == 0} {
        return $a
      }
      set share [expr {min(1.0, double($along) / $step)}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set along [expr {$along - $step}]
  }
  return [lindex $points end]
}

# CLOCK GATES
# Each gate is moved to the middle of its registers, as the tree builder would do, and its
# clock pin is fed straight from the trunk.
set clock_net [$vxu::trunk::block findNet clk]
set gates {}
set roots {}
set feeds {}
set band_count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  set bands {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lassign [vxu::trunk::pin_spot $load] x y
      lappend points [list $x $y]
      dict lappend bands [vxu::trunk::band $x $y] [list $load $x $y]
    }
  }
  lassign [vxu::trunk::center $points] x y
  $inst setLocation {*}[vxu::trunk::open_spot $x $y]
  $iterm disconnect
  lappend gates $inst
  if {[llength [lsearch -all -inline -not -exact [dict keys $bands] channel]] < 2} {
    lappend roots [$gated getName]
    continue
  }

  # GATES ACROSS A MACRO ROW
  # A gate whose registers lie on both sides of a macro row feeds one buffer per band through a
  # buffer beside it, and the tree is built below each band buffer. The net between them crosses the
  # row, so it is named, estimated and routed as a trunk net: tree nets across a row were routed up
  # to 3.2 times their estimate on Metal5, while the trunk's rule kept its routes within 6%.
  set feed_buffer [vxu::trunk::place $vxu::trunk::buffer clk_trunk_gate_[incr band_count] {*}[$inst getLocation]]
  vxu::trunk::drive $feed_buffer
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect [vxu::trunk::new_net clk_gate_$band_count]
  [$feed_buffer findITerm A] connect [[$inst findITerm GCLK] getNet]
  odb::dbNet_destroy $gated
  dict for {band sinks} $bands {
    set band_tap [vxu::trunk::tap clk_band_${band_count}_$band $sinks]
    lappend feeds [list $feed_buffer $band_tap]
    lappend roots [[[$band_tap findITerm X] getNet] getName]
  }
}
puts "VXU clock gates: $band_count of [llength $gates] split by band across the macro rows"

# TAPS
# Registers and macro clock pins are grouped by tile, each kind on its own taps so that the
# balancing below can delay them apart. Each band between macro rows, and the strip and gaps
# beside them, gets taps of its own, so that no tree below a tap crosses a row.
set tile [expr {480 * $vxu::trunk::dbu}]
set groups {}
foreach iterm [$clock_net getITerms] {
  lassign [vxu::trunk::pin_spot $iterm] x y
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "reg"}]
  set column [expr {($x - [$vxu::trunk::core xMin]) / $tile}]
  set row [expr {($y - [$vxu::trunk::core yMin]) / $tile}]
  set band [vxu::trunk::band $x $y]
  dict lappend groups "${kind}_${column}_${row}_$band" [list $iterm $x $y]
}
set taps {}
dict for {key sinks} $groups {
  set tap [vxu::trunk::tap clk_tap_$key $sinks]
  lappend taps $tap
  lappend roots [[[$tap findITerm X] getNet] getName]
}

# TRUNK
# Endpoints are joined farthest first, each to the trunk buffer that gives it the shortest path
# from the port. Long links get a repeater every 500 um. A buffer whose fanout would pass six
# hands its last slot to a splitter beside it, and a splitter counts as 200 um of path.
set vxu::trunk::spacing [expr {500 * $vxu::trunk::dbu}]
set vxu::trunk::fanout 6
set vxu::trunk::stage [expr {200 * $vxu::trunk::dbu}]

set port [[lindex [[$vxu::trunk::block findBTerm clk] getBPins] 0] getBBox]
set root [vxu::trunk::place $vxu::trunk::buffer clk_trunk_root [expr {[$port xMin] - 30000}] [$port yMin]]
[$root findITerm A] connect $clock_net
vxu::trunk::drive $root
set vxu::trunk::root $root
set vxu::trunk::nodes [list $root]
set vxu::trunk::path($root) 0
set vxu::trunk::loads($root) 0

proc vxu::trunk::add_node {inst length} {
  variable nodes
  variable loads
  variable path
  lappend nodes $inst
  set loads($inst) 0
  set path($inst) $length
}

# Links the endpoint to along its route from node from. A detour through a channel gets at least one
# repeater on its upright leg. The repeaters of a trunk link become nodes that later endpoints can
# branch from, those of a gate's feed do not.
proc vxu::trunk::link {from to {branch 1}} {
  variable spacing
  variable buffer
  variable count
  variable stage
  variable loads
  variable path
  set points [route $from $to]
  set length [route_length $points]
  set repeaters [expr {int(ceil(double($length) / $spacing)) - 1}]
  set spots {}
  for {set k 1} {$k <= $repeaters} {incr k} {
    lappend spots [expr {double($k) * $length / ($repeaters + 1)}]
  }
  if {$length > [distance $from $to]} {
    set leg_start [route_length [lrange $points 0 1]]
    set leg_end [route_length [lrange $points 0 2]]
    set on_leg 0
    foreach along $spots {
      if {$along >= $leg_start && $along <= $leg_end} {
        set on_leg 1
      }
    }
    if {!$on_leg} {
      lappend spots [expr {($leg_start + $leg_end) / 2.0}]
      set spots [lsort -real $spots]
    }
  }
  set net [[$from findITerm X] getNet]
  if {$branch} {
    incr loads($from)
  }
  set previous $from
  set previous_along 0
  foreach along $spots {
    set repeater [place $buffer clk_trunk_[incr count] {*}[route_point $points $along]]
    [$repeater findITerm A] connect $net
    set net [drive $repeater]
    if {$branch} {
      add_node $repeater [expr {$path($previous) + $along - $previous_along + $stage}]
      incr loads($repeater)
    }
    set previous $repeater
    set previous_along $along
  }
  [input_of $to] connect $net
}

# GATE FEEDS
foreach feed $feeds {
  vxu::trunk::link {*}$feed 0
}

set endpoints {}
foreach endpoint [concat $taps $gates] {
  lappend endpoints [list $endpoint [vxu::trunk::distance $root $endpoint]]
}
foreach item [lsort -integer -decreasing -index 1 $endpoints] {
  set endpoint [lindex $item 0]
  set best ""
  set best_path 1e18
  set best_reach 1e18
  foreach node $vxu::trunk::nodes {
    if {$vxu::trunk::loads($node) >= $vxu::trunk::fanout} {
      continue
    }
    # A node with no open path to the endpoint is taken only when no other is within 1 mm.
    set reach [vxu::trunk::route_length [vxu::trunk::route $node $endpoint]]
    if {$vxu::trunk::blocked_route} {
      set reach [expr {$reach + 1000000}]
    }
    set length [expr {$vxu::trunk::path($node) + $reach}]
    # Paths within 50 um count as equal, and the nearer node wins.
    if {$length < $best_path - 50000 || ($length <= $best_path + 50000 && $reach < $best_reach)} {
      set best $node
      set best_path $length
      set best_reach $reach
    }
  }
  if {$vxu::trunk::loads($best) == $vxu::trunk::fanout - 1} {
    lassign [$best getLocation] x y
    set splitter [vxu::trunk::place $vxu::trunk::buffer clk_trunk_[incr vxu::trunk::count] $x [expr {$y + 3780}]]
    [$splitter findITerm A] connect [[$best findITerm X] getNet]
    vxu::trunk::drive $splitter
    incr vxu::trunk::loads($best)
    vxu::trunk::add_node $splitter [expr {$vxu::trunk::path($best) + $vxu::trunk::stage}]
    set best $splitter
  }
  vxu::trunk::link $best $endpoint
}
puts "VXU clock trunk: [llength $taps] taps, [llength $gates] clock gates, [llength $vxu::trunk::nodes] trunk buffers"

# TREE BELOW THE TAPS
# The builder works only on the listed nets, so every gated net and band net is listed as well, and
# the fabric clock, whose tree it builds from the port as usual.
lappend roots hclk
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $roots " "]]]

# TRUNK PARASITICS
# The balancing and the repair after it must see the trunk as it will be routed, with twice the
# width and spacing (flow/pre_grt.tcl) and 26% on Metal2, 30% on Metal3, 15% on Metal4, 10% on Metal5
# and 19% on TopMetal1. Per micron that mix of the fitted layer values (flow/layer_rc.tcl) has 0.52 of
# the platform's clock wire resistance and, with the ground part of each layer's capacitance from the
# kit's LEF and its coupling halved, 0.81 of their capacitance. The double width is given no credit in
# resistance: the extraction of release attempt 4's routed trunk read a median wire delay of 0.65 of
# the platform's estimate, above even the single-width mix, so the extraction does not see the width.
set vxu::trunk::wire_resistance 1.29E-03
set vxu::trunk::wire_capacitance 1.35E-04

# Every placement estimate in this session, the flow's own and the rebuffer chain repair's among
# them, is followed by one of the trunk nets with those values. Every other net keeps the platform's.
# It must come before any timing query after the full estimate, because the per-net estimate does not
# mark the delays already computed as stale.
proc vxu::trunk::after_estimate {command code result operation} {
  variable wire_resistance
  variable wire_capacitance
  if {$code != 0 || "-placement" ni $command} {
    return
  }
  set_wire_rc -resistance $wire_resistance -capacitance $wire_capacitance
  foreach net [get_nets -quiet clk_trunk_*] {
    est::estimate_parasitic_net $net
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}
trace add execution estimate_parasitics leave vxu::trunk::after_estimate

# BRANCH BALANCING
# The builder does not balance the gated branches against the taps when it is given a list of
# nets, a second run in one session stops with CTS-0065, and the flow has no hook right after it,
# so the balancing is attached to the return of clock_tree_synthesis. Every group of clock pins
# on one buffer is brought up to the latest group's mean arrival with buffers, each placed at the
# highest node of the tree that all pins below it can share.
set vxu::trunk::pad [[ord::get_db] findMaster sg13g2_buf_4]
set vxu::trunk::slow_pad [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
# Pad delays are taken on the high side, so that a pass stops short of the target.
set vxu::trunk::pad_delay 0.17
set vxu::trunk::slow_pad_delay 0.7

proc vxu::trunk::is_node {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || $name eq "sg13g2_slgcp_1"}]
}

# Child buffers and gates of node, and the clock pins it drives.
proc vxu::trunk::walk {node} {
  variable kids
  variable pins
  set kids($node) {}
  set pins($node) {}
  set output [output_of $node]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![[$inst getMaster] isBlock] && [is_node $inst] && $load eq [input_of $inst]} {
      lappend kids($node) $inst
      walk $inst
    } else {
      lappend pins($node) $load
    }
  }
}

proc vxu::trunk::mean_arrival {iterms} {
  set early 1e9
  set late -1e9
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [expr {($early + $late) / 2}]
}

# Delay that every pin group below node can still take.
proc vxu::trunk::headroom {node target} {
  variable kids
  variable pins
  variable room
  set least 1e9
  if {[llength $pins($node)]} {
    set least [expr {$target - [mean_arrival $pins($node)]}]
  }
  foreach kid $kids($node) {
    set least [expr {min($least, [headroom $kid $target])}]
  }
  set room($node) $least
  return $least
}

proc vxu::trunk::latest {node} {
  variable kids
  variable pins
  set latest -1e9
  if {[llength $pins($node)]} {
    set latest [mean_arrival $pins($node)]
  }
  foreach kid $kids($node) {
    set latest [expr {max($latest, [latest $kid])}]
  }
  return $latest
}

proc vxu::trunk::earliest {node} {
  variable kids
  variable pins
  set earliest 1e9
  if {[llength $pins($node)]} {
    set earliest [mean_arrival $pins($node)]
  }
  foreach kid $kids($node) {
    set earliest [expr {min($earliest, [earliest $kid])}]
  }
  return $earliest
}

# Buffer that takes over the given loads from their net.
proc vxu::trunk::split_loads {master loads} {
  variable count
  set net [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set inst [place $master clk_pad_[incr count] $x [expr {$y + 3780}]]
  set output [new_net [$inst getName]]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# Pads ahead of input for up to delay; returns the count and the delay given.
proc vxu::trunk::pad_input {input delay} {
  variable pad
  variable slow_pad
  variable pad_delay
  variable slow_pad_delay
  set added 0
  set given 0.0
  foreach master [list $slow_pad $pad] step [list $slow_pad_delay $pad_delay] {
    while {$delay - $given >= $step} {
      split_loads $master [list $input]
      set given [expr {$given + $step}]
      incr added
    }
  }
  return [list $added $given]
}

# TREE BUFFERS BESIDE THEIR LOADS
# The builder sets its buffers on an H-tree over each gated net's whole region, and one that falls
# on a macro row is legalised to the row's far edge, up to 400 um from its registers (clock pin
# slew up to 642 ps at typical after routing). Each of its buffers moves to the middle of its loads,
# so the leaves go first and each level above follows them in the next pass.
proc vxu::trunk::gather {} {
  variable block
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set moves 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst $buffers {
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set spots {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend spots [pin_spot $load]
        }
      }
      if {![llength $spots]} {
        continue
      }
      lassign [open_spot {*}[center $spots]] x y
      lassign [$inst getLocation] x0 y0
      if {abs($x - $x0) + abs($y - $y0) > 20000} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
    incr moves $moved
    if {$moved == 0} {
      break
    }
  }
  puts "VXU clock tree: $moves moves of [llength $buffers] tree buffers toward their loads"
}

proc vxu::trunk::legalize {} {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  estimate_parasitics -placement
}

proc vxu::trunk::balance {} {
  variable root
  variable kids
  variable pins
  variable room
  variable pad_delay
  set_propagated_clock [all_clocks]
  # The builder moves clock gates onto their registers, macros included, so the tree is
  # legalised before its arrivals are taken.
  gather
  legalize
  set total 0
  set passes 0
  set legal 1
  for {set pass 0} {$pass < 12} {incr pass} {
    incr passes
    array unset kids
    array unset pins
    array unset room
    walk $root
    # Legalisation can make the latest group later still, and the target follows it.
    if {$pass == 0} {
      set target [latest $root]
    } elseif {$legal} {
      set target [expr {max($target, [latest $root])}]
    }
    headroom $root $target
    set added 0
    set queue [list [list $root 0.0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item node above
      if {$room($node) > 1e8} {
        continue
      }
      set given $above
      if {$node ne $root} {
        lassign [pad_input [input_of $node] [expr {$room($node) - $above}]] count delay
        incr added $count
        set given [expr {$above + $delay}]
      }
      foreach kid $kids($node) {
        lappend queue [list $kid $given]
      }
      # Pins beside child buffers can only be delayed on a net of their own.
      if {[llength $kids($node)] && [llength $pins($node)]} {
        set extra [expr {$target - [mean_arrival $pins($node)] - $given}]
        if {$extra >= $pad_delay} {
          set first [split_loads $::vxu::trunk::pad $pins($node)]
          incr added [expr {1 + [lindex [pad_input [input_of $first] [expr {$extra - $pad_delay}]] 0]}]
        }
      }
    }
    incr total $added
    if {$added == 0 && $legal} {
      break
    }
    # The pads stand on top of each other until legalised, which moves them and their
    # neighbours, so the arrivals are taken again after each detailed placement.
    if {$added == 0} {
      legalize
      set legal 1
    } else {
      estimate_parasitics -placement
      set legal 0
    }
  }
  puts [format "VXU clock balance: %d pads in %d passes, target %.3f ns, groups %.3f to %.3f ns" \
          $total $passes $target [earliest $root] [latest $root]]
  unset_propagated_clock [all_clocks]
}

# WIDE TREE NETS
# The builder's fanout limit does not hold at the root of a small gated tree: with sixteen leaf
# buffers it drives all of them from the root buffer, with no buffer at the branch points
# (clkbuf_0_clk_band_6_3 and clkbuf_0_clk_tap_reg_2_2_channel at fanout 16 against the kit's 8 in
# release attempt 5). Each such driver gets copies of itself on the same input net, each taking a
# share of the loads split along the wider side of their spread, so every branch keeps the same
# number of stages. Clock gates are not copied, and one over the limit is named in the log.
proc vxu::trunk::split_wide {limit} {
  variable block
  variable count
  set copies 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads {}
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] > $limit} {
        lappend wide [list $driver $loads]
      }
    }
    if {![llength $wide]} {
      break
    }
    foreach item $wide {
      lassign $item driver loads
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "VXU clock tree: [[[lindex $loads 0] getNet] getName] drives [llength $loads] pins, over the limit of $limit, from a cell that is not a buffer; left as it is"
        continue
      }
      set spots {}
      foreach load $loads {
        lappend spots [concat [pin_spot $load] [list $load]]
      }
      set xs [lsort -integer [lmap spot $spots {lindex $spot 0}]]
      set ys [lsort -integer [lmap spot $spots {lindex $spot 1}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
      set spots [lsort -integer -index $axis $spots]
      set shares [expr {([llength $loads] + $limit - 1) / $limit}]
      set size [expr {([llength $loads] + $shares - 1) / $shares}]
      set input [[input_of $driver] getNet]
      for {set share 1} {$share < $shares} {incr share} {
        set group [lrange $spots [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
        set copy [place [$driver getMaster] clkbuf_split_[incr count] {*}[center [lmap spot $group {lrange $spot 0 1}]]]
        set output [new_net [$copy getName]]
        foreach spot $group {
          set load [lindex $spot 2]
          $load disconnect
          $load connect $output
        }
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $output
        incr copies
      }
    }
  }
  puts "VXU clock tree: $copies copies of tree buffers over the fanout limit of $limit"
}

proc vxu::trunk::after_tree {command code result operation} {
  trace remove execution clock_tree_synthesis leave vxu::trunk::after_tree
  if {$code == 0} {
    vxu::trunk::split_wide 8
    vxu::trunk::balance
  }
}
trace add execution clock_tree_synthesis leave vxu::trunk::after_tree
