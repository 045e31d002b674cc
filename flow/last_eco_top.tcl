# -----------------------------------------------------------------------------
# last_eco_top.tcl : last setup, slew and hold misses mended on the routed top
# -----------------------------------------------------------------------------

# The timing ECO repairs the extracted database with margins, and then routes
# every signal net again. That reroute cost up to 12 ps of hold: sign-off
# read -2.1 ps at FF at seven SRAM write-data pins where the ECO had left
# 10 ps, and it detoured the merge root's nets into the cand registers, from
# -36.8 ps of setup to -237.7 ps (run P11g). This stage reads an extraction of
# the routed database, written as the final outputs write theirs (the final
# outputs read the same figures as sign-off in run P11g), repairs slew and
# capacitance, setup under final_setup_margin and hold under
# final_hold_margin, and legalizes only the cells that the repair adds or
# resizes. The nets whose pins changed or moved get new guides, every other
# net keeps its guide, and the signal nets are routed again along them. With
# nothing to mend it writes the database unchanged. It runs in rounds, each
# a stage of its own: run with STAGE set to the database before it, SPEF to
# that database's extraction, which flow/extract.tcl writes in a session of
# its own since extraction drops the router's patches from the database, and
# OUT to the name of the database that it writes.
source flow/common.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE) $corners
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
source $platform/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# ---------------------------------------------------------------- parameters
# The stage's own parameters, which no earlier stage reads. On run P11g's
# database, with only the changed nets routed again, one round that
# repaired setup to 0 ps left -8.3 ps at SS once routed and extracted (run
# P12e), and one round at 10 ps left -8.8 ps (run P12f); a second round at
# 10 ps met it (+0.8 ps, run P12h).
set final_hold_margin     5
set final_setup_margin    10

set block  [ord::get_db_block]
set out    $::env(OUT)
set report $build/reports/$out.rpt
file delete $report

report_functional $report "Routed and extracted, before the stage"

# Hold endpoints under the margin, with scan_en free as the flow reads the
# SDC, so that both modes count
proc hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend misses [format "%-90s %8.1f ps" [get_full_name [get_property $path endpoint]] \
                            [get_property $path slack]]
    }
    return $misses
}
# Setup misses in functional mode, as sign-off reads it
proc setup_misses {margin} {
    global scan_enable
    set_case_analysis 0 [get_ports $scan_enable]
    set misses {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend misses [format "%-90s %8.1f ps" [get_full_name [get_property $path endpoint]] \
                            [get_property $path slack]]
    }
    unset_case_analysis [get_ports $scan_enable]
    return $misses
}
proc report_misses {report when} {
    global final_hold_margin final_setup_margin
    set setup      [setup_misses $final_setup_margin]
    set hold       [hold_misses $final_hold_margin]
    set electrical [electrical_misses]
    set file [open $report a]
    puts $file "\nSetup endpoints under $final_setup_margin ps $when: [llength $setup]"
    foreach line [lrange $setup 0 29] { puts $file "  $line" }
    puts $file "Hold endpoints under $final_hold_margin ps $when: [llength $hold]"
    foreach line [lrange $hold 0 29] { puts $file "  $line" }
    puts $file [format "%-40s %10d" "slew and capacitance misses $when" $electrical]
    close $file
    return [expr {[llength $setup] + [llength $hold] + $electrical}]
}
set misses [report_misses $report "before the stage"]

if {!$misses} {
    write_stage $out
    return
}

# Pins and place of every net, to find the nets that the repair touches
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Scan registers are barred from the resizer (dont_use SDF*, since the flow
# swaps them by odb), so a setup path that the repair leaves under the margin
# and that starts at a scan register keeps that register's threshold: tile 4's
# in_valid path, which starts at its feeder's SDFHx1_ASAP7_75t_L and which no
# round of P12h changed, read +14.6 ps in flat timing with the register's SLVT
# twin where it read -2.6 ps (sta on P12h's sign-off netlists, SS). Such a
# register gets its SLVT twin, the same cell with the same pins in another
# threshold, when that raises the path's slack and leaves the functional hold
# paths that it launches at or above the hold margin; its shift-mode hold is
# left to the hold repair that follows, which reads scan_en free. A swap
# keeps the cell's place and pins, so it moves no wire. Run with scan_en held
# at 0. The paths are read into names first, since a swap invalidates the
# path objects.
proc swap_launch_registers {setup_margin hold_margin} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        if {![regexp {^SDFH.*_(L|R)$} [get_property $cell ref_name]]} continue
        set endpoint [get_property $path endpoint]
        lappend candidates [list [get_full_name $cell] [get_full_name $endpoint] \
                                [get_property $endpoint is_port] [get_property $path slack]]
    }
    set swaps {}
    set tried {}
    foreach candidate $candidates {
        lassign $candidate name endpoint_name is_port before
        if {$name in $tried} continue
        lappend tried $name
        set cell     [get_cells $name]
        set endpoint [expr {$is_port ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]
        set master   [get_property $cell ref_name]
        set twin     [regsub {_(L|R)$} $master _SL]
        if {![llength [get_lib_cells */$twin]]} {
            error "no SLVT twin $twin of the launch register $name"
        }
        replace_cell $cell $twin
        set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -from $cell -path_delay min] 0] slack]
        if {$after <= $before || $hold < $hold_margin} {
            replace_cell $cell $master
            continue
        }
        lappend swaps [format "%-60s %s to %s, %s from %.1f to %.1f ps, its hold %.1f ps" \
                           $name $master $twin $endpoint_name $before $after $hold]
    }
    return $swaps
}

