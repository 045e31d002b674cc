# -----------------------------------------------------------------------------
# eco_top.tcl : timing ECO on the top's routed database
# -----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
read_stage 14_vt $corners
source $platform/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach corner $corners {
    read_spef -corner $corner $build/13_final.spef
}

set block  [ord::get_db_block]
set report $build/reports/15_eco.rpt
file delete $report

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

report_functional $report "Routed, before the ECO"
utl::redirectFileAppendBegin $report
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

# ---------------------------------------------------------------- repair
# Only cells that the repair adds or resizes may move: every other cell is
# locked through legalization and placed again after it. The repairs time
# the extracted parasitics inside an incremental global route, which gives
# new guides to the nets that they change and keeps the guides of every
# other net, which the database holds from the global route stage.
set shapes_before [net_shapes]
remove_fillers
set_global_routing_layer_adjustment [join $route_layers -] $layer_adjustment
global_route -start_incremental
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- clock
# The clock tree stage met the tiles' registers to the top's registers on
# placement parasitics. Routed, the tiles came 30 to 36 ps early (run P10b,
# extracted), which cost setup at the tiles' inputs and hold at the merge
# leaves' inputs from the tiles, so delay goes ahead of the tile branch's
# root until the two means are within half a delay buffer.
source flow/feeder_leaves.tcl
source flow/hold_repair.tcl
source $build/tile_latency.tcl
set core_registers {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} { lappend core_registers $pin }
}
set tile_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name == $tile_master"] -filter "name == core_clk"]
proc tile_offset {} {
    global core_registers tile_clock_pins tile_latency
    sta::worst_slack_cmd max
    expr {[mean_arrival $core_registers SS] - [mean_arrival $tile_clock_pins SS] - $tile_latency(SS)}
}
# The register tree's delay buffers stay. Up to run P19c this stage took
# out each one whose registers all came late on the extraction; the clock
# tree stage now sets each group of registers by its setup slack
# (clock_skew.tcl), so a late group is there by design. (In run P19d the
# step took out eight, 282 registers.)
set tile_offset_before [tile_offset]
set tile_delays 0
while {[tile_offset] > $clock_delay_step / 2.0 && $tile_delays < 6} {
    set head [$block findInst core_clk_tile_root]
    lassign [$head getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins core_clk_tile_root/A] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron] - 0.5}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name core_clk_tile_eco_delay_$tile_delays -net_name core_clk_tile_eco_delay_net_$tile_delays
    incr tile_delays
}
set file [open $report a]
puts $file [format "\n%-40s %10.1f ps" "tiles' registers early, SS, before" $tile_offset_before]
puts $file [format "%-40s %10.1f ps" "tiles' registers early, SS, after" [tile_offset]]
puts $file [format "%-40s %10d" "delay buffers ahead of the tile branch" $tile_delays]
close $file

# The strip's registers launch into the tiles' inputs, whose budget of 120 ps
# counts from the mean clock arrival at the tiles' registers, the tightest
# budget of the strip (tile 4's in_valid at -6.1 ps on the extracted database
# of run P10b). The bank ports' inputs that the strip captures have 360 ps,
# and hold at the tiles' inputs kept 53 ps at FF, so the strip's leaves are
# brought to 20 ps ahead of the register mean, within the 45.5 ps that port
# registers may lie off it.
set feeder_clock_lead 20.0
balance_feeder_leaves $build/reports/15_feeder_leaves.rpt 0 $feeder_clock_lead

