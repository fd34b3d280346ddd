source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set failures 0

proc result {rule ok text} {
    global failures
    if {$ok} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr failures
    }
}

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc outputs {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc inputs {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc repeater {inst} {
    return [expr {[llength [inputs $inst]] == 1 && [llength [outputs $inst]] == 1
        && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the net above a string of buffers and inverters
proc source_net {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL" || ![repeater [$source getInst]]} {
            return $net
        }
        set net [[lindex [inputs [$source getInst]] 0] getNet]
    }
    return NULL
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [box $core]
set die_box [box $die]

# settings
result settings [expr {[lsearch -exact {Metal5 TopMetal1} $max_routing_layer] >= 0 && $strap_layer eq $top_layer
    && $top_layer eq "TopMetal1"}] "routing layers end at $max_routing_layer and supply layers at $top_layer"
result settings [expr {[llength [lsearch -all -inline -not -regexp $pin_layers {^Metal[2-5]$}]] == 0}] \
    "pin layers $pin_layers"
result settings [expr {$core_chains == 7 && $reg_chain == 7 && $tree_fanout <= 8}] \
    "$core_chains core chains, register chain $reg_chain, fanout $tree_fanout"

# compact floorplan table
# Where compact_table is set, the figures of the table "Compact floorplan" in that file replace
# the outline, channel and utilization rules above and hold the pins and queue regions too.
set compact [expr {[info exists compact_table] && $compact_table ne ""}]
set figures [dict create]

proc near {value expected tolerance} {
    return [expr {abs($value - $expected) <= $tolerance + 1e-9}]
}

proc figure {name {index 0}} {
    global figures
    return [lindex [dict get $figures $name] $index]
}

# fails the rule when one of the named figures was not read
proc known {rule args} {
    global figures
    set missing [lmap name $args {expr {[dict exists $figures $name] ? [continue] : $name}}]
    if {[llength $missing] > 0} {
        result $rule 0 "no figure [join [lmap name $missing {string cat '$name'}] {, }] read from the compact table"
        return 0
    }
    return 1
}

if {$compact} {
    set number {[0-9]+(?:\.[0-9]+)?}
    set patterns [dict create \
        length "^($number)\$" \
        count {^([0-9]+)$} \
        size "^($number) x ($number)\$" \
        slices "^(\[0-9\]+) x ($number)\$" \
        window "^($number) to ($number)\$"]
    set kinds {
        die size
        core size
        slices slices
        channel length
        {utilization window (%)} window
        {model table keep-out y} length
        {south pitch} length
        {west pitch} length
        {north pitch} length
        {queue region width} length
        {queue region rows} count
        {queue flops a row} count
        {queue places filled (%)} length
        {queue fill (%)} length
    }
    set lines {}
    if {[catch {open $compact_table} file]} {
        set problem "cannot open $compact_table"
    } else {
        set lines [split [read $file] \n]
        close $file
        set problem "no table Compact floorplan in $compact_table"
    }
    set title [lsearch -regexp $lines {^\.\. table:: Compact floorplan\s*$}]
    set header [expr {$title < 0 ? -1 : [lsearch -start $title -regexp $lines {^\s*figure\s+value\s*$}]}]
    set unread {}
    if {$header > $title && $header <= $title + 3 && [regexp {^\s*=[= ]*$} [lindex $lines $header+1]]} {
        set problem ""
        foreach line [lrange $lines $header+2 end] {
            if {[regexp {^\s*=[= ]*$} $line]} break
            if {![regexp {^\s*(\S+(?: \S+)*)\s\s+(\S+(?: \S+)*)\s*$} $line -> name value]
                    || ![dict exists $kinds $name] || [dict exists $figures $name]} {
                lappend unread [string trim $line]
                continue
            }
            set values [lrange [regexp -inline [dict get $patterns [dict get $kinds $name]] $value] 1 end]
            if {[llength $values] == 0} {
                lappend unread [string trim $line]
                continue
            }
            dict set figures $name $values
        }
    }
    set missing [lmap name [dict keys $kinds] {expr {[dict exists $figures $name] ? [continue] : $name}}]
    if {$problem ne ""} {
        result figures 0 $problem
    } else {
        set notes [concat [lrange $unread 0 1] [lmap name $missing {string cat "missing '$name'"}]]
        result figures [expr {[llength $missing] == 0 && [llength $unread] == 0}] [string trimright [format \
            "%d of %d figures read from the table Compact floorplan in %s, %d rows unread %s" \
            [dict size $figures] [dict size $kinds] $compact_table [llength $unread] $notes]]
    }

    # settings against the table
    if {[known settings {utilization window (%)}]} {
        set percent [expr {100 * $utilization}]
        result settings [expr {$percent >= [figure {utilization window (%)} 0] && $percent <= [figure {utilization window (%)} 1]}] \
            [format "utilization %.0f%%, table window %s%% to %s%%" $percent {*}[dict get $figures {utilization window (%)}]]
    }
    if {[known settings core die]} {
        lassign $core_size core_x core_y
        lassign $die_margin margin_x margin_y
        set die_x [expr {$core_x + 2 * $margin_x}]
        set die_y [expr {$core_y + 2 * $margin_y}]
        result settings [expr {[near $core_x [figure core 0] 0.005] && [near $core_y [figure core 1] 0.005]
            && [near $die_x [figure die 0] 0.005] && [near $die_y [figure die 1] 0.005]}] \
            [format "core_size %.2f x %.2f um and die_margin give a die of %.2f x %.2f um, table core %s x %s um and die %s x %s um" \
            $core_x $core_y $die_x $die_y {*}[dict get $figures core] {*}[dict get $figures die]]
    }
    if {[known settings slices]} {
        set slice_width [expr {[lindex $core_size 0] / $lanes}]
        result settings [expr {$lanes == [figure slices 0] && [near $slice_width [figure slices 1] 0.005]}] \
            [format "%d lanes of %.2f um, table %s x %s um" $lanes $slice_width {*}[dict get $figures slices]]
    }
    if {[known settings channel]} {
        result settings [near $channel_width [figure channel] 0.005] \
            [format "channel_width %.2f um, table %s um" $channel_width [figure channel]]
    }
    if {[known settings {south pitch} {west pitch} {north pitch}]} {
        set agree 1
        foreach edge {south west north} {
            if {![dict exists $pin_pitch $edge] || ![near [dict get $pin_pitch $edge] [figure "$edge pitch"] 0.005]} {
                set agree 0
            }
        }
        result settings $agree "pin_pitch $pin_pitch, table south [figure {south pitch}] west [figure {west pitch}] north [figure {north pitch}]"
    }
    if {[known settings {queue places filled (%)}]} {
        result settings [near [expr {100 * $queue_fill}] [figure {queue places filled (%)}] 0.005] \
            [format "queue_fill %.0f%% of the places, table %s%%" [expr {100 * $queue_fill}] [figure {queue places filled (%)}]]
    }
    if {$spare_cells && [known settings {queue fill (%)}]} {
        result settings [near [expr {100 * $spare_queue_fill}] [figure {queue fill (%)}] 0.005] \
            [format "spare_queue_fill %.0f%% of the area, table %s%%" [expr {100 * $spare_queue_fill}] [figure {queue fill (%)}]]
    }
}

# outline
set width [um [$core dx]]
set height [um [$core dy]]
result outline [expr {abs($width / $height - $aspect_ratio) < 0.05}] \
    [format "core %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
if {$compact && [known outline die core slices]} {
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    result outline [expr {[near $die_width [figure die 0] 0.005] && [near $die_height [figure die 1] 0.005]}] \
        [format "die %.2f x %.2f um, table %s x %s um" $die_width $die_height {*}[dict get $figures die]]
    result outline [expr {[near $width [figure core 0] 0.005] && [near $height [figure core 1] 0.005]}] \
        [format "core %.2f x %.2f um, table %s x %s um" $width $height {*}[dict get $figures core]]
    result outline [expr {$lanes == [figure slices 0] && [near [expr {$width / $lanes}] [figure slices 1] 0.005]}] \
        [format "%d slices of %.2f um, table %s x %s um" $lanes [expr {$width / $lanes}] {*}[dict get $figures slices]]
}

# utilization at the floorplan
set file [open $::env(FLOORPLAN_DEF)]
set text [read $file]
close $file
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
set area 0.0
set count 0
foreach {- name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        result utilization 0 "unknown master $master"
        continue
    }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr count
}
set used [expr {100 * $area / ($width * $height)}]
if {!$compact} {
    set target [expr {100 * $utilization}]
    result utilization [expr {$count > 0 && $used >= $target - 3 && $used <= $target + 1}] \
        [format "%.1f%% of the core at the floorplan, target %.0f%%" $used $target]
} elseif {[known utilization {utilization window (%)}]} {
    lassign [dict get $figures {utilization window (%)}] low high
    result utilization [expr {$count > 0 && $used >= $low && $used <= $high}] \
        [format "%.1f%% of the core at the floorplan, table window %s%% to %s%%" $used $low $high]
}

# macros
set slice [expr {[$core dx] / $lanes}]
set macros [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
        continue
    }
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        result macros 0 "[$inst getName] has no lane index"
        continue
    }
    set kind [expr {$master eq $model_master ? "model" : $master eq $wave_master ? "wave" : "other"}]
    dict set macros $lane $kind $inst
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach kind {model wave} {
        if {![dict exists $macros $lane $kind]} {
            result macros 0 "lane $lane has no $kind macro"
            dict set macros $lane $kind NULL
        }
    }
}

proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [list \
        east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}] \
        north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set keepouts {}
lassign $macro_halo halo_x halo_y
dict for {lane pair} $macros {
    set model [dict get $pair model]
    set wave [dict get $pair wave]
    if {$model eq "NULL" || $wave eq "NULL"} continue
    set slice_x0 [expr {[$core xMin] + $lane * $slice}]
    set slice_x1 [expr {$slice_x0 + $slice}]
    foreach {kind inst orient side} [list model $model $model_orient east wave $wave $wave_orient west] {
        set b [$inst getBBox]
        set name [$inst getName]
        result macros [expr {[$b xMin] >= $slice_x0 && [$b xMax] <= $slice_x1 && [$b yMax] == [$core yMax]}] \
            "$name in slice $lane against the north edge"
        result macros [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], wants $orient"
        result macros [expr {[pin_side $inst] eq $side}] "$name has its pins on the [pin_side $inst] edge"
        lappend keepouts [list [expr {[$b xMin] - round($halo_x * $units)}] [expr {[$b yMin] - round($halo_y * $units)}] \
            [expr {[$b xMax] + round($halo_x * $units)}] [expr {[$b yMax] + round($halo_y * $units)}]]
    }
    set channel [um [expr {[[$wave getBBox] xMin] - [[$model getBBox] xMax]}]]
    if {!$compact} {
        result macros [expr {abs($channel - $channel_width) <= 0.1 * $channel_width}] \
            [format "lane %d channel %.2f um" $lane $channel]
    } elseif {[known macros channel]} {
        result macros [near $channel [figure channel] 0.01] \
            [format "lane %d channel %.2f um, table %s um" $lane $channel [figure channel]]
    }
    dict set macros $lane channel [list [[$model getBBox] xMax] [[$wave getBBox] xMin]]
}

# keep-outs
set intruders {}
foreach inst $cells {
    set b [box [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $b $keepout]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
    incr blocked
}
result keepouts [expr {$blocked >= $lanes + 1}] "$blocked placement blockages behind the macros"
set keepout_y ""
if {$compact && [known keepouts {model table keep-out y}]} {
    set keepout_y [expr {round([figure {model table keep-out y}] * $units)}]
    set ys [dict create]
    dict for {lane pair} $macros {
        set model [dict get $pair model]
        if {$model ne "NULL"} {
            dict set ys $lane [um [expr {[[$model getBBox] yMin] - round($halo_y * $units)}]]
        }
    }
    set off [dict filter $ys script {lane y} {expr {![near $y [figure {model table keep-out y}] 0.005]}}]
    result keepouts [expr {[dict size $ys] == $lanes && [dict size $off] == 0}] [string trimright [format \
        "model table keep-out at y = %s um in %d lanes, table %s um %s" [join [lsort -unique [lmap y [dict values $ys] {format %.2f $y}]] ", "] \
        [dict size $ys] [figure {model table keep-out y}] [dict map {lane y} $off {format "lane %d at %.2f um" $lane $y}]]]
}

# record queues
set queues [dict create]
foreach inst $cells {
    if {[regexp $queue_pattern [$inst getName] -> lane]} {
        dict lappend queues $lane $inst
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set model [dict get $macros $lane model]
    if {![dict exists $queues $lane] || $model eq "NULL"} {
        result queue 0 "lane $lane has no record queue or no model table"
        continue
    }
    set slice_x0 [expr {[$core xMin] + $lane * $slice}]
    set slice_x1 [expr {$slice_x0 + $slice}]
    set band_top [expr {[[$model getBBox] yMin] - round($halo_y * $units)}]
    if {$compact} {
        if {$keepout_y eq ""} {
            result queue 0 "lane $lane has no keep-out figure to hold its record queue below"
            continue
        }
        set band_top $keepout_y
    }
    set members [dict get $queues $lane]
    set outside {}
    set sum_x 0.0
    foreach inst $members {
        set b [$inst getBBox]
        set sum_x [expr {$sum_x + ([$b xMin] + [$b xMax]) / 2.0}]
        if {[$b xMin] < $slice_x0 || [$b xMax] > $slice_x1 || [$b yMax] > $band_top} {
            lappend outside [$inst getName]
        }
    }
    result queue [expr {[llength $outside] == 0}] [string trimright [format \
        "lane %d, %d cells at mean x %.2f um, %d outside x %.2f to %.2f um below y %.2f um %s" \
        $lane [llength $members] [um [expr {$sum_x / [llength $members]}]] [llength $outside] \
        [um $slice_x0] [um $slice_x1] [um $band_top] [lrange $outside 0 2]]]
}

# queue regions
# Each region is held to the table's width, flops a row and most rows. Its flops a row are the
# whole number of its widest member that fit across it, and its places are those a row times its
# rows. The area fill counts every cell over the region, as the spare pool's fill rule does.
if {$compact && [known queue {queue region width} {queue region rows} {queue flops a row} \
        {queue places filled (%)} {queue fill (%)}]} {
    set lane_regions [dict create]
    set top [$core yMin]
    foreach region [$block getRegions] {
        if {[regexp {^queue_([0-9]+)_[0-9]+$} [$region getName] -> lane]} {
            dict lappend lane_regions $lane $region
            foreach boundary [$region getBoundaries] {
                set top [expr {max($top, [$boundary yMax])}]
            }
        }
    }
    set low_cells [lmap inst $cells {expr {[[$inst getBBox] yMin] < $top ? [box [$inst getBBox]] : [continue]}}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set slice_x0 [expr {[$core xMin] + $lane * $slice}]
        set slice_x1 [expr {$slice_x0 + $slice}]
        set regions [expr {[dict exists $lane_regions $lane] ? [dict get $lane_regions $lane] : {}}]
        set problems {}
        if {[llength $regions] != 6} {
            lappend problems "[llength $regions] regions"
        }
        set widths {}
        set heights {}
        set places {}
        set fills {}
        set shares {}
        set xs {}
        foreach region $regions {
            set name [$region getName]
            set boundaries [$region getBoundaries]
            if {[llength $boundaries] != 1} {
                lappend problems "$name has [llength $boundaries] boxes"
                continue
            }
            lassign [box [lindex $boundaries 0]] x0 y0 x1 y1
            lappend xs $x0 $x1
            set region_width [um [expr {$x1 - $x0}]]
            set rows [expr {[um [expr {$y1 - $y0}]] / $row_height}]
            lappend widths [format %.2f $region_width]
            lappend heights [format %.0f $rows]
            set widest 0
            set members 0
            foreach group [$region getGroups] {
                foreach inst [$group getInsts] {
                    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
                    incr members
                }
            }
            set per_row [expr {$widest > 0 ? ($x1 - $x0) / $widest : 0}]
            lappend places $per_row
            set taken [expr {$per_row > 0 ? 100.0 * $members / ($per_row * round($rows)) : Inf}]
            lappend shares $taken
            set area 0.0
            foreach b $low_cells {
                lassign $b cx0 cy0 cx1 cy1
                set dx [expr {min($cx1, $x1) - max($cx0, $x0)}]
                set dy [expr {min($cy1, $y1) - max($cy0, $y0)}]
                if {$dx > 0 && $dy > 0} {
                    set area [expr {$area + double($dx) * $dy}]
                }
            }
            set fill [expr {100 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
            lappend fills $fill
            if {![near $region_width [figure {queue region width}] 0.005]} {
                lappend problems [format "%s %.2f um wide" $name $region_width]
            }
            if {![near $rows [expr {round($rows)}] 1e-6] || $rows > [figure {queue region rows}] + 1e-6
                    || $y0 != [$core yMin]} {
                lappend problems [format "%s %.2f rows from y = %.2f um" $name $rows [um $y0]]
            }
            if {$per_row != [figure {queue flops a row}]} {
                lappend problems "$name $per_row flops a row"
            }
            if {$taken > [figure {queue places filled (%)}] + 1e-9} {
                lappend problems [format "%s %d cells on %.1f%% of its places" $name $members $taken]
            }
            if {$fill > [figure {queue fill (%)}] + 1e-9} {
                lappend problems [format "%s filled %.1f%%" $name $fill]
            }
            if {$keepout_y eq ""} {
                lappend problems "$name without a keep-out figure"
            } elseif {$x0 < $slice_x0 || $x1 > $slice_x1 || $y1 > $keepout_y} {
                lappend problems [format "%s at %.2f %.2f %.2f %.2f um outside the south band of slice %d" \
                    $name [um $x0] [um $y0] [um $x1] [um $y1] $lane]
            }
        }
        if {[llength $fills] == 0} {
            result queue 0 [string trimright "lane $lane has no queue region [lrange $problems 0 1]"]
            continue
        }
        result queue [expr {[llength $problems] == 0}] [string trimright [format \
            "lane %d, %d regions of %s um, %s rows and %s flops a row from x %.2f to %.2f um, %.1f%% to %.1f%% of the places and %.1f%% to %.1f%% of the area filled, table %s um, at most %s rows, %s a row, %s%% and %s%% %s" \
            $lane [llength $regions] [join [lsort -unique $widths] /] [join [lsort -unique $heights] /] \
            [join [lsort -unique $places] /] [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
            [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares] \
            [tcl::mathfunc::min {*}$fills] [tcl::mathfunc::max {*}$fills] [figure {queue region width}] \
            [figure {queue region rows}] [figure {queue flops a row}] [figure {queue places filled (%)}] \
            [figure {queue fill (%)}] [lrange $problems 0 2]]]
    }
}

# pins
set listed [dict create]
set order {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer group port
    dict set listed $port [list $edge $layer $group]
    lappend order $port
}
close $file
set last [dict create]
set misplaced {}
if {$compact && [known pins {south pitch} {west pitch} {north pitch} {model table keep-out y}]} {
    set pitches [dict create south [figure {south pitch}] west [figure {west pitch}] north [figure {north pitch}]]
} else {
    set pitches {}
}
set previous [dict create]
foreach port $order {
    lassign [dict get $listed $port] edge layer group
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        lappend misplaced "$port missing"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend misplaced "$port has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box $shape] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    switch $edge {
        south {set on_edge [expr {$y0 == [$die yMin]}]; set along $x}
        north {set on_edge [expr {$y1 == [$die yMax]}]; set along $x}
        west {set on_edge [expr {$x0 == [$die xMin]}]; set along $y}
        default {set on_edge 0; set along 0}
    }
    if {!$on_edge || [[$shape getTechLayer] getName] ne $layer} {
        lappend misplaced "$port off the $edge edge or not on $layer"
    }
    if {[dict exists $last $edge] && $along <= [dict get $last $edge]} {
        lappend misplaced "$port out of order on the $edge edge"
    }
    dict set last $edge $along
    if {[regexp {^lane([0-9]+)$} $group -> lane] && [dict exists $macros $lane channel]} {
        lassign [dict get $macros $lane channel] channel_x0 channel_x1
        if {$x < $channel_x0 || $x > $channel_x1} {
            lappend misplaced "$port not above the channel of lane $lane"
        }
    }
    if {$group eq "centre" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 10 * $units} {
        lappend misplaced "$port not at the centre of the north edge"
    }

    # compact: pitch within a group, south groups in their slices, west row below the keep-out
    if {[dict size $pitches] == 0} continue
    if {[dict exists $previous "$edge $group"] && [dict exists $pitches $edge]} {
        set step [um [expr {$along - [dict get $previous "$edge $group"]}]]
        if {![near $step [dict get $pitches $edge] 0.005]} {
            lappend misplaced [format "%s %.2f um from its neighbour, pitch %s um" $port $step [dict get $pitches $edge]]
        }
    }
    dict set previous "$edge $group" $along
    if {$edge eq "south" && [regexp {^queue([0-9]+)$} $group -> lane]} {
        set slice_x0 [expr {[$core xMin] + $lane * $slice}]
        if {$x0 < $slice_x0 || $x1 > $slice_x0 + $slice} {
            lappend misplaced [format "%s at x = %.2f um outside slice %d" $port [um $x] $lane]
        }
    }
    if {$edge eq "west" && $y1 > $keepout_y} {
        lappend misplaced [format "%s at y = %.2f um above the model table keep-out" $port [um $y]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $listed [$bterm getName]]} {
        lappend misplaced "[$bterm getName] not in $pin_file"
    }
}
result pins [expr {[llength $misplaced] == 0}] \
    "[llength $order] pins against $pin_file [lrange $misplaced 0 4]"

# layers
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > $top_level} {
                lappend high "supply wire of [$net getName]"
            }
        }
    }
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "tracks on [[$grid getTechLayer] getName]"
    }
}
result layers [expr {[llength $high] == 0}] "nothing above $top_layer [lrange [lsort -unique $high] 0 4]"

