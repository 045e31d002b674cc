# -----------------------------------------------------------------------------
# handoff_sdc.tcl : constraints of one mode written as plain values
# -----------------------------------------------------------------------------

# Run with MODE set to func, shift or views. The views' constraints are the
# functional ones with scan_en free, as the flow reads them, and with input
# transitions in place of the driving cells, because write_timing_model
# counts a driving cell on a clock port into every arc of the model.
source flow/common.tcl
set mode   $::env(MODE)
set output $::env(OUTPUT)

# Design with its extraction at the flow's corners
read_db $::env(DATABASE)
read_libraries $corners
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# Constraints, with the port budgets at the tree's mean arrivals
set ::clock_tree_built 1
if {$mode eq "views"} {
    read_constraints
} else {
    read_sdc constraints/$design.$mode.sdc
}

# Input transitions of the views
# 40 ps at the clock pins is the integration notes' limit there, and 20 ps
# at the other inputs is what the tile's views are written with.
if {$mode eq "views"} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set_input_transition 40 [get_ports [get_full_name $source]]
        }
    }
    set_input_transition 20 [all_inputs -no_clocks]
}

write_sdc -no_timestamp $output

# Driving cells and port delays out of the views' constraints
# The view writer sets its own port delays. Replacing delays that name a
# reference pin left that pin's record behind in OpenSTA, and the next
# timing update crashed on it (top, run P13b).
if {$mode eq "views"} {
    set file [open $output]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $output w]
    puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^(set_driving_cell|set_input_delay|set_output_delay) }] "\n"]
    close $file
}
