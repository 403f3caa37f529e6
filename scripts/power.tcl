source [file join [file dirname [info script]] analysis_design.tcl]

set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
read_flat_design $corner func

# ACTIVITY
read_saif -scope kindersley_tlb $::env(POWER_SAIF)
report_activity_annotation > $out.annotation

# POWER
report_power -digits 6 > $out.groups
set leaves [get_cells -hierarchical * -filter "is_hierarchical == false"]
report_power -instances $leaves -digits 6 > $out.instances

set macros [get_cells -hierarchical * -filter "is_memory == true || ref_name =~ fakeram*"]
set names [open $out.macros w]
foreach macro $macros {
    puts $names [get_full_name $macro]
}
close $names
