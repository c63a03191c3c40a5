lassign $argv netlist_in netlist_out case_file flat

# CASE
# A case names one pin of one instance in one module and the constant it is tied to. A netlist
# written from a layout database is flat, so there the case's flat_instance names the full path
# of the same instance in the top module.
source $case_file
set names {module instance pin value}
if {$flat} {
  lappend names flat_instance
}
foreach name $names {
  if {![info exists $name]} {
    puts stderr "case $case_file sets no $name"
    exit 1
  }
}
if {$flat} {
  set module vxu
  set instance $flat_instance
}

set channel [open $netlist_in]
set text [read $channel]
close $channel

# MODULE
set start -1
foreach header [list "module \\$module " "module ${module}(" "module $module "] {
  set start [string first $header $text]
  if {$start >= 0} {
    break
  }
}
if {$start < 0} {
  puts stderr "module $module not in $netlist_in"
  exit 1
}
set finish [string first "endmodule" $text $start]

# INSTANCE
set found {}
foreach token [list " \\$instance " " $instance "] {
  set from $start
  while {[set at [string first $token $text $from]] >= 0 && $at < $finish} {
    lappend found $at
    set from [expr {$at + 1}]
  }
}
if {[llength $found] != 1} {
  puts stderr "instance $instance found [llength $found] times in module $module"
  exit 1
}
set begin [lindex $found 0]
set end [string first ");" $text $begin]
set statement [string range $text $begin $end]

# PIN
set count [regsub -all "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($value\)" patched]
if {$count != 1} {
  puts stderr "pin $pin connected $count times on $instance"
  exit 1
}
regexp "\\.$pin\\((\[^()\]*)\\)" $statement -> old_net
set text [string replace $text $begin $end $patched]

set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel
puts "case: $module $instance $pin tied to $value (was [string trim $old_net])"
