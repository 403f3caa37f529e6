# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Every Vt flavour is read so that a netlist may mix them; repair draws on LVT and SLVT.
set vt_suffixes {L SL R}
set vt_names {L LVT SL SLVT R RVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_R DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# Fillers and decaps, with every threshold voltage's own implant, and the cells that a netlist leaves out.
set fill_cells {}
foreach vt $vt_suffixes {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
set physical_cells {TAPCELL_* FILLER* DECAP*}

# MACROS
set bank_master fakeram_256x128
set spill_master fakeram7_64x256

# LAYERS
set min_signal_layer M2
set min_clock_layer M4

# RUN
set flow_build $::env(FLOW_BUILD)
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# LIBRARIES
# A level that holds hardened blocks names their views in block_lef and block_liberty(CORNER).
# The slow corner is SS (0.63 V, 100 C), the typical one TT and the fast one FF; the SRAM views are typical only.
set corner_kits {slow SS typical TT fast FF}
# Returns the files that make up the corner. The SRAM views, read once, serve every corner.
proc read_libraries {corner} {
    global lib_dir vt_suffixes vt_names bank_master spill_master corner_kits
    set kit [dict get $corner_kits $corner]
    set files {}
    foreach vt $vt_suffixes {
        set name [dict get $vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${name}_${kit}_nldm_*.lib*]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${kit}_nldm_220123.lib
    }
    lappend files $lib_dir/$bank_master.lib $lib_dir/$spill_master.lib
    if {[info exists ::block_liberty($corner)]} {
        lappend files $::block_liberty($corner)
    }
    foreach file $files {
        if {![info exists ::libraries_read($file)]} {
            read_liberty $file
            set ::libraries_read($file) 1
        }
    }
    set ::corner_libraries($corner) $files
    return $files
}

proc read_physical {} {
    global platform_dir vt_suffixes bank_master spill_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_suffixes {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$bank_master.lef
    read_lef $platform_dir/lef/$spill_master.lef
    if {[info exists ::block_lef]} {
        read_lef $::block_lef
    }
}

# MODES
# Each mode's constraints time a scene of its own at each corner read, so that repair sees every mode together.
# With one corner a scene takes the mode's name, else MODE_CORNER.
# The constraints are read once every scene is defined and its parasitics are read, so that their port budgets
# find the clock tree with its wires, as sign-off's timer does.
proc read_modes {level modes {spef ""}} {
    global constraint_dir
    set corners [array names ::corner_libraries]
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            set scene [expr {[llength $corners] > 1 ? "${mode}_$corner" : $mode}]
            define_scene $scene -mode $mode -liberty $::corner_libraries($corner)
        }
    }
    if {$spef ne ""} {
        read_spef $spef
    }
    foreach mode $modes {
        read_sdc -mode $mode $constraint_dir/${level}_$mode.sdc
    }
}

# Wire values and layer settings that every session after the floorplan needs.
proc set_layer_settings {top_signal_layer} {
    global platform_dir min_signal_layer min_clock_layer dont_use_cells
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
    set_dont_use $dont_use_cells
}

# THRESHOLD VOLTAGE
# Repair sizes into SLVT wherever it helps. Afterwards every SLVT cell whose outputs keep more than the margin
# of setup slack goes back to its LVT twin, which has the same footprint, so SLVT stays on the paths that need it.
proc recover_lvt {margin} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
        set worst Inf
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        set twin [$db findMaster [string range $name 0 end-2]L]
        if {$worst > $margin && $twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    estimate_parasitics -placement
    puts "threshold voltage: $swapped SLVT cells back to LVT"
}

# STAGE RESULTS
proc save_stage {level stage} {
    global flow_build
    file mkdir $flow_build/$level
    write_db $flow_build/$level/$stage.odb
    write_def $flow_build/$level/$stage.def
}

# Figures of a stage, one "name value" line each, for the run table and the floorplan check.
proc write_stage_figures {level stage {extra {}}} {
    global flow_build
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            # Fillers and decaps count neither as cells nor in the utilization, taps only in the latter.
            set type [$master getType]
            if {$type eq "CORE_SPACER"} continue
            set cell_area [expr {$cell_area + $area}]
            if {$type ne "CORE_WELLTAP"} {
                incr cells
                if {[string match *_SL [$master getName]]} {
                    incr slvt
                }
            }
        }
    }
    set figures [list \
        die_width_um [expr {[$die dx] / double($dbu)}] \
        die_height_um [expr {[$die dy] / double($dbu)}] \
        core_area_um2 [format %.1f $core_area] \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        cells $cells \
        util_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        signal_layers $::min_signal_layer-$::top_signal_layer]
    set out [open $flow_build/$level/$stage.figures w]
    foreach {name value} [concat $figures $extra] {
        puts $out "$name $value"
    }
    close $out
}

