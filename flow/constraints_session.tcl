# SESSION
# Slow-corner views only; the check is about names and coverage, not slack.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VXU_CHECK_DESIGN)

# An object that matches nothing is an error here, not a warning.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {$id in {349 351 353 354 355 356 357 361 363 366}} {
    error "constraint matches nothing: $message"
  }
  ::sta::sta_warn_plain $id $message
}

# Inputs bounded by set_max_delay are asynchronous and carry no input delay.
set ::asynchronous_inputs {}
rename ::set_max_delay ::set_max_delay_plain
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[sta::object_type $object] eq "Port"} {
        lappend ::asynchronous_inputs [get_full_name $object]
      }
    }
  }
  tailcall ::set_max_delay_plain {*}$args
}

read_sdc $::env(VXU_CHECK_SDC)

# COVERAGE
set listing [file join [file dirname $::env(VXU_CHECK_DESIGN)] constraints_check.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks > $listing
set sections {}
set stream [open $listing]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[string match "Warning:*" $line]} {
    lappend sections $line {}
  } elseif {$line ne "" && [llength $sections]} {
    lset sections end [concat [lindex $sections end] [list $line]]
  }
}
close $stream

set faults {}
foreach {header items} $sections {
  if {[string match "*missing set_input_delay*" $header]} {
    set synchronous {}
    foreach item $items {
      if {$item ni $::asynchronous_inputs} {
        lappend synchronous $item
      }
    }
    if {![llength $synchronous]} {
      continue
    }
    set items $synchronous
  }
  lappend faults $header {*}$items
}
foreach fault $faults {
  puts "VXU constraint fault: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] constraint faults in [file tail $::env(VXU_CHECK_SDC)]"
}
puts "VXU constraints: [file tail $::env(VXU_CHECK_SDC)] covers every endpoint and input"