# macro supplies
# Every stripe of every supply pin of every macro must carry a via from Metal4 of its own net.
set vias [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        result supplies 0 "no net $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            set b [box $shape]
            set bucket [expr {[lindex $b 1] / (20 * $units)}]
            dict lappend vias "$name $bucket" $b
        }
    }
}
set pins 0
set connected_pins 0
set stripes 0
set connected_stripes 0
dict for {lane pair} $macros {
    foreach kind {model wave} {
        set inst [dict get $pair $kind]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            incr pins
            set pin_ok 1
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne "Metal4"} continue
                set b [box $rect]
                incr stripes
                set found 0
                for {set bucket [expr {[lindex $b 1] / (20 * $units) - 1}]} \
                        {$bucket <= [lindex $b 3] / (20 * $units) + 1 && !$found} {incr bucket} {
                    if {![dict exists $vias "$name $bucket"]} continue
                    foreach via [dict get $vias "$name $bucket"] {
                        if {[overlaps $b $via]} {
                            set found 1
                            break
                        }
                    }
                }
                if {$found} {
                    incr connected_stripes
                } else {
                    set pin_ok 0
                }
            }
            incr connected_pins $pin_ok
        }
    }
}
result supplies [expr {$pins == 3 * 2 * $lanes && $connected_pins == $pins}] \
    "$connected_pins of $pins macro supply pins on the grid"
