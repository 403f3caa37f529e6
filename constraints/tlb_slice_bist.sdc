# MODE
# Memory test runs at the core clock with the BIST engine owning the SRAMs and scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]
# Scan inputs act only while scan_en is 1, so they are held like the mode pins.
set_case_analysis 0 [get_ports scan_in]

source [file join [file dirname [info script]] tlb_slice_core.sdc]
