source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

# Buffers and inverters that the flow adds (tree, scan enable, repair and hold cells) are looked
# through, so a spare is listed by the pins and ports that it reaches, with a ! where they are
# reached inverted, and not by the nets between.
proc repeater {inst} {
    if {[string match spare_* [$inst getName]]} {
        return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc source_of {iterm} {
    set net [$iterm getNet]
    set mark ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $mark[$bterm getName]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} break
        set kind [repeater [$driver getInst]]
        if {$kind eq ""} {
            return $mark[pin_name $driver]
        }
        if {$kind eq "inverter"} {
            set mark [expr {$mark eq "" ? "!" : ""}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return open
}

proc loads_of {iterm} {
    global antenna_diode
    set found {}
    set nets [list [$iterm getNet] ""]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net mark]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found $mark[$bterm getName]
        }
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set inst [$other getInst]
            if {[[$inst getMaster] getName] eq $antenna_diode} continue
            set kind [repeater $inst]
            if {$kind eq ""} {
                lappend found $mark[pin_name $other]
                continue
            }
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            lappend nets [$output getNet] [expr {$kind eq "inverter" ? ($mark eq "" ? "!" : "") : $mark}]
        }
    }
    return [lsort $found]
}

set file [open $::env(OUTPUT) w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            lappend pins "$pin<[source_of $iterm]"
        } else {
            lappend pins "$pin>[join [loads_of $iterm] ,]"
        }
    }
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]"
}
close $file
