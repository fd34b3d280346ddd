source scripts/power.tcl

# standard-cell power of one run by part of the design
# Registers go by instance name. A cell of logic goes by the registers and ports that its outputs
# reach, so a cell that feeds only the queue's entries counts with the queue write.
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc register_part {name} {
    set name [string map {\\ {}} $name]
    foreach {part pattern} {
        queue_entry   {\.g_entry\[\d+\]\.data}
        result_slot   {\.result\[|\.result_active|\.head_}
        pointers      {write_pointer|take_pointer|output_pointer|result_write|result_read|entry_s1}
        lane_stages   {^g_lane\[}
        stream_in     {^u_stream_in\.}
        stream_out    {^u_stream_out\.}
        frame         {^u_frame\.}
    } {
        if {[regexp $pattern $name]} {
            return $part
        }
    }
    return control
}

proc gate_owner {name} {
    set name [string map {\\ {}} $name]
    foreach {owner pattern} {
        queue_entries {\.g_entry\[}
        lane_stages   {\.u_gate_(s\d|control)\.}
        lane_other    {^g_lane\[}
        stream_in     {^u_stream_in\.}
        stream_out    {^u_stream_out\.}
        frame         {^u_frame\.}
    } {
        if {[regexp $pattern $name]} {
            return $owner
        }
    }
    return control
}

proc is_register {master} {
    return [regexp {dfrbp|dllrq|RM_IHPSG13} $master]
}

proc is_gate {master} {
    return [regexp {slgcp|lgcp} $master]
}

# clock network
# Always-on buffers are labelled with the owners of the gates that they feed, and gated buffers
# with the owner of their gate.
set clock_cells [dict create]
proc clock_walk {net label} {
    global clock_cells
    set owners {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {antenna} $master]} {
            continue
        }
        if {[is_register $master]} {
            if {$label eq "always_on"} {
                lappend owners [expr {[string match RM_IHPSG13* $master] ? "macros" : "registers"}]
            }
            continue
        }
        if {[is_gate $master]} {
            set owner [gate_owner $name]
            dict set clock_cells $name [list gate $owner]
            set below $owner
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set below $label
        } else {
            fail "power split: the clock network reaches $name ($master)"
        }
        set reached {}
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                lappend reached {*}[clock_walk [$out getNet] $below]
            }
        }
        if {[is_gate $master]} {
            lappend owners [gate_owner $name]
        } else {
            set reached [lsort -unique $reached]
            dict set clock_cells $name [list buffer [expr {$label eq "always_on" ? "always_on:[join $reached +]" : "gated:$label"}]]
            lappend owners {*}$reached
        }
    }
    return [lsort -unique $owners]
}
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    clock_walk [[$block findBTerm $port] getNet] always_on
}

# logic cones
# For each cell of logic, the parts of the registers and the ports that its outputs reach.
set sinks_of [dict create]
proc cell_sinks {inst} {
    global sinks_of clock_cells
    set name [$inst getName]
    if {[dict exists $sinks_of $name]} {
        return [dict get $sinks_of $name]
    }
    dict set sinks_of $name {}
    set sinks {}
    foreach out [$inst getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            lappend sinks [expr {[string match rec_out_tdata* $port] ? "record_port" : "other_port"}]
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set next [$load getInst]
            set master [[$next getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {[is_register $master]} {
                set part [register_part [$next getName]]
                if {[string match RM_IHPSG13* $master]} {
                    set part macros
                } elseif {$part eq "queue_entry" && $pin eq "D"} {
                    set part queue_write
                } elseif {$pin in {SCD SCE RESET_B}} {
                    set part scan_reset
                }
                lappend sinks $part
            } elseif {[is_gate $master]} {
                lappend sinks gate_enables
            } elseif {[regexp {fill|decap|tap|antenna} $master]} {
                continue
            } else {
                lappend sinks {*}[cell_sinks $next]
            }
        }
    }
    set sinks [lsort -unique $sinks]
    dict set sinks_of $name $sinks
    return $sinks
}

proc drives_entry_data {inst} {
    foreach out [$inst getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
            continue
        }
        foreach load [[$out getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [register_part [[$load getInst] getName]] eq "queue_entry"} {
                return 1
            }
        }
    }
    return 0
}

proc reads_entry {inst} {
    foreach in [$inst getITerms] {
        if {[$in getIoType] ne "INPUT" || [$in getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$in getNet] getITerms] {
            if {[$driver getIoType] eq "OUTPUT" && [register_part [[$driver getInst] getName]] eq "queue_entry"} {
                return 1
            }
        }
    }
    return 0
}

