# The release 1.4 ECO on release 1.3's routed database: the mapping's connections on spare cells, and the
# touched nets routed again. No cell is added, removed, moved or resized.
# The session's build folder is the ECO's, so the top reads the slice ECO's views; the start is release 1.3's.
source $::env(FLOW_SETUP)
set eco_dir $::env(ECO_DIR)

read_libraries slow
read_db $::env(ECO_START)
set_layer_settings $top_signal_layer
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Names in the database escape the brackets of a name that is not a bus bit.
proc eco_find {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

set ::eco_touched [dict create]
proc eco_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [eco_find Inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set net [eco_find Net $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    # A spare and its tie net are dont_touch so that repair leaves them alone; a spare taken into use is a
    # plain cell from here on, and the tie net keeps its mark.
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        dict set ::eco_touched [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set ::eco_touched [$net getName] $net
}

# EDITS
global_route -start_incremental
source $eco_dir/edits.tcl
dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $::eco_touched] nets touched"
global_route -end_incremental
check_placement

# ROUTE
detailed_route -output_drc $eco_dir/eco.drc.rpt -verbose 1
check_antennas -report_file $eco_dir/eco.antenna.rpt
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the cell count changed"
}
save_stage $level final
set touched [open $eco_dir/touched.txt w]
puts $touched [join [lsort [dict keys $::eco_touched]] "\n"]
close $touched

# NETLIST AND PARASITICS
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[matches_any [$master getName] $physical_cells]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $flow_build/$level/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/$level/final.spef
