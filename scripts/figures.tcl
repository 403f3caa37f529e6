set scope $::env(FIGURES_SCOPE)
set corner $::env(FIGURES_CORNER)
set out $::env(FIGURES_OUT)
source [file join [file dirname [info script]] analysis_design.tcl]

# CELLS AND AREA
# Cells without signal pins (taps, fillers, decaps) are not counted as cells; taps count in the utilization.
proc block_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 flops 0 clock_gates 0 spare_cells 0 spare_flops 0 macros 0 vt_L 0 vt_SL 0 vt_R 0]
    set logic_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            if {[$master getType] eq "CORE_WELLTAP"} {
                set tap_area [expr {$tap_area + $area}]
            }
            continue
        }
        dict incr counts cells
        set logic_area [expr {$logic_area + $area}]
        # Spare cells and their tie cells are a class of their own, so flops holds the working flops alone.
        set spare [string match spare_* [$inst getName]]
        if {$spare} {
            dict incr counts spare_cells
        }
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            dict incr counts [expr {$spare ? "spare_flops" : "flops"}]
        }
        if {[string match ICG* $name]} {
            dict incr counts clock_gates
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
            dict incr counts vt_$vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [concat $counts [list cell_area_um2 [format %.1f $logic_area] tap_area_um2 [format %.1f $tap_area] \
        macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.2f [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]]]]
}

# CLOCK ARRIVALS
# Latency and its spread over the clock pins of flops alone: macros, clock gates and hardened blocks are left out.
proc clock_figures {} {
    set figures {}
    foreach clock [all_clocks] {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} continue
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        if {![llength $late]} continue
        set name [get_name $clock]
        set first [tcl::mathfunc::min {*}$early]
        set last [tcl::mathfunc::max {*}$late]
        lappend figures ${name}_registers [llength $late] ${name}_latency_min_ps [format %.1f $first] \
            ${name}_latency_max_ps [format %.1f $last] ${name}_spread_ps [format %.1f [expr {$last - $first}]]
    }
    lappend figures worst_skew_ps [format %.1f [worst_clock_skew -setup]]
    return $figures
}

# LEVELS
# A level's own figures come from its database; the flat run gives the arrivals at every flop of the block.
if {$scope eq "flat"} {
    read_flat_design $corner func
    set figures [clock_figures]
} else {
    if {$scope eq "kindersley_tlb"} {
        set ::block_liberty($corner) $flow_build/tlb_slice/tlb_slice_$corner.lib
    }
    read_libraries $corner
    read_db $level_odb($scope)
    set figures [block_figures]
    if {$level_tree($scope)} {
        read_spef $level_spef($scope,$corner)
        set ::clock_tree_built 1
        read_sdc $constraint_dir/${scope}_func.sdc
        set_propagated_clock [all_clocks]
        set figures [concat $figures [clock_figures]]
    }
}
write_figures $out.figures $figures
