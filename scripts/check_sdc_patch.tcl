# Revision B's constraints must equal revision A's but for the load/store budgets, 3.3 ns to 4.0 ns.
# Usage: tclsh scripts/check_sdc_patch.tcl ORIGINAL_DIR PATCHED_DIR ?OUTPUT_DIR CASE?
lassign $argv original_dir patched_dir output_dir case_file

proc fail {message} {
  puts "SDC PATCH FAIL: $message"
  exit 1
}

proc read_file {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

set originals [lsort [glob -nocomplain -directory $original_dir *.sdc]]
if {![llength $originals]} {
  fail "no constraints in $original_dir"
}
set patched {}
foreach file $originals {
  set copy [file join $patched_dir [file tail $file]]
  if {![file exists $copy]} {
    fail "no patched copy of [file tail $file]"
  }
  dict set patched [file tail $file] [read_file $copy]
}

# BAD INPUT
if {$case_file ne ""} {
  source $case_file
}

# COMPARISON
# A changed line must be one of the two maximum budgets of the load/store group, whose value
# alone goes from 3.3 to 4.0.
set budget {^set_(input|output)_delay \{\*\}\$core -max 3\.3 \[get_ports \{(ld_valid ld_data\[\*\] st_ready|ld_ready st_valid st_data\[\*\])\}\]$}
set faults {}
foreach file $originals {
  set name [file tail $file]
  set before [split [read_file $file] "\n"]
  set after [split [dict get $patched $name] "\n"]
  if {[llength $before] != [llength $after]} {
    lappend faults "$name has [llength $after] lines, revision A's [llength $before]"
    continue
  }
  set changed 0
  foreach old $before new $after number [lsearch -all $before *] {
    if {$old eq $new} {
      continue
    }
    if {[regexp $budget $old] && $new eq [string map {"-max 3.3 " "-max 4.0 "} $old]} {
      incr changed
    } else {
      lappend faults "$name line [expr {$number + 1}] changed: $new"
    }
  }
  if {$changed != 2} {
    lappend faults "$name has $changed load/store budgets at 4.0 ns, 2 expected"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts $fault
  }
  fail "[llength $faults] faults beyond the load/store budgets"
}
puts "SDC PATCH PASS: [join [dict keys $patched] {, }] differ from revision A only in the load/store budgets (3.3 to 4.0 ns)"
