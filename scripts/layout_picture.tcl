# OpenROAD draws the layout of IN_DEF into OUT_PNG, WIDTH pixels across the die, or at RESOLUTION
# microns a pixel (0.1 unless given).
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

if {[info exists ::env(WIDTH)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $::env(WIDTH)}]
} elseif {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
} else {
    set resolution 0.1
}

# The supply rails and straps are hidden, because at this scale they cover every cell.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUT_PNG)
