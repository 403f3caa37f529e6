source [file join [file dirname [info script]] settings.tcl]

read_physical
foreach lef [split [string trim [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros and pins; rows, tracks, the supply grid and taps would hide the placement.
set hidden {Rows/* Tracks/* Nets/Power Nets/Ground Instances/Physical/* Misc/Labels}
save_image -resolution $::env(PICTURE_RESOLUTION) \
    {*}[concat {*}[lmap control $hidden {list -display_option [list $control false]}]] \
    -display_option {{Misc/Detailed view} true} [file normalize $::env(PICTURE_PNG)]
