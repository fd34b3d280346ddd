# Returns a dict from lane index to {model INST wave INST}, found by master name and by the
# lane index in the instance path.
proc lane_macros {block} {
    global model_master wave_master lane_pattern lanes
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $model_master} {
            set kind model
        } elseif {$master eq $wave_master} {
            set kind wave
        } else {
            continue
        }
        if {![regexp $lane_pattern [$inst getName] -> lane]} {
            error "macro [$inst getName] has no lane index"
        }
        if {[dict exists $macros $lane $kind]} {
            error "lane $lane has two $kind macros"
        }
        dict set macros $lane $kind $inst
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach kind {model wave} {
            if {![dict exists $macros $lane $kind]} {
                error "lane $lane has no $kind macro"
            }
        }
    }
    if {[dict size $macros] != $lanes} {
        error "found macros of [dict size $macros] lanes, expected $lanes"
    }
    return $macros
}

# Fails on a macro that is not fixed, lies outside the core or overlaps another.
proc check_macros {block} {
    set core [$block getCoreArea]
    set boxes {}
    dict for {lane pair} [lane_macros $block] {
        foreach inst [dict values $pair] {
            set name [$inst getName]
            set box [$inst getBBox]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                error "macro $name is [$inst getPlacementStatus]"
            }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                error "macro $name lies outside the core"
            }
            foreach {other x0 y0 x1 y1} $boxes {
                if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                    error "macro $name overlaps $other"
                }
            }
            lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

proc microns {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

proc dbu {block value} {
    return [expr {round($value * [$block getDefUnits])}]
}