result supplies [expr {$stripes > 0 && $connected_stripes == $stripes}] \
    "$connected_stripes of $stripes macro supply stripes with a via"

# scan
set scan_masters [dict values $scan_twins]
set plain {}
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend plain [$inst getName]
    }
    if {$master in $scan_masters} {
        lappend flops $inst
    }
}
result scan [expr {[llength $plain] == 0}] "[llength $plain] flops without scan [lrange $plain 0 4]"

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set from [$source getInst]
        if {[$from findITerm GCLK] eq $source} {
            set net [[$from findITerm CLK] getNet]
        } elseif {[repeater $from]} {
            set net [[lindex [inputs $from] 0] getNet]
        } else {
            break
        }
    }
    return ""
}

set domain [dict create]
foreach inst $flops {
    dict set domain $inst [clock_of $inst]
}

# Follows a net through buffers and inverters, returning the scan pins and ports it reaches.
proc scan_reach {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[repeater $inst]} {
                lappend nets [[lindex [outputs $inst] 0] getNet]
            }
        }
    }
    return $found
}

proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    set source [driver $net]
    while {$source ne "NULL" && [repeater [$source getInst]]} {
        set source [driver [[lindex [inputs [$source getInst]] 0] getNet]]
    }
    if {$source eq "NULL"} {
        return 0
    }
    set from [$source getInst]
    if {[dict exists $domain $from]} {
        if {[dict get $domain $from] eq [dict get $domain $inst]} {
            return 0
        }
    } elseif {[llength [inputs $from]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain <= $reg_chain} {incr chain} {
    set expected [expr {$chain == $reg_chain ? $reg_clock : $core_clock}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set members {}
    set problem ""
    set net [$bterm getNet]
    while {$problem eq ""} {
        set reach [scan_reach $net]
        set next [lsearch -all -inline -index 0 $reach flop]
        if {[lsearch -exact -index 1 $reach "scan_out\[$chain\]"] >= 0 && [llength $next] == 0} break
        if {[llength $next] != 1} {
            set problem "forks or ends after [llength $members] flops"
            break
        }
        set inst [lindex $next 0 1]
        if {[dict exists $chained $inst]} {
            set problem "reaches [$inst getName] twice"
            break
        }
        dict set chained $inst $chain
        lappend members $inst
        if {[dict get $domain $inst] ne $expected} {
            set problem "holds [$inst getName] on '[dict get $domain $inst]'"
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$problem eq "" && [llength $members] > 0 && [first_stage [lindex $members end]]} {
        set problem "ends on the synchronizer stage [[lindex $members end] getName]"
    }
    result chains [expr {$problem eq "" && [llength $members] > 0}] \
        "chain $chain on $expected, [llength $members] flops $problem"
    if {$chain != $reg_chain} {
        lappend lengths [llength $members]
    }
}
set lengths [lsort -integer $lengths]
result chains [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] \
    "core chains of $lengths flops"
result chains [expr {[dict size $chained] == [llength $flops]}] \
    "[dict size $chained] of [llength $flops] scan flops in a chain"

# scan enable tree
set enable [[$block findBTerm $scan_enable] getNet]
set nets [list $enable]
set sinks 0
set wide {}
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr sinks
        } elseif {[repeater $inst]} {
            lappend nets [[lindex [outputs $inst] 0] getNet]
        }
    }
    if {$loads > $tree_fanout} {
        lappend wide "[$net getName] $loads"
    }
}
set gates 0
foreach inst $cells {
    if {[$inst findITerm SCE] ne "NULL"} {
        incr gates
    }
}
result enable [expr {$sinks == $gates && [llength $wide] == 0}] \
    "$sinks of $gates SCE pins behind scan_en, [llength $wide] nets over fanout $tree_fanout [lrange $wide 0 2]"

