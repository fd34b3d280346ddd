source flow/settings.tcl

# Without spares the first placement goes on to the scan stitch unchanged.
if {!$spare_cells} {
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    exit
}

source flow/load.tcl
source flow/lanes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set reports [file dirname $::env(OUTPUT_DB)]
set clock_net [[$block findBTerm $core_clock] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]

proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grown {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# rows as stretches of sites by height
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_origin [lindex [$row getOrigin] 0]
}
set row_step [dbu $block $row_height]
set site_step [dbu $block $site_width]

# macros with their keep-outs, placement blockages and the record queue regions
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - [dbu $block $halo_x]}] [expr {$y0 - [dbu $block $halo_y]}] \
        [expr {$x1 + [dbu $block $halo_x]}] [expr {$y1 + [dbu $block $halo_y]}]]
}
foreach blockage [$block getBlockages] {
    lappend keepouts [box_of [$blockage getBBox]]
}
set regions {}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend regions [box_of $boundary]
    }
}
set blocked [concat $keepouts $regions]
if {[llength $regions] == 0} {
    error "the placement has no record queue regions"
}

# A footprint fits where every one of its rows has sites under it and it keeps clear of the
# blocked areas, by spare_region_gap of the queue regions and by spare_gap of the pools already
# placed.
set taken {}
set gap [dbu $block $spare_gap]
set region_gap [dbu $block $spare_region_gap]

proc fits {x0 y0 width height} {
    global rows row_step blocked regions region_gap taken gap
    for {set y $y0} {$y < $y0 + $height} {incr y $row_step} {
        if {![dict exists $rows $y]} {
            return 0
        }
        set inside 0
        foreach stretch [dict get $rows $y] {
            lassign $stretch stretch_x0 stretch_x1
            if {$x0 >= $stretch_x0 && $x0 + $width <= $stretch_x1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    foreach other $blocked {
        if {[overlaps $box $other]} {
            return 0
        }
    }
    foreach other $regions {
        if {[overlaps $box [grown $other $region_gap]]} {
            return 0
        }
    }
    foreach other $taken {
        if {[overlaps $box [grown $other $gap]]} {
            return 0
        }
    }
    return 1
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Creates one pool with its ties and clock, and returns its cells in placement order, each tie
# cell ahead of the cells whose inputs it holds. Every flop is clocked by one of the pool's gates.
proc make_pool {pool mix} {
    global db block clock_net enable_net spare_tie_loads
    set gates {}
    set flops {}
    set logic {}
    set ties [dict create low {} high {}]
    dict for {name count} $mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name for the spare pool"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${pool}_[string map {sg13g2_ ""} $name]_$index]
            if {[$inst findITerm GCLK] ne "NULL"} {
                lappend gates $inst
            } elseif {[$inst findITerm SCD] ne "NULL"} {
                lappend flops $inst
            } elseif {[$inst findITerm L_LO] ne "NULL"} {
                dict lappend ties low $inst
            } elseif {[$inst findITerm L_HI] ne "NULL"} {
                dict lappend ties high $inst
            } else {
                lappend logic $inst
            }
        }
    }
    if {[llength $gates] == 0 || [llength $flops] % [llength $gates] != 0} {
        error "pool $pool has [llength $flops] flops for [llength $gates] clock gates"
    }

    # clocks and scan enable
    set share [expr {[llength $flops] / [llength $gates]}]
    set order {}
    set pins [dict create low {} high {}]
    foreach gate $gates {
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm SCE] connect $enable_net
        set gated [odb::dbNet_create $block spare_${pool}_clock_[lsearch -exact $gates $gate]]
        [$gate findITerm GCLK] connect $gated
        # A gate tied closed leaves its flops unclocked in the timer's view, and the scan inputs
        # that they drive unconstrained. On scan_en, which the functional constraints leave free,
        # the gate stays closed in functional use and is timed in both modes.
        [$gate findITerm GATE] connect $enable_net
        lappend order $gate
        foreach flop [lrange $flops 0 $share-1] {
            [$flop findITerm CLK] connect $gated
            [$flop findITerm SCE] connect $enable_net
            dict lappend pins low [$flop findITerm D]
            dict lappend pins high [$flop findITerm RESET_B]
            lappend order $flop
        }
        set flops [lrange $flops $share end]
    }
    foreach inst $logic {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend pins low $iterm
            }
        }
        lappend order $inst
    }

    # ties, each holding an even share of the pins in order
    set ahead [dict create]
    foreach level {low high} {
        set cells [dict get $ties $level]
        set held [dict get $pins $level]
        if {[llength $held] > [llength $cells] * $spare_tie_loads} {
            error "pool $pool holds [llength $held] pins $level on [llength $cells] ties"
        }
        for {set index 0} {$index < [llength $cells]} {incr index} {
            set tie [lindex $cells $index]
            set first [expr {$index * [llength $held] / [llength $cells]}]
            set next [expr {($index + 1) * [llength $held] / [llength $cells]}]
            if {$next == $first} {
                error "pool $pool has more ties $level than pins to hold"
            }
            set net [odb::dbNet_create $block spare_${pool}_${level}_$index]
            [output_pin $tie] connect $net
            foreach iterm [lrange $held $first $next-1] {
                $iterm connect $net
            }
            dict lappend ahead [[[lindex $held $first] getInst] getName] $tie
        }
    }
    foreach inst [concat $logic [dict get $ties low] [dict get $ties high]] {
        $inst setDoNotTouch 1
    }

    set placed {}
    foreach inst $order {
        if {[dict exists $ahead [$inst getName]]} {
            lappend placed {*}[dict get $ahead [$inst getName]]
        }
        lappend placed $inst
    }
    return $placed
}

