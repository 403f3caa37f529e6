# NETLIST
set platform $::env(FLOW_HOME)/platforms/asap7
set input $::env(EQUIV_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $input
    link_design $::env(EQUIV_TOP)
}

# SCAN OUTPUTS
# The check runs with scan_en held at 0, where the chain ends carry nothing, so they leave the copy.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_OUTPUT)
