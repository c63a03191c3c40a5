# Cells that revision B keeps as revision A has them: flops and clock gates, macros, and every cell on a
# clock net, as the tree's buffers, inverters and diodes are. Read by both passes of the ECO.
namespace eval vxu {}

proc vxu::frozen {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
