lassign $argv table scratch threads seconds
set selected [lrange $argv 4 end]
if {$seconds eq "" || ![string is integer -strict $seconds]} {
    puts stderr "usage: tclsh cases.tcl TABLE SCRATCH THREADS SECONDS ?NAME ...?"
    exit 2
}
set makefile [file join [file dirname [file normalize [info script]]] Makefile]
set scratch [file normalize $scratch]

# CASE TABLE
# The table is read in a safe interpreter, so it can only declare cases.
set cases {}

proc case {name model body} {
    if {[llength $body] % 2 != 0} {
        error "case $name: odd number of words"
    }
    set edits {}
    set search {}
    set rule {}
    set expected {}
    foreach {key value} $body {
        switch -- $key {
            rule { set rule $value }
            error { set expected $value }
            from {
                if {$search ne ""} { error "case $name: from without to" }
                set search $value
            }
            to {
                if {$search eq ""} { error "case $name: to without from" }
                lappend edits $search $value
                set search {}
            }
            default { error "case $name: unknown key $key" }
        }
    }
    if {$search ne "" || $expected eq "" || [llength $edits] == 0} {
        error "case $name: needs an error and at least one from and to"
    }
    lappend ::cases [list $name $model $rule $expected $edits]
}

set reader [interp create -safe]
$reader alias case case
if {[catch {$reader invokehidden source $table} message]} {
    puts stderr "cannot read $table: $message"
    exit 2
}
interp delete $reader
if {[llength $cases] == 0} {
    puts stderr "no cases in $table"
    exit 2
}

foreach name $selected {
    if {[lsearch -index 0 $cases $name] < 0} {
        puts stderr "no case $name in $table"
        exit 2
    }
}

# EDITS
proc apply_edits {text edits model} {
    foreach {search replacement} $edits {
        set found 0
        set start 0
        while {[set at [string first $search $text $start]] >= 0} {
            incr found
            set first $at
            set start [expr {$at + 1}]
        }
        set label [lindex [split $search \n] 0]
        if {$found == 0} {
            error "search text not found in $model: $label"
        }
        if {$found > 1} {
            error "search text found $found times in $model: $label"
        }
        set text [string replace $text $first [expr {$first + [string length $search] - 1}] $replacement]
    }
    return $text
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# First message of the verifier's error trace, with the scratch folder taken out.
proc first_error {log directory} {
    set lines [split [read_file $log] \n]
    set at [lsearch -exact $lines "The following is the error trace for the error:"]
    if {$at < 0} {
        return ""
    }
    foreach line [lrange $lines [expr {$at + 1}] end] {
        if {[string trim $line] ne ""} {
            return [string map [list $directory/ ""] [string trim $line]]
        }
    }
    return ""
}

# RUN ONE CASE
# Returns a result word and the message that decided it.
proc run_case {name model expected edits} {
    global scratch threads seconds makefile
    set source [file join [file dirname $makefile] $model]
    set directory [file join $scratch $name]
    set base [file rootname $model]
    file delete -force $directory
    file mkdir $directory

    if {[catch {apply_edits [read_file $source] $edits $model} text]} {
        set message $text
        if {[string first $expected $message] >= 0} {
            return [list PASS $message]
        }
        return [list FAIL $message]
    }
    write_file [file join $directory $model] $text

    # BUILD AND RUN
    # Built by the model Makefile's own rules, so the flags are those of every model run.
    set build [file join $directory build.log]
    if {[catch {exec make -f $makefile -C $directory BUILD=$directory THREADS=$threads \
            [file join $directory $base] >& $build}]} {
        return [list FAIL "build failed, see $build"]
    }

    set log [file join $directory run.log]
    set status 0
    if {[catch {exec timeout $seconds [file join $directory $base] >& $log} result options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            return [list FAIL "verifier crashed or did not start: $result"]
        }
    }
    if {$status == 124} {
        return [list FAIL "no error within $seconds s"]
    }
    set message [first_error $log $directory]
    if {$status == 0} {
        return [list FAIL "no error found"]
    }
    if {$message eq ""} {
        return [list FAIL "exit status $status without an error trace, see $log"]
    }
    if {[string first $expected $message] >= 0} {
        return [list PASS $message]
    }
    return [list FAIL "expected '$expected', first error $message"]
}

# ALL CASES
file mkdir $scratch
set started [clock milliseconds]
set total 0
set missed {}
foreach entry $cases {
    lassign $entry name model rule expected edits
    if {[llength $selected] > 0 && $name ni $selected} {
        continue
    }
    incr total
    set begin [clock milliseconds]
    lassign [run_case $name $model $expected $edits] result message
    set elapsed [expr {([clock milliseconds] - $begin) / 1000.0}]
    puts [format "%-4s  %-28s %-16s %6.1f s  %s" $result $name [file rootname $model] $elapsed $message]
    flush stdout
    if {$result ne "PASS"} {
        lappend missed $name
    }
}

set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
if {[llength $missed] == 0} {
    puts [format "murphi cases: %d of %d failed as expected in %.0f s" $total $total $elapsed]
    exit 0
}
puts [format "murphi cases: %d of %d failed as expected in %.0f s, missed: %s" \
    [expr {$total - [llength $missed]}] $total $elapsed [join $missed ", "]]
exit 1
