set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
source [file join [file dirname [info script]] analysis_design.tcl]
source $::env(IR_POWERS)

if {$level eq "kindersley_tlb"} {
    set ::block_liberty(typical) $flow_build/tlb_slice/tlb_slice_typical.lib
}
read_libraries typical
read_db $level_odb($level)
source $platform_dir/setRC.tcl
set ::clock_tree_built $level_tree($level)
read_sdc $constraint_dir/${level}_func.sdc
if {$level_tree($level)} {
    set_propagated_clock [all_clocks]
}
read_spef $level_spef($level,typical)

# ACTIVITY
read_saif -scope $activity_scope $::env(IR_SAIF)

# SUPPLY PINS
# Cells whose supply pins the database leaves open draw no current in the analysis; they are counted for the
# report and then joined, so that the drop counts every cell.
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supply
            break
        }
    }
}
global_connect

# MACRO POWER
# The SRAM views are typical-only abstracts, so each macro draws the estimate of 4 mW a bank and 5 mW a spill
# array at its enable rate. At the top each slice draws what its cells and macros drew in the flat run.
foreach {instance watts} $instance_power {
    set_pdnsim_inst_power -inst $instance -power $watts
}

# The kit gives M8 and M9 no resistance, which stops the solver; sign-off takes 0.01 for both.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# DROP
foreach net {VDD VSS} {
    if {[info exists sources($net)]} {
        analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $out.$net.csv
    } else {
        analyze_power_grid -net $net -source_type FULL -voltage_file $out.$net.csv
    }
}
report_power -digits 6 > $out.power
write_figures $out.figures [list open_supply_cells $open_supply]