# spare pool
# The expected mix is the table with the columns pool, master and cells in spare_table. Clusters
# are the cells named spare_NN_*, the register pool those named spare_register_*.
if {$spare_cells} {
    set expected [dict create]
    set file [open $spare_table]
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -regexp $lines {^\s*pool\s+master\s+cells\s*$}]
    set unread {}
    if {$start >= 0} {
        foreach line [lrange $lines $start+2 end] {
            if {[regexp {^\s*=[= ]*$} $line]} break
            if {[regexp {^\s*(cluster|register)\s+(\S+)\s+([0-9]+)\s*$} $line -> pool master count]} {
                dict set expected $pool $master $count
            } else {
                lappend unread $line
            }
        }
    }
    result pool [expr {[dict exists $expected cluster] && [dict exists $expected register] && [llength $unread] == 0}] \
        [string trimright "pool table in $spare_table with [dict size $expected] pools, [llength $unread] rows unread [lrange $unread 0 1]"]

    set pools [dict create]
    set spares {}
    set unnamed {}
    foreach inst $cells {
        if {![string match spare_* [$inst getName]]} continue
        lappend spares $inst
        if {[regexp {^spare_([0-9]+|register)_} [$inst getName] -> pool]} {
            dict lappend pools $pool $inst
        } else {
            lappend unnamed [$inst getName]
        }
    }
    set clusters 0
    set wrong {}
    dict for {pool members} $pools {
        set mix [dict create]
        foreach inst $members {
            dict incr mix [[$inst getMaster] getName]
        }
        set kind [expr {$pool eq "register" ? "register" : "cluster"}]
        set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : {}}]
        foreach master [lsort -unique [concat [dict keys $mix] [dict keys $want]]] {
            set have [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
            set need [expr {[dict exists $want $master] ? [dict get $want $master] : 0}]
            if {$have != $need} {
                lappend wrong "$pool $master $have of $need"
            }
        }
        if {$kind eq "cluster"} {
            incr clusters
        }
    }
    result pool [expr {$clusters > 0 && [dict exists $pools register] && [llength $wrong] == 0
        && [llength $unnamed] == 0}] [string trimright [format "%d spares in %d clusters and a register pool, %d counts off the table %s %s" \
        [llength $spares] $clusters [llength $wrong] [lrange $wrong 0 1] [lrange $unnamed 0 2]]]

    # ties and clocks
    proc tie_level {inst} {
        foreach {pin level} {L_LO low L_HI high} {
            if {[$inst findITerm $pin] ne "NULL"} {
                return $level
            }
        }
        return ""
    }

    proc pool_of {inst} {
        regexp {^spare_([0-9]+|register)_} [$inst getName] -> pool
        return $pool
    }

    set tied 0
    set loose {}
    foreach inst $spares {
        set pool [pool_of $inst]
        set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        set flop [expr {[$inst findITerm SCD] ne "NULL"}]
        foreach iterm [inputs $inst] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SCE SCD}} continue
            set net [$iterm getNet]
            set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
            if {$gate && $pin eq "GATE"} {
                set ok [expr {$net ne "NULL" && [source_net $net] eq [source_net [[$inst findITerm SCE] getNet]]}]
            } elseif {$pin eq "CLK"} {
                if {$gate} {
                    set ok [expr {[clock_of $inst] eq $core_clock}]
                } else {
                    while {$source ne "NULL" && [repeater [$source getInst]]} {
                        set source [driver [[lindex [inputs [$source getInst]] 0] getNet]]
                    }
                    set ok [expr {$source ne "NULL" && [[$source getMTerm] getName] eq "GCLK"
                        && [pool_of [$source getInst]] eq $pool}]
                }
            } else {
                set level [expr {$flop && $pin eq "RESET_B" ? "high" : "low"}]
                set ok [expr {$source ne "NULL" && [string match spare_* [[$source getInst] getName]]
                    && [pool_of [$source getInst]] eq $pool && [tie_level [$source getInst]] eq $level}]
            }
            if {$ok} {
                incr tied
            } else {
                lappend loose "[$inst getName]/$pin"
            }
        }
    }
    result ties [expr {$tied > 0 && [llength $loose] == 0}] [string trimright \
        "$tied spare inputs on their own pool's ties and clocks, [llength $loose] not [lrange $loose 0 3]"]

    set ties 0
    set heavy {}
    foreach inst $cells {
        if {[tie_level $inst] eq ""} continue
        incr ties
        set net [[lindex [outputs $inst] 0] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]}]
        if {$loads > $spare_tie_loads} {
            lappend heavy "[$inst getName] $loads"
        }
    }
    result ties [expr {[llength $heavy] == 0}] [string trimright \
        "$ties tie cells, [llength $heavy] with more than $spare_tie_loads loads [lrange $heavy 0 3]"]

    # coverage
    proc pool_box {members} {
        set boxes [lmap inst $members {box [$inst getBBox]}]
        return [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
            [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
    }

    set regions {}
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            lappend regions [box $boundary]
        }
    }
    set centres {}
    dict for {pool members} $pools {
        if {$pool eq "register"} continue
        lassign [pool_box $members] x0 y0 x1 y1
        lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }
    set furthest 0.0
    set far {}
    set counted 0
    foreach inst $cells {
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set queued 0
        foreach region $regions {
            lassign $region rx0 ry0 rx1 ry1
            if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
                set queued 1
                break
            }
        }
        if {$queued} continue
        incr counted
        set nearest Inf
        foreach {cx cy} $centres {
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set furthest [expr {max($furthest, $nearest)}]
        if {[um $nearest] > $spare_reach} {
            lappend far [$inst getName]
        }
    }
    result coverage [expr {[llength $regions] > 0 && $counted > 0 && [llength $far] == 0}] [string trimright [format \
        "%d cells outside %d queue regions, the furthest %.1f um from a cluster centre, %d beyond %.0f um %s" \
        $counted [llength $regions] [um $furthest] [llength $far] $spare_reach [lrange $far 0 2]]]

    # register pool
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $cells {
        if {![regexp $spare_register_pattern [$inst getName]]} continue
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
        incr count
    }
    if {$count > 0 && [dict exists $pools register]} {
        lassign [pool_box [dict get $pools register]] x0 y0 x1 y1
        set distance [um [expr {hypot(($x0 + $x1) / 2.0 - $sum_x / $count, ($y0 + $y1) / 2.0 - $sum_y / $count)}]]
        result register [expr {$distance <= $spare_register_reach}] [format \
            "register pool centre %.1f um from the centroid of %d register file and frame status cells, limit %.0f um" \
            $distance $count $spare_register_reach]
    } else {
        result register 0 "$count register file and frame status cells, register pool [dict exists $pools register]"
    }

    # chains
    set spare_flops 0
    set unchained {}
    foreach inst $spares {
        if {[$inst findITerm SCD] eq "NULL"} continue
        incr spare_flops
        if {![dict exists $chained $inst] || [dict get $chained $inst] == $reg_chain} {
            lappend unchained [$inst getName]
        }
    }
    result chains [expr {$spare_flops > 0 && [llength $unchained] == 0}] [string trimright \
        "$spare_flops spare flops, [llength $unchained] outside the core chains [lrange $unchained 0 2]"]

    # places
    set blocked [concat $keepouts $regions]
    foreach blockage [$block getBlockages] {
        lappend blocked [box [$blockage getBBox]]
    }
    set loose {}
    set misplaced {}
    foreach inst $spares {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose [$inst getName]
        }
        foreach area $blocked {
            if {[overlaps [box [$inst getBBox]] $area]} {
                lappend misplaced [$inst getName]
                break
            }
        }
    }
    result spares [expr {[llength $loose] == 0 && [llength $misplaced] == 0}] [string trimright \
        "[llength $spares] spares, [llength $loose] not fixed and [llength $misplaced] over a macro, keep-out, blockage or queue region [lrange [concat $loose $misplaced] 0 2]"]

    # queue fill
    set fills {}
    set full {}
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        set area 0.0
        foreach inst $cells {
            lassign [box [$inst getBBox]] x0 y0 x1 y1
            set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
            set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area + double($dx) * $dy}]
            }
        }
        set fill [expr {$area / (double($rx1 - $rx0) * ($ry1 - $ry0))}]
        lappend fills $fill
        if {$fill > $spare_queue_fill} {
            lappend full [format "%.1f%% at %.2f %.2f um" [expr {100 * $fill}] [um $rx0] [um $ry0]]
        }
    }
    result queue [expr {[llength $fills] > 0 && [llength $full] == 0}] [string trimright [format \
        "%d queue regions filled %.1f%% to %.1f%%, %d above %.0f%% %s" [llength $fills] \
        [expr {[llength $fills] ? 100 * [tcl::mathfunc::min {*}$fills] : 0}] \
        [expr {[llength $fills] ? 100 * [tcl::mathfunc::max {*}$fills] : 0}] \
        [llength $full] [expr {100 * $spare_queue_fill}] [lrange $full 0 1]]]
}

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
