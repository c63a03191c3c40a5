# Clock tree nets below the trunk whose loads lie on both sides of a macro row.
# Usage: openroad -no_init -exit scripts/clock_bands.tcl (with VXU_ODB set, a database after the tree)

read_db $::env(VXU_ODB)
set block [ord::get_db_block]

# MACRO ROWS
# A pin's band is the number of macros in its column whose middle lies below it, as in
# flow/clock_trunk.tcl. Pins outside every macro column stand in the strip or a gap.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc band {x y} {
  global macros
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

proc pin_spot {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK NETS
# Every net reached from the port through buffers, delay cells and clock gates.
set queue [list [$block findNet clk]]
set seen {}
set nets {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lappend nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set terminal [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {$terminal eq "A" || ($terminal eq "CLK" && [$master getName] eq "sg13g2_slgcp_1")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# NETS ACROSS A ROW
# The port net and the trunk nets, which carry the trunk's rule, may cross a row.
set tree 0
set crossing {}
foreach net $nets {
  set name [$net getName]
  if {$name eq "clk" || [string match clk_trunk_* $name]} {
    continue
  }
  incr tree
  set bands {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_spot $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      dict set bands [band $x $y] 1
    }
  }
  set rows [lsearch -all -inline -not -exact [dict keys $bands] channel]
  if {[llength $rows] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    lappend crossing [list $name $span [join [lsort $rows] ,]]
  }
}

puts "VXU clock bands: [llength $crossing] of $tree tree nets below the trunk cross a macro row"
foreach item [lsort -real -decreasing -index 1 $crossing] {
  puts [format "  %-60s %7.1f um  bands %s" {*}$item]
}
if {[llength $crossing]} {
  exit 1
}