proc drives_port {inst} {
    foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc driven_by_port {inst} {
    foreach in [$inst getITerms] {
        if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL" && [llength [[$in getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# the queue's write fans out to every entry's gate. The share of that fanout's switching that goes
# into the pins of entry gates is split between the entry written and the others.
set entries 11
proc entry_gate_share {inst} {
    global scene
    set share 0.0
    foreach out [$inst getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} {
            continue
        }
        set gate_cap 0.0
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT" && [drives_entry_data [$load getInst]]} {
                set lib_pin [get_lib_pins -quiet [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]]
                set gate_cap [expr {$gate_cap + 1e-12 * [get_property $lib_pin capacitance]}]
            }
        }
        set total [$sta_net capacitance $scene max]
        if {$total > 0} {
            set share [expr {max($share, $gate_cap / $total)}]
        }
    }
    return $share
}

# sum by part
set power [dict create]
set cells_file [expr {[info exists ::env(SPLIT_CELLS)] ? [open $::env(SPLIT_CELLS) w] : ""}]
proc add {part internal switching leakage {name ""}} {
    global power cells_file
    if {$cells_file ne "" && $name ne ""} {
        puts $cells_file [format "%s %s %.4g %.4g %.4g" $part $name $internal $switching $leakage]
    }
    if {![dict exists $power $part]} {
        dict set power $part {0.0 0.0 0.0 0}
    }
    lassign [dict get $power $part] i s l n
    dict set power $part [list [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}] [expr {$n + 1}]]
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match RM_IHPSG13* $master] || [regexp {fill|decap|tap|antenna} $master]} {
        continue
    }
    set sta_inst [get_cells $name]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    if {[dict exists $clock_cells $name]} {
        lassign [dict get $clock_cells $name] kind owner
        if {$kind eq "gate"} {
            add clock_gate:$owner $internal 0.0 $leakage $name
            add clock_gated:$owner 0.0 $switching 0.0 $name
        } else {
            add clock_tree:$owner $internal $switching $leakage $name
        }
        continue
    }
    if {[is_register $master]} {
        add register:[register_part $name] $internal $switching $leakage $name
        continue
    }
    set sinks [cell_sinks $inst]
    if {[drives_entry_data $inst]} {
        set part queue:entry_gate
    } elseif {$sinks eq "queue_write"} {
        set share [entry_gate_share $inst]
        set others [expr {$switching * $share * ($entries - 1) / $entries}]
        add queue:write_fanout_unwritten_entries 0.0 $others 0.0 $name
        set switching [expr {$switching - $others}]
        set part [expr {[driven_by_port $inst] ? "queue:write_port_buffer" : "queue:write_fanout"}]
    } elseif {$sinks eq "record_port"} {
        if {[drives_port $inst]} {
            set part output:port_buffer
        } elseif {[reads_entry $inst]} {
            set part output:mux_term
        } else {
            set part output:mux_tree_select
        }
    } elseif {[drives_port $inst]} {
        set part output:other_port_buffer
    } elseif {[driven_by_port $inst]} {
        set part input:port_buffer
    } elseif {[reads_entry $inst]} {
        set part queue:entry_read_other
    } elseif {[llength $sinks] == 1} {
        set part logic:[lindex $sinks 0]
    } else {
        set part logic:shared
    }
    add $part $internal $switching $leakage $name
}
if {$cells_file ne ""} {
    close $cells_file
}

set output [open $::env(SPLIT) w]
set total 0.0
foreach part [lsort [dict keys $power]] {
    lassign [dict get $power $part] i s l n
    set mw [expr {1000.0 * ($i + $s + $l)}]
    set total [expr {$total + $mw}]
    puts $output [format "%-44s %5d %9.4f %9.4f %9.4f %9.4f" $part $n [expr {1000.0 * $i}] [expr {1000.0 * $s}] [expr {1000.0 * $l}] $mw]
}
puts $output [format "%-44s %5s %9s %9s %9s %9.4f" total - - - - $total]
close $output
if {abs($total - $cells_mw) > 0.001 + 0.001 * $cells_mw} {
    fail [format "power split: the parts add up to %.4f mW, the run's standard cells draw %.4f mW" $total $cells_mw]
}
puts [format "power split test=%s: %d parts, %.3f mW" $run [dict size $power] $total]