# Lays the cells out in rows, east along the first and back west along the next, in rows of
# the least width that holds them, and returns that width with each cell's offset and row.
proc arrange {cells rows} {
    global site_step
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set width [expr {($total / $rows + $site_step - 1) / $site_step * $site_step}]
    while 1 {
        set layout {}
        set row 0
        set used 0
        foreach inst $cells {
            set cell_width [[$inst getMaster] getWidth]
            if {$used + $cell_width > $width} {
                incr row
                set used 0
            }
            lappend layout [list $inst $used $row]
            incr used $cell_width
        }
        if {$row < $rows} break
        incr width $site_step
    }
    set widest 0
    foreach entry $layout {
        lassign $entry inst offset row
        set widest [expr {max($widest, $offset + [[$inst getMaster] getWidth])}]
    }
    set snake {}
    foreach entry $layout {
        lassign $entry inst offset row
        if {$row % 2} {
            set offset [expr {$widest - $offset - [[$inst getMaster] getWidth]}]
        }
        lappend snake $inst $offset $row
    }
    return [list $widest $snake]
}

proc place_pool {layout x0 y0} {
    global rows row_step taken
    set x1 $x0
    set y1 $y0
    foreach {inst offset row} $layout {
        set y [expr {$y0 + $row * $row_step}]
        $inst setOrient [lindex [dict get $rows $y] 0 2]
        $inst setLocation [expr {$x0 + $offset}] $y
        $inst setPlacementStatus LOCKED
        set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
        set y1 [expr {max($y1, [[$inst getBBox] yMax])}]
    }
    lappend taken [list $x0 $y0 $x1 $y1]
}

proc site_floor {x} {
    global site_origin site_step
    return [expr {$site_origin + ($x - $site_origin) / $site_step * $site_step}]
}

set report [open $reports/spares.txt w]

