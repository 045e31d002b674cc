# -----------------------------------------------------------------------------
# global_route.tcl : global routing and repair on its parasitics, in rounds
# -----------------------------------------------------------------------------
#
# Both levels run this stage. It came from the top's run P6h, whose repair
# had run once, and was given to the tile too after a tile netlist stopped its
# single repair in the incremental route:
# - setup repair holds scan_en at 0, as the clock tree stage does: left free,
#   the enable's 9,000 loads fail setup at the functional period and take
#   over the repair;
# - design repair runs again after the timing repair and after the route of
#   each round, since the nets that the repair and legalization moved came
#   back from the router with detours (merge root to cand_score: 41 fF against
#   23 fF, 523 ps of slew);
# - repair rounds repeat, at most $route_repair_rounds, while the new route
#   leaves slew or capacitance misses or setup below the margin.

source flow/common.tcl
set ::clock_tree_built 1
read_stage 10_cts $corners
source $platform/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# Hold repair in each round, unless the level's settings leave it to a later
# stage
if {![info exists route_hold_repair]} {
    set route_hold_repair 1
}

set report $build/reports/11_global_route.rpt
file delete $report

# Global route
set_global_routing_layer_adjustment [join $route_layers -] $layer_adjustment
pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/11_congestion.rpt
estimate_parasitics -global_routing
report_functional $report "Global route before repair"

# Repair rounds on routed parasitics
# The repairs run outside an incremental route and the whole design is routed
# again after legalization. Inside one, a later round's design repair stopped
# at the top on a net whose partial route it could not rebuild (RSZ-0074, run
# P9). Each repair still updates the routes and pin access of the cells that
# it touches (70 minutes for some 375 hold buffers at the top in run P9), so
# the top leaves hold to its ECO on the extracted database.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    set_case_analysis 0 [get_ports $scan_enable]
    repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
    unset_case_analysis [get_ports $scan_enable]
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    if {$route_hold_repair} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    }
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $build/reports/11_congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    report_functional $report "After repair round $round"

    set_case_analysis 0 [get_ports $scan_enable]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis [get_ports $scan_enable]
    set misses [electrical_misses]
    puts "round $round: functional setup $setup ps, $misses slew and capacitance misses"
    if {$misses == 0 && $setup >= 0.0} break
}

# Antennas
# The technology LEF has no antenna rules and the kit no diode cell, so this
# is a check only.
if {[check_antennas -report_file $build/reports/11_antennas.rpt]} {
    error "check_antennas found violations, which no diode cell can repair"
}

# Timing
global_connect
check_supplies
estimate_parasitics -global_routing
check_constraints
utl::redirectFileAppendBegin $report
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_functional $report "Global route, final"
set file [open $report a]
puts $file "\nGlobal route, final, scan_en free (shift paths' hold)"
close $file
report_corners $report

set_case_analysis 0 [get_ports $scan_enable]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $build/reports/11_global_route_checks.rpt
unset_case_analysis [get_ports $scan_enable]
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $build/reports/11_global_route_checks.rpt

write_stage 11_global_route
