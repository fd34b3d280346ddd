lassign $argv fault source target
if {$target eq ""} {
    puts stderr "usage: tclsh break_table.tcl channel|die|unread|missing|title SOURCE TARGET"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

# each fault changes one line of the table Compact floorplan
set patterns {
    channel {\n   channel +([0-9.]+)\n}
    die {\n   die +([0-9.]+) x [0-9.]+\n}
    unread {\n   queue region rows +([0-9]+)\n}
    missing {\n(   model table keep-out y +[0-9.]+\n)}
    title {\n\.\. table:: (Compact floorplan)\n}
}
if {![dict exists $patterns $fault]} {
    puts stderr "unknown fault $fault"
    exit 2
}
set start [string first "\n.. table:: Compact floorplan\n" $text]
if {$start < 0 || ![regexp -start $start -indices [dict get $patterns $fault] $text -> place]} {
    puts stderr "$source holds no table Compact floorplan with the line that the fault $fault changes"
    exit 1
}
set value [string range $text {*}$place]
switch -- $fault {
    channel {set value [format %.2f [expr {$value + 2.0}]]}
    die {set value [format %.2f [expr {$value + 4.32}]]}
    unread {set value some}
    missing {set value ""}
    title {set value "Compact figures"}
}
set text [string replace $text {*}$place $value]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "broken: $fault in the table Compact floorplan"
