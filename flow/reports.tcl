proc timing_reports {reports {prefix ""}} {
    global corners
    set summary $reports/${prefix}timing.txt
    report_worst_slack -max -digits 3 > $summary
    report_tns -max -digits 3 >> $summary
    report_worst_slack -min -digits 3 >> $summary
    report_tns -min -digits 3 >> $summary
    foreach corner $corners {
        set file [open $summary a]
        puts $file "\n$corner corner, setup then hold"
        close $file
        report_checks -path_delay max -corner $corner -format slack_only -digits 3 >> $summary
        report_checks -path_delay min -corner $corner -format slack_only -digits 3 >> $summary
        report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${prefix}setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${prefix}hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}electrical.txt
    report_design_area > $reports/${prefix}area.txt
}

# Late arrival of the rising clock edge at a pin, in ns, or an empty string.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# Flops that take an SRAM's read data, through at most four gates.
proc capture_flops {macro} {
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set flops [dict create]
    for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set flops $inst 1
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [dict keys $flops]
}

# Clock latency at the flops of each clock, and at each SRAM beside the flops that capture its
# read data, at every corner.
proc clock_reports {reports} {
    global corners
    set file [open $reports/clock.txt w]
    foreach corner $corners {
        foreach clock [lmap clock [all_clocks] {get_name $clock}] {
            set latencies {}
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                set late [clock_arrival $pin $clock $corner]
                if {$late ne ""} {
                    lappend latencies $late
                }
            }
            set latencies [lsort -real $latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            puts $file [format "%s %s flops %d latency min %.3f mean %.3f max %.3f spread %.3f" \
                $corner $clock [llength $latencies] [lindex $latencies 0] $mean \
                [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
        }
        foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
            set name [get_full_name $macro]
            set macro_late [clock_arrival [get_pins $name/A_CLK] core_clk $corner]
            set capture {}
            foreach flop [capture_flops [[ord::get_db_block] findInst $name]] {
                lappend capture [clock_arrival [get_pins [$flop getName]/CLK] core_clk $corner]
            }
            set earliest [tcl::mathfunc::min {*}$capture]
            puts $file [format "%s %s clock %.3f capture flops %d earliest %.3f lead %.3f" $corner \
                $name $macro_late [llength $capture] $earliest [expr {$earliest - $macro_late}]]
        }
    }
    close $file
    foreach corner $corners {
        report_clock_skew -corner $corner -digits 3 >> $reports/clock.txt
    }
}