# ---------------------------------------------------------------- repair
# The global router follows the edits, so that only the changed nets get new
# guides. Only the cells that the repair adds or resizes move in legalization.
set shapes_before [net_shapes]
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
set_global_routing_layer_adjustment [join $route_layers -] $layer_adjustment
global_route -start_incremental

repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports $scan_enable]
# Taking buffers out is left to the timing ECO: in the second round on run
# P11g's database the resizer crashed while it weighed a buffer's removal
# (signal 11 in estimateSlewsAfterBufferRemoval, run P12g). Rebuffering is
# left out too: it builds its trees from the incremental global route, which
# stopped the round on a net routed to one of its two pins (RSZ-0074, run
# P21a), and in run P21b every rebuffering attempt failed (RSZ-0075).
repair_timing -setup -setup_margin $final_setup_margin -max_passes $repair_passes -skip_buffer_removal \
    -skip_buffering
set launch_swaps [swap_launch_registers $final_setup_margin $final_hold_margin]
unset_case_analysis [get_ports $scan_enable]
# The hold repair keeps off the nets whose driver has less functional setup
# slack than a BUFx2 adds at SS, as the earlier stages' do (hold_repair.tcl)
source flow/hold_repair.tcl
lassign [protect_setup_nets [lindex $hold_protect_bounds 1] $final_hold_margin] kept_nets scan_splits

# A net is kept by its driver's worst setup slack over all of its loads, so a
# load on a short path behind a kept net could get no hold delay at all. Each
# load of a kept net that needs hold and has setup slack of its own for the
# split buffer and a repair buffer (45 and 60 ps at SS) gets a buffer, which
# the repair can pad.
set hold_split_bound 105
set split_candidates {}
sta::worst_slack_cmd min
foreach name $kept_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set slack [get_property [get_pins [$iterm getName]] slack_min]
        if {[string is double -strict $slack] && $slack < $final_hold_margin} { lappend split_candidates $iterm }
    }
}
set_case_analysis 0 [get_ports $scan_enable]
sta::worst_slack_cmd max
set split_loads {}
foreach iterm $split_candidates {
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {[string is double -strict $slack] && $slack >= $hold_split_bound} { lappend split_loads $iterm }
}
unset_case_analysis [get_ports $scan_enable]
set dbu [$block getDbUnitsPerMicron]
foreach iterm $split_loads {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $hold_scan_buffer -load_pins [get_pins [$iterm getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_load_split -net_name hold_load_split_net
}
if {[llength $kept_nets]} { set_dont_touch [get_nets $kept_nets] }
repair_timing -hold -hold_margin $final_hold_margin -max_buffer_percent 1
if {[llength $kept_nets]} { unset_dont_touch [get_nets $kept_nets] }
set file [open $report a]
puts $file [format "%-40s %10d" "nets kept from the hold repair" [llength $kept_nets]]
puts $file [format "%-40s %10d" "scan inputs given buffers" $scan_splits]
puts $file [format "%-40s %10d" "loads of kept nets needing hold" [llength $split_candidates]]
puts $file [format "%-40s %10d" "loads of kept nets given buffers" [llength $split_loads]]
close $file

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists master_before($name)]} continue
    if {$master_before($name) ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $name
}
detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

set shapes_after [net_shapes]
set changed {}
dict for {name pins} $shapes_after {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set new_buffers 0
foreach inst [$block getInsts] {
    if {![info exists master_before([$inst getName])]} { incr new_buffers }
}

# ---------------------------------------------------------------- route
# Every signal wire but the clock nets' is taken off, and the detailed router
# routes the design again along the guides, as the timing ECO does. With the
# other wires kept, the router stopped on a pin without an access point
# (DRT-1231) on a cell that the stage had not touched, in runs P19f, P20c and
# P21b, and with the wires of that cell's nets taken off too it left 562 and
# 708 violations (P19f, P20c).
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $build/reports/${out}_drc.rpt \
    -verbose 1

set markers [detailed_route_num_drvs]
if {$markers} {
    error "the stage's detailed route left $markers violations, listed in $build/reports/${out}_drc.rpt"
}
if {[check_antennas -report_file $build/reports/${out}_antennas.rpt]} {
    error "check_antennas found violations after the stage's detailed route"
}
global_connect
check_supplies

# ---------------------------------------------------------------- check
# The database is written before extraction, which drops the router's
# patches, and the extraction is read into each corner as the final outputs
# read it: extracted alone, the session read +10.0 ps of setup at SS where the
# final outputs read -8.8 ps on the same database (run P12f).
write_stage $out
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${out}_check.spef
foreach corner $corners {
    read_spef -corner $corner $build/${out}_check.spef
}
report_functional $report "Routed and extracted, after the stage"
set file [open $report a]
puts $file [format "\n%-40s %10d" "cells added" $new_buffers]
puts $file [format "%-40s %10d" "nets given new guides" [llength $changed]]
puts $file [format "%-40s %10d" "signal nets routed again" $cleared]
puts $file [format "%-40s %10d" "launch registers swapped to SLVT" [llength $launch_swaps]]
foreach line $launch_swaps { puts $file "  $line" }
close $file
report_misses $report "after the stage"
