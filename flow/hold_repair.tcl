# -----------------------------------------------------------------------------
# hold_repair.tcl : hold repair with the kit's delay cells, then buffers
# -----------------------------------------------------------------------------

# The platform bars every *xp* cell, the kit's hold buffers (HB1xp67 to
# HB4xp67) among them, so the hold repair chose BUFx2_ASAP7_75t_R, which
# gave 11.7 to 12.8 ps at FF in a chain (run P10d), and the top took 10,743
# of them in its clock tree stage (run P16b). With the RVT delay cells freed
# the repair chooses HB4xp67_ASAP7_75t_R (its delay over area is the
# highest), whose Liberty gives 45.1 ps at FF and 88.1 ps at SS at a 20 ps
# input and 1.44 fF, against BUFx2's 23.5 and 44.8 ps, for 1.4 times the
# area. The repair inserts a buffer only where the path's setup slack over
# the margin exceeds the buffer's own delay, so a second pass with the
# delay cells barred again mends what the first could not, with BUFx2.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The ECO takes a surplus hold buffer out against a bound on its delay at FF
# (hold_buffer_bound for buffers). For the delay cells it is HB4xp67's
# Liberty delay at FF into 2.88 fF at a 20 ps input (52.3 ps), with the 8 ps
# of wire that the buffers' bound leaves over their 12.8 ps.
set hold_delay_cell_bound 60

proc hold_delay_cell_objects {} {
    global hold_delay_cells
    set cells {}
    foreach name $hold_delay_cells {
        set found [get_lib_cells -quiet */$name]
        if {![llength $found]} { error "no Liberty cell $name is loaded" }
        lappend cells {*}$found
    }
    return $cells
}

# Hold buffers of each master in the design, as a list of name and count
proc hold_buffer_masters {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

# Setup slack that each pass keeps
# The repair weighs a buffer's delay at the hold corner against the setup
# slack, and HB4xp67 gave 45 ps at FF but 123 to 172 ps at SS on the paths
# that its buffers put at -100 to -161 ps in run P19b's clock tree stage. The
# margins cover that spread for the delay cells and BUFx2's (23.5 and 44.8
# ps) for the buffers.
set hold_setup_margins {120 25}

# Nets kept from each pass
# The margins above do not hold the setup slack of every path: the repair
# reads, on a driver's net, the best setup slack among the loads that need
# hold, and takes a change back only where it lowers the design's worst
# setup slack, which the scan enable's paths hold at about -400 ps while
# scan_en is free. A scan input and a gate on a long path then share one
# delay cell: in run P20b's clock tree stage an HB4xp67 of 199.5 ps at SS
# stood after heap level 2's write_node register ahead of its scan
# neighbour's input and an inverter on the path into level 3's pending
# gate (-199.5 ps), where the margin had been raised to 170 ps. So each pass
# keeps off the nets whose driver has less functional setup slack at SS
# than the most its cell adds there (204 ps for HB4xp67, run P20a, and 45
# ps for BUFx2), with 11 and 15 ps over, and a scan input on such a net
# that needs hold first gets a buffer of its own, so that its hold is
# mended behind that buffer.
set hold_protect_bounds {215 60}
set hold_scan_buffer    BUFx2_ASAP7_75t_R

# Nets whose driver has less functional setup slack than a bound, as a list
# of net names, with the scan inputs on them that need hold given buffers of
# their own; returns the nets and the count of scan buffers
proc protect_setup_nets {bound margin} {
    global scan_enable hold_scan_buffer
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set_case_analysis 0 [get_ports $scan_enable]
    sta::worst_slack_cmd max
    set critical {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set slack [get_property [get_pins [$iterm getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $bound} { lappend critical $net }
        }
    }
    unset_case_analysis [get_ports $scan_enable]
    sta::worst_slack_cmd min
    set scan_inputs {}
    foreach net $critical {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI" || ![$iterm isInputSignal]} continue
            set slack [get_property [get_pins [$iterm getName]] slack_min]
            if {[string is double -strict $slack] && $slack < $margin} { lappend scan_inputs $iterm }
        }
    }
    foreach iterm $scan_inputs {
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $hold_scan_buffer -load_pins [get_pins [$iterm getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_hold_split -net_name scan_hold_split_net
    }
    set names [lsort -unique [lmap net $critical { $net getName }]]
    return [list $names [llength $scan_inputs]]
}

# Both passes, with the masters that each left in the design appended to a
# report
proc repair_hold_in_two_passes {margin percent report} {
    global hold_setup_margins
    global hold_protect_bounds
    lassign $hold_setup_margins delay_margin buffer_margin
    lassign $hold_protect_bounds delay_bound buffer_bound
    set cells [hold_delay_cell_objects]
    set before [hold_buffer_masters]
    lassign [protect_setup_nets $delay_bound $margin] kept split_first
    if {[llength $kept]} { set_dont_touch [get_nets $kept] }
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -setup_margin $delay_margin -max_buffer_percent $percent
    set_dont_use $cells
    if {[llength $kept]} { unset_dont_touch [get_nets $kept] }
    set kept_first [llength $kept]
    set first [hold_buffer_masters]
    lassign [protect_setup_nets $buffer_bound $margin] kept split_second
    if {[llength $kept]} { set_dont_touch [get_nets $kept] }
    repair_timing -hold -hold_margin $margin -setup_margin $buffer_margin -max_buffer_percent $percent
    if {[llength $kept]} { unset_dont_touch [get_nets $kept] }
    set second [hold_buffer_masters]
    set file [open $report a]
    puts $file [format "%-40s %10d" "nets kept from the delay cells" $kept_first]
    puts $file [format "%-40s %10d" "scan inputs given buffers, first pass" $split_first]
    puts $file [format "%-40s %10d" "nets kept from the buffers" [llength $kept]]
    puts $file [format "%-40s %10d" "scan inputs given buffers, second pass" $split_second]
    foreach {label counts} [list "before hold repair" $before "after the delay cells" $first "after the buffers" $second] {
        dict for {master count} $counts {
            puts $file [format "%-40s %10d %s" "hold buffers $label" $count $master]
        }
    }
    close $file
}
