# ARGUMENTS
set box ""
set box_lib ""
set box_lef ""
set threads 4
set slvt_share 0.25
set gate_lead 0
set units 0
set files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out] }
        -sdc { set argv [lassign $argv sdc] }
        -box { set argv [lassign $argv box] }
        -box_lib { set argv [lassign $argv box_lib] }
        -box_lef { set argv [lassign $argv box_lef] }
        -threads { set argv [lassign $argv threads] }
        -slvt_share { set argv [lassign $argv slvt_share] }
        -gate_lead { set argv [lassign $argv gate_lead] }
        -units { set units 1 }
        default { lappend files $word }
    }
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT and SLVT; the macros come last since the first file sets the units.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
if {$box_lib ne ""} {
    read_liberty $box_lib
}

# Flops without a scan twin stay out so that the flow can swap every flop for a scan flop.
# Scan flops and clock gates come only from the flow and the RTL, and latches never.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
if {$box_lef ne ""} {
    read_lef $box_lef
}

# SOURCES
if {$box ne ""} {
    read_rtl -top $top -blackbox $box $files
} else {
    read_rtl -top $top $files
}

# A second run with every module kept gives the cell count of each unit; its netlist is a report only.
if {$units} {
    set_keep_hierarchy -all
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off comparison with the
# RTL can pair them; constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# Port budgets count from the mean clock arrival at the registers, so the clock tree's depth is
# not charged to the ports here.
set_clock_latency 0 [all_clocks]

# The clock tree puts a clock gate ahead of the registers behind it, so its enable has less of the period than
# a register's data. The lead, in ps, is charged to every gating check.
if {$gate_lead > 0} {
    set_clock_gating_check -setup $gate_lead
}

if {$units} {
    synthesize
    write_netlist $out/$top.v
    report_cell_usage > $out/cells.txt
    exit
}

synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.txt

# VT MIX
# SLVT at most a quarter of the cells
set total 0
set fast 0
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(L|SL))\s} $line -> cell vt]} {
        incr total
        if {$vt eq "SL"} {
            incr fast
        }
    }
}
close $netlist
set share [expr {$total ? double($fast) / $total : 0.0}]
set summary [open $out/vt.txt w]
puts $summary [format "cells %d slvt %d share %.3f limit %.3f" $total $fast $share $slvt_share]
close $summary
if {$share > $slvt_share} {
    error [format "SLVT on %.1f%% of %d cells, above the %.0f%% limit" [expr {100 * $share}] $total [expr {100 * $slvt_share}]]
}
