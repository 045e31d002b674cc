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

# Both passes, with the masters that each left in the design appended to a
# report
proc repair_hold_in_two_passes {margin percent report} {
    global hold_setup_margins
    lassign $hold_setup_margins delay_margin buffer_margin
    set cells [hold_delay_cell_objects]
    set before [hold_buffer_masters]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -setup_margin $delay_margin -max_buffer_percent $percent
    set_dont_use $cells
    set first [hold_buffer_masters]
    repair_timing -hold -hold_margin $margin -setup_margin $buffer_margin -max_buffer_percent $percent
    set second [hold_buffer_masters]
    set file [open $report a]
    foreach {label counts} [list "before hold repair" $before "after the delay cells" $first "after the buffers" $second] {
        dict for {master count} $counts {
            puts $file [format "%-40s %10d %s" "hold buffers $label" $count $master]
        }
    }
    close $file
}
