# BAD INPUT
# One flop of revision B is shifted by one site, which the count must reject however small the move.
set expected {touch flops}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match *sdfrbpq* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    puts "case: [$inst getName] moved by one site"
    break
  }
}
