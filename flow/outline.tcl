namespace eval vxu {
  # OUTLINE
  # Three quarters of a 3:2 rectangle whose core L starts placement at 52% utilization; the north-east
  # quarter belongs to the scalar core.
  variable die_width 2892.0
  variable die_height [expr {$die_width * 2.0 / 3.0}]
  variable notch_x [expr {$die_width / 2.0}]
  variable notch_y [expr {$die_height / 2.0}]
  variable core_margin 17.5

  # The core snaps inwards to the kit's placement site (0.48 x 3.78 um).
  variable site_width 0.48
  variable site_height 3.78
}

proc vxu::snap {value step direction} {
  set units [expr {round($value / $step * 1e6) / 1e6}]
  set units [expr {$direction eq "up" ? ceil($units) : floor($units)}]
  return [format %.3f [expr {$units * $step}]]
}

# Core edges by name, the inner corner being the corner of the notch
proc vxu::core {} {
  variable die_width
  variable die_height
  variable notch_x
  variable notch_y
  variable core_margin
  variable site_width
  variable site_height
  return [dict create \
    west [vxu::snap $core_margin $site_width up] \
    south [vxu::snap $core_margin $site_height up] \
    east [vxu::snap [expr {$die_width - $core_margin}] $site_width down] \
    north [vxu::snap [expr {$die_height - $core_margin}] $site_height down] \
    inner_x [vxu::snap [expr {$notch_x - $core_margin}] $site_width down] \
    inner_y [vxu::snap [expr {$notch_y - $core_margin}] $site_height down]]
}

# L polygons, counterclockwise from the south-west corner
proc vxu::die_outline {} {
  variable die_width
  variable die_height
  variable notch_x
  variable notch_y
  return [list 0.0 0.0 $die_width 0.0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0.0 $die_height]
}

proc vxu::core_outline {} {
  set core [vxu::core]
  dict with core {
    return [list $west $south $east $south $east $inner_y $inner_x $inner_y $inner_x $north $west $north]
  }
}

# Edge of a pin centred at x y um, and its place along that edge
proc vxu::pin_edge {x y} {
  variable notch_x
  variable notch_y
  if {$x < 1.0} {
    return [list west $y]
  }
  if {$y < 1.0} {
    return [list south $x]
  }
  if {abs($x - $notch_x) < 1.0} {
    return [list notch_west $y]
  }
  if {abs($y - $notch_y) < 1.0} {
    return [list notch_south $x]
  }
  return [list other $x]
}

if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
  switch -- [lindex $::argv 0] {
    die { puts [vxu::die_outline] }
    core { puts [vxu::core_outline] }
    default { error "usage: outline.tcl die|core" }
  }
}
