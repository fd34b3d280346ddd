lassign $argv source target fault

set file [open $source]
set text [read $file]
close $file

switch $fault {
    flip {
        # lane 1's model table mirrored, so its bits run north to south
        set pattern {(- g_lane\\\[1\\\]\.u_lane\.u_sram_model\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )W ;}
        set count [regsub $pattern $text {\1FW ;} text]
    }
    swap {
        # the first two south pins exchanged
        set first {(- rec_in_tdata\[0\] \+ NET [^;]*\+ (?:PLACED|FIXED) \( )(\d+ \d+)( \))}
        set second {(- rec_in_tdata\[1\] \+ NET [^;]*\+ (?:PLACED|FIXED) \( )(\d+ \d+)( \))}
        regexp $first $text -> - first_place
        regexp $second $text -> - second_place
        set count [regsub $first $text "\\1$second_place\\3" text]
        incr count [regsub $second $text "\\1$first_place\\3" text]
        set count [expr {$count == 2}]
    }
    resize {
        # the first spare inverter swapped for the next size
        set count [regsub {(- spare_[0-9]+_inv_1_[0-9]+ )sg13g2_inv_1 } $text {\1sg13g2_inv_2 } text]
    }
    untie {
        # input A of the first spare inverter taken off its tie
        set count [regsub {\( spare_[0-9]+_inv_1_[0-9]+ A \)} $text {} text]
    }
    drop {
        # the first spare nand2 taken out, and its two inputs off their tie
        if {![regexp {\n\s*- (spare_[0-9]+_nand2_1_[0-9]+) [^;]*;} $text line name]} {
            error "$source holds no spare nand2"
        }
        set text [string map [list $line ""] $text]
        set pins [regsub -all "\\( $name \\S+ \\)" $text {} text]
        regexp {\nCOMPONENTS ([0-9]+) ;} $text -> components
        set count [regsub {\nCOMPONENTS [0-9]+ ;} $text "\nCOMPONENTS [expr {$components - 1}] ;" text]
        set count [expr {$count == 1 && $pins == 2}]
    }
    stray {
        # lane 0's last south pin moved one pitch west of lane 1's first, into slice 1 of the
        # compact, where the order along the edge still holds
        set pin {(- %s \+ NET [^;]*\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))}
        set count 0
        if {[regexp [format $pin {rec_out_tdata\[47\]}] $text -> - last y]
                && [regexp [format $pin {rec_out_tdata\[46\]}] $text -> - before]
                && [regexp [format $pin {rec_in_tdata\[48\]}] $text -> - next]} {
            set x [expr {$next - ($last - $before)}]
            set count [regsub [format $pin {rec_out_tdata\[47\]}] $text "\\1$x \\3\\4" text]
        }
    }
    sparse {
        # every record queue cell taken out of a floorplan DEF, and its pins off their nets, so
        # that the cells fill less of the core
        set first [string first "\nCOMPONENTS " $text]
        set last [string first "\nEND COMPONENTS" $text]
        set components [string range $text $first $last]
        set queue {g_lane\\\[[0-9]+\\\]\.u_lane\.g_entry\S*}
        set removed [regsub -all "\n\\s*- $queue \[^;\]*;" $components {} components]
        regexp {^\nCOMPONENTS ([0-9]+) ;} $components -> total
        set count [regsub {^\nCOMPONENTS [0-9]+ ;} $components "\nCOMPONENTS [expr {$total - $removed}] ;" components]
        set text [string replace $text $first $last $components]
        set pins [regsub -all "\\( $queue \\S+ \\)" $text {} text]
        set count [expr {$count == 1 && $removed > 0 && $pins > 0}]
    }
    default {
        error "unknown fault $fault"
    }
}
if {$count != 1} {
    error "$source does not hold what the fault $fault changes"
}

set file [open $target w]
puts -nonewline $file $text
close $file
