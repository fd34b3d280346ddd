# Times a routed layout in one mode at one corner and classes its failing setup and hold endpoints.
# A class is the pair of units that a path starts and ends in (a port, a macro or the module path
# of a register), with the kind of check at its end. For each class: endpoint count, worst and
# total slack, and the cell and wire shares of its worst path. The joined ready paths, from each
# tvalid pin to the other stream's tready pin, are reported on lines of their own.
#
# Environment: INPUT_DEF, SPEF, CORNER (slow or fast), SDC (the mode's constraints), OUTPUT.
# LIBRARIES=platform reads the standard cells and the 256x64 SRAM from the flow platform's copies of
# the kit's Liberty (revision 0.1.3 of the cells), which the sign-off's timing reads; the default is
# the kit's own files (revision 0.1.4), which the flow reads.
# The core period comes from the constraints, so CORE_PERIOD_NS sets it as it does for them.
source flow/settings.tcl

foreach name {INPUT_DEF SPEF CORNER SDC OUTPUT} {
    if {![info exists ::env($name)]} {
        error "timing_classes: $name is not set"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set libs [dict get $corner_libs $::env(CORNER)]
if {[info exists ::env(LIBRARIES)] && $::env(LIBRARIES) eq "platform"} {
    set libs [lmap lib $libs {
        set copy $platform/lib/[file tail $lib]
        expr {[file exists $copy] ? $copy : $lib}
    }]
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(INPUT_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\n]*} $messages warning]} {
    error "$::env(SDC) does not read cleanly: $warning"
}

# unit of a pin: a port, a macro, or the module path of its instance
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "port:[regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
    }
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    set master [get_property [get_cells $inst] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
        return "sram:[regsub -all {\\} $inst {}]"
    }
    # the module path: the instance name up to its last dot, without bit indices
    set name [regsub -all {\\} $inst {}]
    set dot [string last . $name]
    set module [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "top"}]
    return [regsub -all {\[[0-9]+\]} $module {[*]}]
}

# kind of check at a path's end
proc end_kind {path_end} {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        return output
    }
    set pin_name [get_full_name $pin]
    set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set master [get_property [get_cells $inst] ref_name]
    if {[string match *lgcp* $master]} {
        return gate_enable
    }
    if {[string match RM_IHPSG13_* $master]} {
        return sram_setup
    }
    return register
}

# cell and wire delay along a path: an arc between pins of one instance is a cell, any other a wire
proc path_shares {path_end} {
    set cell 0.0
    set wire 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delta [expr {$arrival - $previous_arrival}]
            set a [get_full_name $previous]
            set b [get_full_name $pin]
            set same [expr {[string first / $a] > 0 && [string first / $b] > 0 &&
                [string range $a 0 [string last / $a]] eq [string range $b 0 [string last / $b]]}]
            if {$same} {
                set cell [expr {$cell + $delta}]
            } else {
                set wire [expr {$wire + $delta}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [list $cell $wire]
}

set out [open $::env(OUTPUT) w]
set period [get_property [get_clocks core_clk] period]
puts $out [format "layout %s corner %s constraints %s core period %.3f ns" \
    $::env(INPUT_DEF) $::env(CORNER) $::env(SDC) $period]

# A list of paths lives only until the next search, so each is read out before the next one.
foreach {check side} {setup max hold min} {
    set all [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $all] == 0} {
        error "timing_classes: no $check path"
    }
    set worst_path [lindex [lsort -real -index 1 [lmap path $all {list $path [get_property $path slack]}]] 0 0]
    set worst [get_property $worst_path slack]
    set worst_line [format "%s worst path %s -> %s" $check [get_full_name [get_property $worst_path startpoint]] \
        [get_full_name [get_property $worst_path endpoint]]]

    # Paths come sorted by slack, so the first path of a class is its worst.
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0.0 -sort_by_slack]
    set classes [dict create]
    set total 0.0
    set count_all 0
    foreach path $paths {
        set slack [get_property $path slack]
        set from [unit_of [get_property $path startpoint]]
        set to [unit_of [get_property $path endpoint]]
        set key [list $from $to [end_kind $path]]
        set total [expr {$total + $slack}]
        incr count_all
        if {![dict exists $classes $key]} {
            lassign [path_shares $path] cell wire
            set arrival [expr {$cell + $wire}]
            set text [format "worst path %s -> %s, cells %.0f%% wires %.0f%%" \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [expr {$arrival > 0 ? 100.0 * $cell / $arrival : 0}] \
                [expr {$arrival > 0 ? 100.0 * $wire / $arrival : 0}]]
            dict set classes $key [list 0 $slack 0.0 $text]
        }
        lassign [dict get $classes $key] count class_worst class_total text
        incr count
        set class_total [expr {$class_total + $slack}]
        dict set classes $key [list $count $class_worst $class_total $text]
    }
    puts $out $worst_line
    puts $out [format "%s worst %.3f ns failing endpoints %d total %.3f ns classes %d" \
        $check $worst $count_all $total [dict size $classes]]
    set rows [lsort -real -index 2 [lmap key [dict keys $classes] {
        lassign [dict get $classes $key] count class_worst class_total text
        list $key $count $class_worst $class_total $text
    }]]
    foreach row $rows {
        lassign $row key count class_worst class_total text
        lassign $key from to kind
        puts $out [format "  %s class from %s to %s (%s): %d endpoints, worst %.3f, total %.3f, %s" \
            $check $from $to $kind $count $class_worst $class_total $text]
    }
}

# worst slack of each kind of path, failing or not
set registers_in [all_registers -data_pins]
set registers_out [all_registers -clock_pins]
foreach {kind from to} [list \
        "register to register" $registers_out $registers_in \
        "input to register" [all_inputs] $registers_in \
        "register to output" $registers_out [all_outputs] \
        "input to output" [all_inputs] [all_outputs]] {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $out "kind $check $kind: no timed path"
            continue
        }
        set path [lindex [lsort -real -index 1 [lmap p $paths {list $p [get_property $p slack]}]] 0 0]
        puts $out [format "kind %s %s: worst %.3f ns, %s -> %s" $check $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# joined ready paths, port to port
foreach {from to} {rec_in_tvalid tgt_tready tgt_tvalid rec_in_tready} {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay $side]
        if {[llength $paths] == 0} {
            puts $out "joined $check $from -> $to: no timed path in these constraints"
            continue
        }
        set path [lindex $paths 0]
        lassign [path_shares $path] cell wire
        puts $out [format "joined %s %s -> %s slack %.3f ns, data %.3f ns (cells %.3f, wires %.3f)" \
            $check $from $to [get_property $path slack] [expr {$cell + $wire}] $cell $wire]
    }
}
close $out
puts "timing_classes: wrote $::env(OUTPUT)"
