# Content key of the ECO, so that revision B is rebuilt when what it reads changes, not its dates.
# Usage: tclsh eco/stage.tcl current|record RESULTS_DIR START_ODB SDC_DIR
#   current  exits 0 when revision B exists and its stored key equals the key of its inputs now
#   record   stores that key once revision B is written
package require sha256

set root [file normalize [file join [file dirname [info script]] ..]]

# INPUTS
# The flow's own stage keys cover revision A's sources, but not a start database given from
# elsewhere, so the start database and its extraction are read in full (sha256sum is far quicker
# than Tcl on 170 MB).
set inputs {eco/revision_b.tcl eco/revision_b_repair.tcl eco/frozen.tcl eco/antennas.tcl eco/revision_b.patch eco/stage.tcl
  eco/eco.mk flow/config.mk flow/outline.tcl flow/fastroute.tcl flow/layer_rc.tcl flow/pre_final.tcl
  flow/net_names.tcl flow/eco_route.tcl flow/routed_session.tcl flow/closure_extract.tcl flow/macro_diodes.tcl}
set results {6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds}

lassign $argv action results_dir start sdc_dir
if {$action ni {current record} || $sdc_dir eq ""} {
  puts stderr "usage: tclsh eco/stage.tcl current|record RESULTS_DIR START_ODB SDC_DIR"
  exit 2
}

proc digest {file} {
  set stream [open $file rb]
  set text [sha2::sha256 -hex [read $stream]]
  close $stream
  return $text
}

set text "start [lindex [exec sha256sum $start] 0]\n"
# The repair reads revision A's extraction beside the start database.
set spef [file join [file dirname $start] 6_final.spef]
if {[file exists $spef]} {
  append text "spef [lindex [exec sha256sum $spef] 0]\n"
} else {
  append text "spef missing\n"
}
foreach name $inputs {
  append text "$name [digest [file join $root $name]]\n"
}
foreach file [lsort [glob -directory $sdc_dir *.sdc]] {
  append text "[file tail $file] [digest $file]\n"
}
set key [sha2::sha256 -hex $text]
set stamp [file join $results_dir stage_key]

if {$action eq "record"} {
  set stream [open $stamp w]
  puts $stream $key
  close $stream
  exit 0
}

set stored ""
if {[file exists $stamp]} {
  set stream [open $stamp]
  set stored [string trim [read $stream]]
  close $stream
}
foreach name $results {
  if {![file exists [file join $results_dir $name]]} {
    set stored ""
  }
}
if {$stored eq $key} {
  puts "VXU ECO: revision B is current"
  exit 0
}
puts "VXU ECO: rebuilding revision B"
exit 1
