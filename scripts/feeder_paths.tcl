# -----------------------------------------------------------------------------
# feeder_paths.tcl : relay and feeder-input slack at a placed stage
# -----------------------------------------------------------------------------

# Run with LEVEL=tks_top, STAGE (9_place or a later stage with its clock
# tree), OUT and optionally DB, another copy of that stage's database.
source flow/common.tcl
set stage $::env(STAGE)
if {$stage ne "9_place"} {
    set ::clock_tree_built 1
}
set corners [expr {$stage eq "9_place" ? {SS} : {SS FF}}]
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/$stage.odb"}]
read_libraries $corners
set_dont_use $dont_use
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal [join $route_layers -]
estimate_parasitics -placement
set_case_analysis 0 [get_ports $scan_enable]

proc worst {options} {
    set worst {}
    foreach path [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        error "no timed path for $options"
    }
    return $worst
}

set relay {}
foreach cell [get_cells *] {
    if {[string match $place_relay_registers [get_full_name $cell]]} { lappend relay $cell }
}
if {![llength $relay]} {
    error "no relay register"
}

set out [open $::env(OUT) w]
puts $out "stage $stage, functional mode, placement parasitics"
foreach corner $corners {
    puts $out [format "%-28s %-3s setup %8.1f  hold %8.1f" threshold_relay_in $corner \
        [worst [list -path_delay max -scenes $corner -to $relay]] [worst [list -path_delay min -scenes $corner -to $relay]]]
    puts $out [format "%-28s %-3s setup %8.1f  hold %8.1f" threshold_relay $corner \
        [worst [list -path_delay max -scenes $corner -from $relay]] [worst [list -path_delay min -scenes $corner -from $relay]]]
}

# Feeder inputs of each tile
foreach corner $corners {
    for {set bank 0} {$bank < 8} {incr bank} {
        set pins [get_pins [format {g_bank\[%d\].u_tile/in_*} $bank]]
        puts $out [format "feeder inputs of tile %d       %-3s setup %8.1f  hold %8.1f" $bank $corner \
            [worst [list -path_delay max -scenes $corner -to $pins]] [worst [list -path_delay min -scenes $corner -to $pins]]]
    }
}
close $out
