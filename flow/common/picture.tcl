source [file join [file dirname [info script]] settings.tcl]

read_physical
foreach lef [split [string trim [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros, pins and the upper supply straps; rows, tracks, rails and taps only hide the floorplan.
set hidden {Rows/* Tracks/* Layers/M1 Layers/M2 Layers/V1 Layers/V2 Instances/Physical/* Misc/Labels}
save_image -resolution $::env(PICTURE_RESOLUTION) \
    {*}[concat {*}[lmap control $hidden {list -display_option [list $control false]}]] \
    [file normalize $::env(PICTURE_PNG)]
