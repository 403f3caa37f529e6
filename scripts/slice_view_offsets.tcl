# The session that writes the slice's slow view, opened as flow/tlb_slice/views.tcl opens it. The model is
# written before any probe constraint is added, and the session is then probed at the index points of each
# chosen pin's tables in that model, which scripts/slice_view_offsets.py reads against the model.
source [file join [file dirname [info script]] .. flow tlb_slice setup.tcl]
set out $::env(SLICE_VIEW_OFFSETS_OUT)
read_libraries slow
read_db $flow_build/$level/final.odb
set_layer_settings $top_signal_layer
read_spef $::env(HANDOFF_DIR)/$level/${level}_slow.spef
read_sdc $constraint_dir/${level}_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_slow $out/${level}_slow.lib

proc one_port {name} {
    set port [get_ports $name]
    if {[llength $port] != 1} {
        error "slice view offsets: no port $name"
    }
    return $port
}

proc first_path {args} {
    set path [lindex [find_timing_paths {*}$args] 0]
    if {$path eq ""} {
        error "slice view offsets: no path for $args"
    }
    return $path
}

# A pin's index points in the written model: the clock slews, and the union over its tables of one kind of the
# data slews (checks) or the loads (clock-to-output).
proc table_points {text name kind} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        error "slice view offsets: the model has no pin $name"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [expr {$kind eq "check" ? {(?:rise|fall)_constraint\((\w+)\)} : {cell_(?:rise|fall)\((\w+)\)}}]
    set clock_slews {}
    set second {}
    foreach {match template} [regexp -all -inline $pattern $body] {
        set head [string first "lu_table_template($template) \{" $text]
        set group [string range $text $head [string first "\}" $text $head]]
        if {$head < 0 || ![regexp {index_1\("([^"]*)"\).*index_2\("([^"]*)"\)} $group -> first_index second_index]} {
            error "slice view offsets: no two-index template $template for $name"
        }
        set clock_slews [split $first_index ,]
        lappend second {*}[split $second_index ,]
    }
    if {![llength $second]} {
        error "slice view offsets: $name has no $kind table"
    }
    regexp {\mcapacitance : ([0-9.]+)} $body -> capacitance
    return [list $capacitance $clock_slews [lsort -real -unique $second]]
}

set model [open $out/${level}_slow.lib]
set model_text [read $model]
close $model
set clock_port [get_ports clk]
set period [get_property [get_clocks core_clk] period]

# INPUT CHECKS
# With the input delay at 0, the setup requirement at the pin is the period less the setup slack, and the hold
# requirement is the hold slack negated. Both keep the views' derates, as the written checks do. Each pair in
# SLICE_VIEW_OFFSETS_PROBES (clock slew, data slew) is probed as well, between the index points.
set listing [open $out/checks.txt w]
foreach name $::env(SLICE_VIEW_OFFSETS_INPUTS) {
    set port [one_port $name]
    set_input_delay 0 -clock core_clk $port
    lassign [table_points $model_text $name check] capacitance clock_slews data_slews
    set points {}
    foreach clock_slew $clock_slews {
        foreach data_slew $data_slews {
            lappend points $clock_slew $data_slew
        }
    }
    lappend points {*}$::env(SLICE_VIEW_OFFSETS_PROBES)
    foreach {clock_slew data_slew} $points {
        set_input_transition $clock_slew $clock_port
        set_input_transition $data_slew $port
        foreach edge {rise fall} {
            set setup [first_path -${edge}_from $port -path_delay max]
            set hold [first_path -${edge}_from $port -path_delay min]
            puts $listing [format "%s setup %s %s %s %.3f" $name $edge $clock_slew $data_slew \
                [expr {$period - [get_property $setup slack]}]]
            puts $listing [format "%s hold %s %s %s %.3f" $name $edge $clock_slew $data_slew \
                [expr {-[get_property $hold slack]}]]
        }
    }
    # Left unconstrained again, so that the next pin's paths are timed alone.
    unset_input_delay -clock core_clk $port
    set_input_transition 0 $port
}
close $listing

# CLOCK TO OUTPUT
# The writer leaves its clock-to-output delays underated, so the arrivals are taken with every derate at 1.
# The model's load index counts the pin's own capacitance, so the external load is the index less it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

set listing [open $out/arrivals.txt w]
foreach name $::env(SLICE_VIEW_OFFSETS_OUTPUTS) {
    set port [one_port $name]
    lassign [table_points $model_text $name arc] capacitance clock_slews loads
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_port
        foreach load $loads {
            set_load [expr {max(0.0, $load - $capacitance)}] $port
            foreach side {max min} {
                set path [first_path -to $port -path_delay $side -unconstrained]
                puts $listing [format "%s %s %s %s %.3f" $name $side $clock_slew $load [get_property $path arrival]]
            }
        }
    }
    set_load 4 $port
}
close $listing
