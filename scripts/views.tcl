# The SRAMs' fast view is characterized at -55 C and the cells' at -40 C, so the file names differ.
set corner_libs [dict create \
    slow [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/${model_master}_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/${wave_master}_slow_1p08V_125C.lib] \
    typical [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${model_master}_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${wave_master}_typ_1p20V_25C.lib] \
    fast [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${model_master}_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/${wave_master}_fast_1p32V_m55C.lib]]

# Sign-off names its parasitics files by the cells' Liberty corner. A SPEF path with a % in it
# takes that name, and one without is read at every corner.
set corner_spef_names [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]

proc read_views {def} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def
}

proc read_corner {corner} {
    global corner_libs
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}

# Returns the source of the parasitics, or "" when only the placement estimate is there.
proc read_parasitics {check corner} {
    global corner_spef_names
    if {$::env(SPEF) eq ""} {
        estimate_parasitics -placement
        return ""
    }
    set spef [string map [list % [dict get $corner_spef_names $corner]] $::env(SPEF)]
    need_file $check $spef
    read_spef $spef
    return $spef
}

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

proc need_file {check path} {
    if {$path eq "" || ![file exists $path]} {
        fail "$check: $path is missing"
    }
}
