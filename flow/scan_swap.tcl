source flow/settings.tcl

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]

# swap
# odb cannot change a master to one with other pins, so each flop is rebuilt under its own name
# with the scan twin, keeps its nets, and takes scan_en on SCE. SCD stays open until the chains
# are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    $inst rename "$name.plain"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$twin findITerm $pin]
        if {$target eq "NULL"} {
            error "[dict get $scan_twins $master] has no pin $pin"
        }
        $target connect $net
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "swapped $swapped flops for scan flops"

write_db $::env(OUTPUT_DB)
