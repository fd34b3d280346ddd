lassign $argv folder output

# ratio limits of the requirements, against the full-load run
set limits {idle 0.15 partial 0.40}
set full workload

proc fail {text} {
    puts "FAIL power: $text"
    exit 1
}

foreach run [list $full {*}[dict keys $limits]] {
    set path $folder/$run.txt
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    foreach key {cells_mw macro_mw estimate} {
        if {![regexp -line "^$key (\\S+)$" $text -> value] || ![string is double -strict $value]} {
            fail "no $key in $path"
        }
        dict set figures $run $key $value
    }
    set lines {}
    foreach key {run power clock} {
        if {![regexp -line "^($key test=.*)$" $text -> line]} {
            fail "no $key line in $path"
        }
        lappend lines $line
    }
    dict set figures $run lines $lines
}

set full_mw [dict get $figures $full cells_mw]
if {$full_mw <= 0} {
    fail "full-load standard-cell power is $full_mw mW"
}
set failures 0
set report {}
foreach run [list $full {*}[dict keys $limits]] {
    lappend report {*}[dict get $figures $run lines]
}
dict for {run limit} $limits {
    set ratio [expr {[dict get $figures $run cells_mw] / $full_mw}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend report [format "%s power: test=%s / test=%s standard-cell power is %.1f%%, limit %.0f%%" \
        $verdict $run $full [expr {100 * $ratio}] [expr {100 * $limit}]]
}
set estimates [lmap run [dict keys $figures] {expr {[dict get $figures $run estimate] ? $run : [continue]}}]
if {[llength $estimates] > 0} {
    lappend report "note: the figures of test=[join $estimates {, test=}] are estimates"
}

set file [open $output w]
puts $file [join $report \n]
close $file
puts [join $report \n]
exit [expr {$failures > 0}]