# register pool
# It goes at the nearest free place to the centroid of the register file and frame status cells.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[regexp $spare_register_pattern [$inst getName]]} {
        lassign [centre [box_of [$inst getBBox]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
if {$count == 0} {
    error "no cell matches $spare_register_pattern"
}
set target_x [expr {round($sum_x / $count)}]
set target_y [expr {round($sum_y / $count)}]
lassign [arrange [make_pool register $spare_register] $spare_register_rows] width layout
set height [expr {$spare_register_rows * $row_step}]
set search [dbu $block $spare_register_reach]
set places {}
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $row_step} {
    set dy [expr {$y + $height / 2 - $target_y}]
    if {abs($dy) > $search} continue
    set first [site_floor [expr {max([$core xMin], $target_x - $search - $width / 2)}]]
    for {set x $first} {$x + $width <= [$core xMax] && $x <= $target_x + $search} {incr x $site_step} {
        set dx [expr {$x + $width / 2 - $target_x}]
        lappend places [list [expr {hypot($dx, $dy)}] $x $y]
    }
}
set found 0
foreach place [lsort -real -index 0 $places] {
    lassign $place distance x y
    if {[fits $x $y $width $height]} {
        place_pool $layout $x $y
        set found 1
        break
    }
}
if {!$found} {
    error "no room for the register pool within $spare_register_reach um of its cells"
}
puts $report [format "register pool: %d cells, centre %.2f %.2f um, %.2f um from the centroid of %d cells at %.2f %.2f um" \
    [expr {[llength $layout] / 3}] [microns $block [expr {$x + $width / 2}]] [microns $block [expr {$y + $height / 2}]] \
    [microns $block $distance] $count [microns $block $target_x] [microns $block $target_y]]

# area to cover
# The timing-driven placement moves cells by tens of microns, so the clusters cover every site
# outside the queue regions rather than the cells of the first placement. The sites are gathered
# in 10 um bins, each keeping the box of the cell centres that its sites allow.
proc add_point {x y} {
    global bin points
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    if {[dict exists $points $key]} {
        lassign [dict get $points $key] x0 y0 x1 y1
        dict set points $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
        dict set points $key [list $x $y $x $y]
    }
}

# distance from a centre to the furthest corner of a bin's box
proc distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
}

set bin [dbu $block 10.0]
set points [dict create]
dict for {y stretches} $rows {
    set y_centre [expr {$y + $row_step / 2}]
    foreach stretch $stretches {
        lassign $stretch x0 x1
        set open [list [list $x0 $x1]]
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by0 >= $y + $row_step || $by1 <= $y} continue
            set pieces {}
            foreach piece $open {
                lassign $piece px0 px1
                if {$bx0 > $px0} {
                    lappend pieces [list $px0 [expr {min($px1, $bx0)}]]
                }
                if {$bx1 < $px1} {
                    lappend pieces [list [expr {max($px0, $bx1)}] $px1]
                }
            }
            set open [lmap piece $pieces {expr {[lindex $piece 0] < [lindex $piece 1] ? $piece : [continue]}}]
        }
        foreach piece $open {
            lassign $piece px0 px1
            for {set x $px0} {$x < $px1} {set x [expr {($x / $bin + 1) * $bin}]} {
                add_point $x $y_centre
                add_point [expr {min(($x / $bin + 1) * $bin, $px1) - 1}] $y_centre
            }
        }
    }
}

