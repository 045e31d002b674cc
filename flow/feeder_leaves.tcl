# -----------------------------------------------------------------------------
# feeder_leaves.tcl : delay ahead of early feeder-strip clock leaves
# -----------------------------------------------------------------------------

# The strip's clock branch brings the feeder registers' mean arrival to that
# of all registers, but its leaves lost the tree builder's delay buffers, so
# the leaves of ungated registers came up to 130 ps before those behind the
# feeder's clock gates (run P9, clock tree). Each leaf whose registers arrive
# early gets a delay buffer ahead of it, one a round, until it is within half
# a buffer. The clock tree stage runs it once the strip's branch is balanced,
# so that global route repairs hold on balanced leaves (run P9 left 527 hold
# misses there, most of them at the strip's registers), and the ECO runs it
# again inside its incremental route on the routed parasitics.

# Mean arrival of the rising edge at clock pins at one corner, in ps
proc mean_arrival {pins corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set times {}
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[lindex [$path tag] 1] eq $corner} { lappend times [$path arrival] }
            }
            $paths finish
        }
        if {![llength $times]} continue
        set total [expr {$total + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        incr count
    }
    if {!$count} { error "no clock arrives at the pins given" }
    return [expr {1e12 * $total / $count}]
}

# Flop clock pins below a leaf, through buffers and clock gates
proc leaf_registers {leaf} {
    set pins {}
    set nets [list [[$leaf findITerm Y] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend pins [get_pins [$iterm getName]]
            } elseif {[regexp {^ICG} $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^BUF} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

# The delay buffer that drives a leaf alone is taken out, and the leaf joins
# the net ahead of it; returns 0 where the leaf has none
proc remove_leaf_delay {leaf} {
    set input  [$leaf findITerm A]
    set net    [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} { return 0 }
    set buffer [$driver getInst]
    if {![string match feeder_leaf_delay_* [$buffer getName]]} { return 0 }
    set upstream [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upstream
    return 1
}

# Delay buffers ahead of the early leaves until each is within half a buffer
# of the registers' mean less the lead, and out from ahead of a leaf that is
# a whole buffer late; with a report of each leaf. With placement parasitics (the clock
# tree stage) they are estimated again after each round.
proc balance_feeder_leaves {report_file {placement 0} {lead 0.0}} {
    global clock_delay_step clock_delay_buffer
    set block [ord::get_db_block]
    set registers {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        if {[regexp {^(SDF|DFF)} [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} { lappend registers $pin }
    }
    sta::worst_slack_cmd max
    set mean   [mean_arrival $registers SS]
    set target [expr {$mean - $lead}]

    # Each leaf, past the delay buffers that an earlier run put ahead of it
    set leaves {}
    foreach net [$block getNets] {
        if {![string match core_clk_feeder_bank_*_net [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set leaf [$iterm getInst]
            while {[string match feeder_leaf_delay_* [$leaf getName]]} {
                set loads {}
                foreach load [[[$leaf findITerm Y] getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend loads [$load getInst] }
                }
                if {[llength $loads] != 1} {
                    error "delay buffer [$leaf getName] drives [llength $loads] loads"
                }
                set leaf [lindex $loads 0]
            }
            lappend leaves $leaf
        }
    }
    if {![llength $leaves]} {
        error "no leaf hangs on the feeder branch"
    }

    set leaf_file [open $report_file w]
    puts $leaf_file [format "%-28s %10.1f ps" "register mean arrival, SS" $mean]
    puts $leaf_file [format "%-28s %10.1f ps" "leaf target, SS" $target]
    set inserted 0
    set removed  0
    set first [llength [get_cells -quiet feeder_leaf_delay_*]]
    foreach leaf $leaves {
        set leaf_pins($leaf) [leaf_registers $leaf]
        set leaf_before($leaf) [mean_arrival $leaf_pins($leaf) SS]
    }
    for {set round 0} {$round < 12} {incr round} {
        set added 0
        foreach leaf $leaves {
            set early [expr {$target - [mean_arrival $leaf_pins($leaf) SS]}]
            if {$early < -$clock_delay_step && [remove_leaf_delay $leaf]} {
                incr removed
                incr added
                continue
            }
            if {$early <= $clock_delay_step / 2.0} continue
            set input [$leaf findITerm A]
            lassign [$leaf getLocation] x y
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$input getName]] \
                -location [list [expr {double($x) / [$block getDbUnitsPerMicron] - 0.5}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
                -buffer_name feeder_leaf_delay_[expr {$first + $inserted}] \
                -net_name feeder_leaf_delay_net_[expr {$first + $inserted}]
            incr inserted
            incr added
        }
        if {$placement} { estimate_parasitics -placement }
        sta::worst_slack_cmd max
        if {!$added} break
    }
    foreach leaf $leaves {
        puts $leaf_file [format "%-40s %5d registers %8.1f ps early, then %6.1f" [$leaf getName] [llength $leaf_pins($leaf)] \
            [expr {$target - $leaf_before($leaf)}] [expr {$target - [mean_arrival $leaf_pins($leaf) SS]}]]
    }
    puts $leaf_file [format "%-28s %10d" "delay buffers added" $inserted]
    puts $leaf_file [format "%-28s %10d" "delay buffers removed" $removed]
    close $leaf_file
    return $inserted
}