proc timing_figures {mode} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    list ${mode}_setup_ps [format %.1f $setup] ${mode}_tns_ps [format %.1f $tns] ${mode}_hold_ps [format %.1f $hold]
}

# Worst setup and hold slack and their totals, one set a scene.
proc scene_figures {} {
    set figures {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {key side} {setup max hold min} {
            lappend figures ${name}_${key}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            lappend figures ${name}_${key}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return $figures
}

# ROUTING RESULTS
# Global route with its report kept in the log; returns the total overflow of the last table.
proc global_route_overflow {args} {
    with_output_to_variable text {global_route {*}$args -verbose}
    puts $text
    set overflow 0
    foreach line [split $text \n] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    return $overflow
}

proc detailed_route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# Buffers that hold repair added, by the name that repair gives them.
proc hold_buffer_count {} {
    llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]
}

# HOLD REPAIR
# The kit's delay cells give a hold path two to four buffers' delay in one cell of a buffer's size. The dont-use
# list bars them, so setup repair never picks a slow cell; they are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The tool settings may add the router's own hold repair options in HOLD_REPAIR_OPTIONS, such as one that pads
# only the ends that miss the margin.
proc repair_hold {margin args} {
    global hold_cells
    set options {}
    if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
        set options $::env(HOLD_REPAIR_OPTIONS)
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin {*}$options {*}$args
    set_dont_use $hold_cells
}

# Takes out the hold buffers whose worst hold path in every scene keeps the margin without the buffer's own
# delay. Of two buffers that touch on one net, only one goes in a round, so a string of buffers is never taken
# out whole on the strength of each one alone. Returns the number taken out.
proc remove_unneeded_hold_buffers {margin} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        set output [get_pins $name/Y]
        set slack [get_property $output slack_min]
        if {![string is double -strict $slack] || $slack < $margin} continue
        set left Inf
        foreach scene [sta::scenes] {
            set ends [find_timing_paths -path_delay min -through $output -scenes [$scene name] \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set path_end [lindex $ends 0]
            set before ""
            set delay ""
            foreach point [get_property $path_end points] {
                set pin_name [get_full_name [get_property $point pin]]
                if {$pin_name eq "$name/A"} {
                    set before [get_property $point arrival]
                } elseif {$pin_name eq "$name/Y" && $before ne ""} {
                    set delay [expr {[get_property $point arrival] - $before}]
                    break
                }
            }
            if {$delay eq "" || $before eq ""} {
                set left -Inf
                break
            }
            set left [expr {min($left, [get_property $path_end slack] - $delay)}]
        }
        if {$left >= $margin && $left < Inf} {
            lappend candidates [list $left $inst]
        }
    }

    set touched {}
    set removed {}
    foreach item [lsort -real -decreasing -index 0 $candidates] {
        set inst [lindex $item 1]
        set nets [lmap pin {A Y} {[[$inst findITerm $pin] getNet] getName}]
        if {[lindex $nets 0] in $touched || [lindex $nets 1] in $touched} continue
        lappend touched {*}$nets
        lappend removed [$inst getName]
    }
    if {[llength $removed]} {
        remove_buffers $removed
    }
    puts "hold buffers: [llength $removed] of [llength $candidates] that keep $margin ps in every scene taken out"
    return [llength $removed]
}

# EXTRACTED TIMING
# The routed wires are extracted and handed to the timer through a SPEF file of the stage.
proc time_extracted {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
