source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

save_image -resolution $picture_resolution \
    -display_option [list "Rows/$site" false] \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    $::env(OUTPUT_PNG)
