# Content keys of the flow's stages, so that a stage reruns when what it reads changes, not its dates.
# Usage: tclsh flow/stages.tcl prepare|record RESULTS_DIR STAGE
#   prepare  removes the results of the first stage whose key changed and of every later stage, and
#            dates the results before it again, so that make reruns exactly those
#   record   stores the keys of every stage up to STAGE once make has built it
package require sha256

set root [file normalize [file join [file dirname [info script]] ..]]

# STAGES, THEIR RESULTS AND WHAT THEY READ
# Each key also covers the key of the stage before it. FILE#SECTION is the part of the flow
# configuration under that heading, and FILE# the part before the first heading. The flow's make
# also takes a stage's target from its logs folder where 'logs' names it (the final report's log,
# which the final DEF, netlist and GDS follow); 'order' then gives the order of the flow's steps
# among that stage's results and logs, where their names do not.
set stages {
  synth {
    results {clock_period.txt 1_*}
    inputs {rtl/*.sv flow/config.mk# {flow/config.mk#SOURCES} {flow/config.mk#SRAM VIEWS} flow/config.mk#CORNERS
            flow/config.mk#SYNTHESIS constraints/vxu_flow.sdc}
  }
  floorplan {
    results {2_*}
    inputs {flow/config.mk#FLOORPLAN flow/outline.tcl flow/check_constraints.tcl flow/constraints_session.tcl flow/floorplan.tcl
             flow/plan.tcl flow/macro_place.tcl flow/check_macros.tcl flow/pdn.tcl flow/check_supply.tcl flow/make_tracks.tcl
             flow/fastroute.tcl constraints/*.sdc}
  }
  place {
    results {3_*}
    inputs {flow/config.mk#PLACEMENT flow/checkbit_place.tcl flow/notch_clear.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/post_place.tcl flow/post_repair.tcl flow/buffer_chains.tcl flow/fastroute.tcl}
  }
  cts {
    results {4_*}
    inputs {{flow/config.mk#CLOCK TREE} flow/clock_trunk.tcl flow/post_cts.tcl flow/buffer_chains.tcl}
  }
  grt {
    results {5_1_* route.guide}
    inputs {{flow/config.mk#GLOBAL ROUTE} flow/fastroute.tcl flow/pre_grt.tcl flow/post_grt.tcl flow/macro_diodes.tcl flow/layer_rc.tcl flow/clock_figures.tcl}
  }
  route {
    results {5_2_* 5_3_* 5_route.*}
    inputs {{flow/config.mk#DETAILED ROUTE}}
  }
  closure {
    results {5_4_*}
    inputs {flow/closure_extract.tcl flow/closure.tcl flow/routed_session.tcl flow/net_names.tcl flow/layer_rc.tcl flow/fastroute.tcl}
  }
  postroute {
    results {5_5_*}
    inputs {flow/post_route.tcl flow/eco_route.tcl}
  }
  postroute2 {
    results {5_6_*}
    inputs {flow/post_route.tcl flow/post_route_gate.tcl flow/eco_route.tcl flow/flow.mk}
  }
  finish {
    results {6_*}
    logs {6_report.log}
    order {6_1_fill.* 6_final.sdc 6_report.log 6_final.def 6_final.odb 6_final.spef 6_final.v 6_1_merged.gds 6_final.gds}
    inputs {flow/config.mk#FINISHING flow/pre_final.tcl flow/net_names.tcl}
  }
}

proc section {file heading} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set current ""
  set text ""
  foreach line $lines {
    if {[regexp {^# ([A-Z][A-Z ]*)$} $line -> name]} {
      set current $name
    }
    if {$current eq $heading} {
      append text $line "\n"
    }
  }
  return $text
}

proc stage_key {stage previous} {
  global root stages
  set text "$stage $previous\n"
  foreach pattern [dict get $stages $stage inputs] {
    if {[regexp {^([^#]*)#(.*)$} $pattern -> name heading]} {
      set file [file join $root $name]
      if {![file exists $file]} {
        error "$name is missing"
      }
      append text "$pattern " [sha2::sha256 -hex [section $file $heading]] "\n"
      continue
    }
    foreach file [lsort [glob -nocomplain -directory $root $pattern]] {
      set stream [open $file rb]
      append text [file tail $file] " " [sha2::sha256 -hex [read $stream]] "\n"
      close $stream
    }
  }
  return [sha2::sha256 -hex $text]
}

lassign $argv action results_dir target
if {$action ni {prepare record} || ![dict exists $stages $target]} {
  puts stderr "usage: tclsh flow/stages.tcl prepare|record RESULTS_DIR STAGE"
  exit 2
}
set stamp_dir [file join $results_dir stage_keys]

# KEYS OF EVERY STAGE
set keys {}
set previous ""
foreach stage [dict keys $stages] {
  set previous [stage_key $stage $previous]
  dict set keys $stage $previous
}

if {$action eq "record"} {
  file mkdir $stamp_dir
  dict for {stage key} $keys {
    set stream [open [file join $stamp_dir $stage] w]
    puts $stream $key
    close $stream
    if {$stage eq $target} {
      break
    }
  }
  exit 0
}

# PREPARE
# The first stage whose stored key differs is rebuilt with everything after it.
set changed ""
foreach stage [dict keys $stages] {
  set stored ""
  set stamp [file join $stamp_dir $stage]
  if {[file exists $stamp]} {
    set stream [open $stamp]
    set stored [string trim [read $stream]]
    close $stream
  }
  if {$changed eq "" && $stored ne [dict get $keys $stage]} {
    set changed $stage
  }
  if {$changed ne ""} {
    foreach pattern [dict get $stages $stage results] {
      foreach file [glob -nocomplain -directory $results_dir $pattern] {
        file delete -force $file
      }
    }
    file delete -force $stamp
  }
}

# Results of unchanged stages are dated again one millisecond apart, stage after stage and within a
# stage in the order of the flow's steps, which their names follow; the clock period that synthesis
# reads comes first, and the placement repair, read after the copy of the placed database, last. Dates of their own are not kept, because files
# written in a row can share one.
set log_dir [regsub {/results/} $results_dir {/logs/}]
set start [clock milliseconds]
set step 0
foreach stage [dict keys $stages] {
  if {$stage eq $changed} {
    break
  }
  set files {}
  foreach pattern [dict get $stages $stage results] {
    lappend files {*}[glob -nocomplain -directory $results_dir $pattern]
  }
  if {[dict exists $stages $stage logs]} {
    if {$log_dir eq $results_dir} {
      error "no logs folder beside $results_dir"
    }
    foreach pattern [dict get $stages $stage logs] {
      lappend files {*}[glob -nocomplain -directory $log_dir $pattern]
    }
  }
  set kept {}
  foreach file $files {
    set name [file tail $file]
    if {[dict exists $stages $stage order]} {
      set rank [lsearch [lmap pattern [dict get $stages $stage order] {string match $pattern $name}] 1]
      if {$rank < 0} {
        error "$name of stage $stage matches no pattern of its order"
      }
    } else {
      set rank [expr {$name eq "clock_period.txt" ? 0 : [string match *repair_timing* $name] ? 2 : 1}]
    }
    lappend kept [list $rank $name $file]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $kept]] {
    set when [expr {$start + $step}]
    exec touch -c -d [format "@%d.%03d" [expr {$when / 1000}] [expr {$when % 1000}]] [lindex $entry 2]
    incr step
  }
}
if {$changed eq ""} {
  puts "VXU stages: every stage up to $target is current"
} else {
  puts "VXU stages: rebuilding from $changed"
}
