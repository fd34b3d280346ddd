# idle, streaming and active power of each part, from the splits of the three power runs
lassign $argv folder output

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

set rows {
    {queue entry registers}        {^register:queue_entry$}
    {queue entry gates}            {^queue:entry_gate$}
    {queue write fan-out}          {^queue:write_fanout$}
    {fan-out into unwritten entries} {^queue:write_fanout_unwritten_entries$}
    {queue entry clocks}           {^clock_(gate|gated|tree:gated):queue_entries$}
    {output multiplexer}           {^output:mux_}
    {port buffers}                 {^(output:port_buffer|output:other_port_buffer|input:port_buffer|queue:write_port_buffer)$}
    {always-on clock tree}         {^clock_tree:always_on:}
    {lane pipeline}                {^(register:lane_stages|logic:lane_stages|logic:macros|logic:gate_enables|queue:entry_read_other|clock_(gate|gated|tree:gated):lane_(stages|other))$}
    {beat control and pointers}    {^(register:(pointers|result_slot|frame|stream_in|stream_out)|logic:(pointers|result_slot|frame|stream_in|stream_out)|clock_(gate|gated|tree:gated):(frame|stream_in|stream_out))$}
    {shared logic}                 {^logic:shared$}
    {register port and control}    {^(register:control|logic:control|logic:other_port|logic:scan_reset|clock_(gate|gated|tree:gated):control)$}
}

foreach run {idle partial workload} {
    set path [file join $folder $run.txt]
    if {![file exists $path]} {
        fail "power split: $path is missing"
    }
    set file [open $path]
    set total($run) ""
    while {[gets $file line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        set part [lindex $fields 0]
        set mw [lindex $fields end]
        if {![string is double -strict $mw]} {
            fail "power split: unparsed line in $path: $line"
        }
        if {$part eq "total"} {
            set total($run) $mw
            continue
        }
        set row ""
        foreach {name pattern} $rows {
            if {[regexp $pattern $part]} {
                set row $name
                break
            }
        }
        if {$row eq ""} {
            fail "power split: part $part of $path belongs to no row"
        }
        set key [list $row $run]
        if {![info exists sum($key)]} {
            set sum($key) 0.0
        }
        set sum($key) [expr {$sum($key) + $mw}]
    }
    close $file
    if {$total($run) eq ""} {
        fail "power split: $path has no total"
    }
}

set out [open $output w]
puts $out [format "%-34s %8s %8s %8s %8s %8s %8s" part I S A I+S partial full]
foreach name {I S A IS P F} {
    set all($name) 0.0
}
foreach {row pattern} $rows {
    foreach run {idle partial workload} {
        set key [list $row $run]
        set value($run) [expr {[info exists sum($key)] ? $sum($key) : 0.0}]
    }
    set i $value(idle)
    set p $value(partial)
    set f $value(workload)
    set a [expr {4.0 * ($f - $p) / 3.0}]
    set s [expr {$p - $i - $a / 4.0}]
    foreach {name figure} [list I $i S $s A $a IS [expr {$i + $s}] P $p F $f] {
        set all($name) [expr {$all($name) + $figure}]
    }
    puts $out [format "%-34s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $row $i $s $a [expr {$i + $s}] $p $f]
}
puts $out [format "%-34s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" total $all(I) $all(S) $all(A) $all(IS) $all(P) $all(F)]
foreach run {idle partial workload} name {I P F} {
    if {abs($all($name) - $total($run)) > 0.002} {
        fail "power split: the rows of $run add up to $all($name) mW, its split to $total($run) mW"
    }
}
puts $out [format "partial / full %.1f%%, I + S %.3f mW against A/4 %.3f mW" \
    [expr {100.0 * $all(P) / $all(F)}] $all(IS) [expr {$all(A) / 4.0}]]
close $out
set file [open $output]
puts -nonewline [read $file]
close $file