# places for a cluster
# A grid point every spare_place_pitch along x (41 sites at 20 um) and every four rows tries the
# four rows from its own upward,
# so a cluster can sit right above a queue region.
set cluster [make_pool 00 $spare_cluster]
lassign [arrange $cluster $spare_cluster_rows] width layout
set height [expr {$spare_cluster_rows * $row_step}]
set candidates {}
set pitch [expr {[dbu $block $spare_place_pitch] / $site_step * $site_step}]
for {set base [$core yMin]} {$base < [$core yMax]} {incr base [expr {4 * $row_step}]} {
    for {set x [site_floor [$core xMin]]} {$x + $width <= [$core xMax]} {incr x $pitch} {
        if {$x < [$core xMin]} continue
        for {set y $base} {$y < $base + 4 * $row_step} {incr y $row_step} {
            if {[fits $x $y $width $height]} {
                lappend candidates [list $x $y [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
                break
            }
        }
    }
}

# Each place lists the bins within spare_reach of its centre.
set reach [dbu $block $spare_reach]
set covers [dict create]
set covered_by [dict create]
set span [expr {$reach / $bin + 2}]
set index 0
foreach candidate $candidates {
    lassign $candidate - - cx cy
    dict set covers $index {}
    for {set j [expr {$cy / $bin - $span}]} {$j <= $cy / $bin + $span} {incr j} {
        for {set i [expr {$cx / $bin - $span}]} {$i <= $cx / $bin + $span} {incr i} {
            if {[dict exists $points "$i $j"] && [distance [dict get $points "$i $j"] $cx $cy] <= $reach} {
                dict lappend covers $index "$i $j"
                dict lappend covered_by "$i $j" $index
            }
        }
    }
    incr index
}
dict for {point box} $points {
    if {![dict exists $covered_by $point]} {
        lassign $box x y
        error [format "sites at %.0f %.0f um lie beyond %.0f um of every place for a cluster" \
            [microns $block $x] [microns $block $y] $spare_reach]
    }
}

proc footprint {index} {
    global candidates width height
    lassign [lindex $candidates $index] x y
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# A place is free when its footprint keeps spare_gap from the register pool and from the
# clusters given.
proc free_place {index chosen} {
    global taken gap
    set box [footprint $index]
    foreach other [concat $taken [lmap place $chosen {footprint $place}]] {
        if {[overlaps $box [grown $other $gap]]} {
            return 0
        }
    }
    return 1
}

# first cover
# Clusters are chosen one at a time where they cover most of the bins left, each bin weighed by
# the inverse square of its count of places, so that bins with few places are served first.
set weights [dict create]
dict for {point places} $covered_by {
    dict set weights $point [expr {1.0 / [llength $places] ** 2}]
}
set scores [dict create]
dict for {index list} $covers {
    set score 0.0
    foreach point $list {
        set score [expr {$score + [dict get $weights $point]}]
    }
    dict set scores $index $score
}
set uncovered $points
set chosen {}
while {[dict size $uncovered] > 0} {
    set best -1
    set most 0.0
    dict for {index score} $scores {
        if {$score > $most && [free_place $index $chosen]} {
            set most $score
            set best $index
        }
    }
    if {$best < 0} {
        error "[dict size $uncovered] bins of sites are left without a free place for a cluster"
    }
    lappend chosen $best
    foreach point [dict get $covers $best] {
        if {![dict exists $uncovered $point]} continue
        dict unset uncovered $point
        foreach index [dict get $covered_by $point] {
            dict set scores $index [expr {[dict get $scores $index] - [dict get $weights $point]}]
        }
    }
}

proc sole {place} {
    global covers hits
    return [lmap point [dict get $covers $place] {expr {[dict get $hits $point] == 1 ? $point : [continue]}}]
}

# Drops every cluster whose bins the others cover, the smallest first.
proc prune {} {
    global chosen covers hits
    set sized [lmap place $chosen {list [llength [dict get $covers $place]] $place}]
    foreach entry [lsort -integer -index 0 $sized] {
        set place [lindex $entry 1]
        if {[llength [sole $place]] == 0} {
            foreach point [dict get $covers $place] {
                dict incr hits $point -1
            }
            set chosen [lsearch -all -inline -not -exact $chosen $place]
        }
    }
}

# fewer clusters
# A cluster is taken out, and the others move in turn, each to the free place within spare_move
# that leaves fewest bins uncovered, until every bin is covered again or spare_sweeps rounds have
# passed. The clusters that serve fewest bins alone are tried first, up to spare_tries of them
# before the cover stands.
set move [dbu $block $spare_move]
set buckets [dict create]
set index 0
foreach candidate $candidates {
    lassign $candidate - - cx cy
    dict lappend buckets "[expr {$cx / $move}] [expr {$cy / $move}]" $index
    incr index
}
set neighbours [dict create]
set index 0
foreach candidate $candidates {
    lassign $candidate - - cx cy
    set list {}
    for {set j [expr {$cy / $move - 1}]} {$j <= $cy / $move + 1} {incr j} {
        for {set i [expr {$cx / $move - 1}]} {$i <= $cx / $move + 1} {incr i} {
            if {![dict exists $buckets "$i $j"]} continue
            foreach other [dict get $buckets "$i $j"] {
                lassign [lindex $candidates $other] - - ox oy
                if {hypot($ox - $cx, $oy - $cy) <= $move} {
                    lappend list $other
                }
            }
        }
    }
    dict set neighbours $index [lsort -integer $list]
    incr index
}

proc within {point place} {
    global points candidates reach
    lassign [lindex $candidates $place] - - cx cy
    return [expr {[distance [dict get $points $point] $cx $cy] <= $reach}]
}

proc count_hits {} {
    global points chosen covers hits
    set hits [dict create]
    dict for {point -} $points {
        dict set hits $point 0
    }
    foreach place $chosen {
        foreach point [dict get $covers $place] {
            dict incr hits $point
        }
    }
}

count_hits
prune

expr {srand(1)}
set best_cover $chosen
set try 0
while {$try < min($spare_tries, [llength $chosen])} {
    set alone [lmap place $chosen {list [llength [sole $place]] $place}]
    set dropped [lindex [lsort -integer -index 0 $alone] $try 1]
    set open [dict create]
    foreach point [sole $dropped] {
        dict set open $point 1
    }
    foreach point [dict get $covers $dropped] {
        dict incr hits $point -1
    }
    set chosen [lsearch -all -inline -not -exact $chosen $dropped]
    for {set sweep 0} {$sweep < $spare_sweeps && [dict size $open] > 0} {incr sweep} {
        foreach place $chosen {
            set others [lsearch -all -inline -not -exact $chosen $place]
            set wanted [concat [dict keys $open] [sole $place]]
            set target $place
            set least [dict size $open]
            foreach other [dict get $neighbours $place] {
                if {$other == $place || ![free_place $other $others]} continue
                set misses 0
                foreach point $wanted {
                    if {![within $point $other] && [incr misses] > $least} break
                }
                if {$misses < $least || ($misses == $least && rand() < 0.1)} {
                    set least $misses
                    set target $other
                }
            }
            if {$target == $place} continue
            foreach point [dict get $covers $place] {
                dict incr hits $point -1
            }
            foreach point [dict get $covers $target] {
                dict incr hits $point
            }
            set chosen [concat $others $target]
            set open [dict create]
            foreach point $wanted {
                if {[dict get $hits $point] == 0} {
                    dict set open $point 1
                }
            }
            if {[dict size $open] == 0} break
        }
    }
    if {[dict size $open] == 0} {
        prune
        set best_cover $chosen
        set try 0
    } else {
        set chosen $best_cover
        count_hits
        incr try
    }
}
set chosen $best_cover

# coverage pool
set index 0
foreach place $chosen {
    lassign [lindex $candidates $place] x y
    set pool [format %02d $index]
    if {$index > 0} {
        set cluster [make_pool $pool $spare_cluster]
        lassign [arrange $cluster $spare_cluster_rows] - layout
    }
    place_pool $layout $x $y
    puts $report [format "cluster %s: %d cells, centre %.2f %.2f um" $pool [llength $cluster] \
        [microns $block [expr {$x + $width / 2}]] [microns $block [expr {$y + $height / 2}]]]
    incr index
}
set cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr cells
    }
}
puts $report [format "%d clusters and the register pool, %d cells, every site outside the queue regions within %.0f um of a cluster" \
    [llength $chosen] $cells $spare_reach]
close $report
set report [open $reports/spares.txt]
puts [read $report]
close $report

write_db $::env(OUTPUT_DB)
