set logs [lassign $argv output]

# antecedents that must fire in at least one run
set antecedents {
    edges   {core edges checked}
    reset   {edges in core reset}
    pointer {edges with the write pointer in group %d}
    changes {write group changes into group %d}
    quiet   {lane edges without a handshake}
    closed  {closed-group checks of group %d}
    open    {open-group checks of group %d}
    held    {checks of entries off the write pointer}
    under   {checks of entry %d under the write pointer}
    writes  {writes of entry %d}
}

set lines {}
set failures {}
set bench_failures 0
set keys {}

proc finish {output lines failures verdict} {
    lappend lines {*}$failures $verdict
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [string match FAIL* $verdict]
}

if {[llength $logs] == 0} {
    finish $output $lines $failures "FAIL queue-checks: no run was given"
}

foreach log $logs {
    if {![file exists $log]} {
        lappend failures "FAIL queue-checks: $log is missing"
        continue
    }
    set file [open $log]
    set text [read $file]
    close $file

    set run [file rootname [file tail $log]]

    # the first violations of a run, and every other failure
    set found [regexp -all -inline -line {^FAIL.*$} $text]
    lappend failures {*}[lrange $found 0 2]
    foreach line [lrange $found 3 end] {
        if {![regexp {^FAIL queue-checks: [a-z_ ]+ at [0-9.]+ ns,} $line]} {
            lappend failures $line
        }
    }
    if {![regexp -line {^BENCH PASS$} $text]} {
        incr bench_failures
        lappend failures "FAIL queue-checks: $run did not pass its bench, see $log"
    }

    set summaries [regexp -all -inline -line {^queue-checks: test=\S+ seed=\S+ .*$} $text]
    if {[llength $summaries] != 1} {
        lappend failures "FAIL queue-checks: $log has [llength $summaries] summary lines, not one"
        continue
    }
    set summary [lindex $summaries 0]
    lappend lines $summary

    # counts, summed over the runs
    foreach field [lrange [split $summary] 3 end] {
        if {![regexp {^(\w+)=([0-9/]+)$} $field -> key values]} {
            lappend failures "FAIL queue-checks: unparsed field '$field' in $log"
            continue
        }
        set values [split $values /]
        if {![info exists total($key)]} {
            set total($key) [lrepeat [llength $values] 0]
            lappend keys $key
        }
        if {[llength $values] != [llength $total($key)]} {
            lappend failures "FAIL queue-checks: $key has [llength $values] counts in $log"
            continue
        }
        set total($key) [lmap sum $total($key) value $values {expr {$sum + $value}}]
    }
}

set fields {}
foreach key $keys {
    lappend fields "$key=[join $total($key) /]"
}
if {[llength $fields] > 0} {
    lappend lines "queue-checks: all [llength $logs] runs [join $fields]"
}

# a check whose antecedent never fired has not been run
set silent {}
foreach {key text} $antecedents {
    if {![info exists total($key)]} {
        lappend failures "FAIL queue-checks: no run reported $key"
        continue
    }
    foreach count $total($key) index [lsearch -all $total($key) *] {
        if {$count == 0} {
            lappend silent [format $text $index]
        }
    }
}
if {[llength $silent] > 0} {
    lappend failures "FAIL queue-checks: never fired in [llength $logs] runs: [join $silent {, }]"
}

set violations [expr {[info exists total(violations)] ? $total(violations) : "unknown"}]
if {$violations ne "unknown" && $violations > 0 && [llength $failures] == 0} {
    lappend failures "FAIL queue-checks: $violations violations were counted but none was reported"
}
set counts "[llength $logs] runs, $violations violations, $bench_failures bench failures,\
    [llength $silent] antecedents that never fired"
if {[llength $failures] > 0} {
    finish $output $lines $failures "FAIL queue-checks: $counts"
}
finish $output $lines $failures "QUEUE CHECKS PASS: $counts"