# ---------------------------------------------------------------- hold buffers
# The clock tree stage repaired hold on placement parasitics and on the clock
# before the steps above moved the tiles and the strip. On the extracted
# database of run P10d, 9,666 hold buffers stood in the top, and about half
# of them lay on paths with more hold slack than a buffer's delay over the
# margin (the strip's bank inputs kept up to 37 ps behind four buffers). They
# crowd the strip and the merge band, where the ECO's own buffers then
# overflowed the global route. A hold buffer is taken out when the worst hold
# slack through its output, less the bound on one buffer's delay, stays at
# the ECO's hold margin; slack is read again after each
# removal, so that removals along one chain add up. Taking a buffer out only
# shortens paths, so setup cannot lose by it.
#
# A buffer is taken out through the database, its loads joining its input
# net, as the delay buffers above are. The resizer's remove_buffers, inside
# the incremental global route, stopped on GRT-0703 at its first hold buffer
# (runs P12c and P19c): it updates the merged net's route from segments that
# do not reach the loads' pins. A buffer whose output drives a port, or
# whose input is not driven by a cell, stays. Returns whether it was taken
# out.
proc bypass_buffer {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} { return 0 }
    if {[$input getFirstOutput] eq "NULL" && ![llength [$input getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 1
}
proc remove_surplus_hold_buffers {keep bound} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
            lappend candidates [$inst getName]
        }
    }
    set removed 0
    foreach name $candidates {
        set pin [get_pins -quiet $name/Y]
        if {$pin eq ""} {
            error "hold buffer $name has no output pin Y"
        }
        set slack [get_property $pin slack_min]
        set limit [expr {[string match HB* [[[$block findInst $name] getMaster] getName]] ? $::hold_delay_cell_bound : $bound}]
        if {![string is double -strict $slack] || $slack - $limit < $keep} continue
        if {[bypass_buffer [$block findInst $name]]} { incr removed }
    }
    return [list [llength $candidates] $removed]
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [remove_surplus_hold_buffers $eco_hold_margin $hold_buffer_bound] hold_buffers surplus
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $report a]
puts $file [format "\n%-40s %10d" "hold buffers before" $hold_buffers]
puts $file [format "%-40s %10d" "hold buffers taken out as surplus" $surplus]
puts $file [format "%-40s %10.1f ps" "worst hold before" $hold_before]
puts $file [format "%-40s %10.1f ps" "worst hold after" $hold_after]
close $file

repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
unset_case_analysis [get_ports $scan_enable]
repair_hold_in_two_passes $eco_hold_margin $hold_buffer_percent $report
report_functional $report "After the ECO's repair, extracted parasitics and estimates on new nets"

proc legalize_changed {} {
    global master_before
    set block  [ord::get_db_block]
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
}
legalize_changed

# Nets whose pins changed or moved
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_shapes] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# The changed nets lose their wires and get new guides. A full global route
# here, as in runs P11g and P15c, routed every net afresh and detoured the
# merge root's nets into the cand registers down a channel between the tiles
# (-177.3 ps in P15c, against +6.8 ps on the extraction and estimates), so
# the other nets keep the guides that their routed wires followed.
proc route_changed {before} {
    set block [ord::get_db_block]
    set changed [changed_nets $before]
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    return $changed
}
set changed [llength [route_changed $shapes_before]]

# The changed nets' new guides are not repaired here: a design repair on
# their global routes stopped on RSZ-0074 (a rebuffered net whose route
# reached one of its two pins, run P19d). The last ECO rounds
# (last_eco_top.tcl) repair slew, capacitance and timing on the extraction
# of the routed result.
set file [open $report a]
puts $file [format "%-40s %10d" "nets given new guides" $changed]
close $file

# Every signal wire is taken off and the detailed router routes the design
# again along the guides. Kept wires left pins of untouched cells without an
# access point (DRT-1231) in runs P11b to P11f. The clock nets keep their
# routes, so that the clock delays that the hold repair above read from the
# extraction stand: rerouted too, they moved the capture clock of scan links
# by up to 24 ps at FF (run P10b, 360 hold misses at sign-off). A clock net
# whose pins the clock steps above changed lost its wires with the changed
# nets and has a new guide.
set kept_clock_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        incr kept_clock_nets
        continue
    }
    odb::dbWire_destroy [$net getWire]
}
set file [open $report a]
puts $file [format "%-40s %10d" "clock nets that keep their routes" $kept_clock_nets]
close $file

# ---------------------------------------------------------------- route
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $build/reports/15_eco_drc.rpt \
    -verbose 1

set markers [detailed_route_num_drvs]
if {$markers} {
    error "the ECO's detailed route left $markers violations, listed in $build/reports/15_eco_drc.rpt"
}
if {[check_antennas -report_file $build/reports/15_eco_antennas.rpt]} {
    error "check_antennas found violations after the ECO's detailed route"
}
global_connect
check_supplies


write_stage 15_eco
