# ==============================================================================
# layout_image.tcl
# Picture of the block for the run records
# ==============================================================================

read_db $::env(SCAMANDER_ODB)

# The supply grid covers the cells, so it is left out of the picture.
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $control false]
}

save_image -width 1000 {*}$options $::env(SCAMANDER_IMAGE)
