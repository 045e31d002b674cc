# -----------------------------------------------------------------------------
# clock_skew.tcl : clock gate groups moved along the tree by their setup slack
# -----------------------------------------------------------------------------
#
# The tree builder balances the clock gates' clock pins with the registers
# and only roughly the registers behind the gates. In run P19c's routed
# database heap level 1's stage registers, behind g_stage[1]'s gate, stood
# at 512.8 ps and the node registers that they write at 407 ps (one tree
# buffer less ahead of their gates): 67 ps of skew on a path that met timing
# at zero skew by 34 ps and ended at -32.7 ps. Here each group of registers,
# the flops behind one clock gate or on one leaf buffer of the ungated tree
# that drives flops alone, moves by one step a round where that raises the
# worse of its two setup slacks:
#
#   launch  the worst slack of the paths that start at the group and end
#           outside it (at another group, a macro or a port)
#   capture the worst slack of the paths that end at the group and start
#           outside it
#
# Paths inside one group do not move with it and are not read. A group
# moves later by a delay buffer ahead of its gate's clock pin (or its leaf's
# input), and earlier by taking its pin off the net of the buffer that
# drives it onto that buffer's input net, where that buffer stands within
# clock_skew_reach um. A move is made where the worse of the two slacks,
# with the step's delay read from the tree, gains at least
# clock_skew_gain ps; a group moves at most clock_skew_steps times. Groups
# on the feeder strip's branch, groups with a port register and groups
# whose worse slack is above clock_skew_window are left alone, since the
# strip and the ports are balanced to the register mean for their budgets.
#
# A move may not take the hold slack of a path between groups under
# clock_skew_hold_keep ps at either corner: a later group loses its step on
# the paths that end at it, an earlier one on the paths that start at it.
# Without that bound (run P20a) 331 groups moved later, the hold repair then
# padded the short branches of long paths into them with delay cells of 130
# to 200 ps at SS, and the stage ended at -230.5 ps in the heap, where the
# same stage without moves had ended at -186.2 ps on one such path (run
# P19c). At 5 ps (runs P20b and P20c) the leaves that clock the merge
# leaves' head registers, at -111 to -139 ps of capture slack before the
# stage's repair and 32 to 40 ps of hold, moved one to three steps of 24
# to 30 ps, most of them one, since a further step would have left less
# hold than the bound, and the heads' routed paths from the leaves' output
# registers ran at -75.5 ps with 90 ps of skew (P20c). The hold repair now keeps off the nets of
# setup-critical drivers (hold_repair.tcl), so the bound lets a move leave
# up to 30 ps of hold to it, a little under one delay cell at FF. Scan
# inputs are left out of the hold bound, since their links end at the scan
# input alone and take hold cells of their own. Hold is repaired after this
# step.

set clock_skew_window  40.0
set clock_skew_gain     3.0
set clock_skew_steps      5
set clock_skew_reach     40.0
set clock_skew_rounds     6
set clock_skew_hold_keep -30.0
set clock_skew_hold_window 40.0

# Flop clock pins below an instance's output, through buffers only
proc skew_group_flops {inst output} {
    set pins {}
    set nets [list [[$inst findITerm $output] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend pins [$iterm getName]
            } elseif {[regexp {^ICG} $master]} {
                return {}
            } elseif {[$load findITerm Y] ne "NULL" && [[$load getMaster] getType] eq "CORE"} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $pins
}

# Whether a clock net lies below the feeder strip's branch
proc skew_on_strip {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[string match core_clk_feeder_* [$net getName]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Rising arrival at a pin, latest at SS, in ps
proc skew_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "SS"} { lappend times [$path arrival] }
    }
    $paths finish
    if {![llength $times]} { error "no clock arrives at $pin at SS" }
    return [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
}

# The groups: handle pin -> flop clock pins
proc skew_groups {port_registers} {
    set block  [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set handle [$inst findITerm CLK]
            set pins   [skew_group_flops $inst GCLK]
        } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
            set handle [$inst findITerm A]
            set pins   [skew_group_flops $inst Y]
            # A leaf that drives a clock gate moves that gate's group too
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    set pins {}
                    break
                }
            }
        } else {
            continue
        }
        if {![llength $pins] || [$handle getNet] eq "NULL"} continue
        if {[skew_on_strip [$handle getNet]]} continue
        set ported 0
        foreach pin $pins {
            if {[dict exists $port_registers [lindex [split $pin /] 0]]} { set ported 1; break }
        }
        if {$ported} continue
        dict set groups [$handle getName] $pins
    }
    return $groups
}

# Launch and capture slack of each group, from paths between groups
proc skew_slacks {groups window} {
    set group_of [dict create]
    dict for {handle pins} $groups {
        foreach pin $pins { dict set group_of [lindex [split $pin /] 0] $handle }
    }
    set launch  [dict create]
    set capture [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 40000 -endpoint_path_count 6 \
                      -unique_paths_to_endpoint -slack_max $window] {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set from  ""
        set to    ""
        if {![get_property $start is_port]} {
            set name [[sta::sta_to_db_inst [$start instance]] getName]
            if {[dict exists $group_of $name]} { set from [dict get $group_of $name] }
        }
        if {![get_property $end is_port]} {
            set name [[sta::sta_to_db_inst [$end instance]] getName]
            if {[dict exists $group_of $name]} { set to [dict get $group_of $name] }
        }
        if {$from ne "" && $from eq $to} continue
        if {$from ne "" && (![dict exists $launch $from] || $slack < [dict get $launch $from])} {
            dict set launch $from $slack
        }
        if {$to ne "" && (![dict exists $capture $to] || $slack < [dict get $capture $to])} {
            dict set capture $to $slack
        }
    }
    # Hold, over both corners, scan inputs left out
    global clock_skew_hold_window
    set launch_hold  [dict create]
    set capture_hold [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 40000 -endpoint_path_count 6 \
                      -unique_paths_to_endpoint -slack_max $clock_skew_hold_window] {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        if {![get_property $end is_port] && [get_property $end lib_pin_name] in {SI SE}} continue
        set from  ""
        set to    ""
        if {![get_property $start is_port]} {
            set name [[sta::sta_to_db_inst [$start instance]] getName]
            if {[dict exists $group_of $name]} { set from [dict get $group_of $name] }
        }
        if {![get_property $end is_port]} {
            set name [[sta::sta_to_db_inst [$end instance]] getName]
            if {[dict exists $group_of $name]} { set to [dict get $group_of $name] }
        }
        if {$from ne "" && $from eq $to} continue
        if {$from ne "" && (![dict exists $launch_hold $from] || $slack < [dict get $launch_hold $from])} {
            dict set launch_hold $from $slack
        }
        if {$to ne "" && (![dict exists $capture_hold $to] || $slack < [dict get $capture_hold $to])} {
            dict set capture_hold $to $slack
        }
    }
    return [list $launch $capture $launch_hold $capture_hold]
}

# One round of moves; returns the lines of the moves made
proc skew_round {groups round} {
    global clock_skew_window clock_skew_gain clock_skew_steps clock_skew_reach
    global clock_delay_buffer skew_moves
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    global clock_skew_hold_keep clock_skew_hold_window
    lassign [skew_slacks $groups $clock_skew_window] launch capture launch_hold capture_hold
    set lines {}
    set index [llength [get_cells -quiet core_clk_skew_delay_*]]
    set later_step [skew_mean_step]
    set rewires {}
    dict for {handle pins} $groups {
        set l [expr {[dict exists $launch  $handle] ? [dict get $launch  $handle] : $clock_skew_window}]
        set c [expr {[dict exists $capture $handle] ? [dict get $capture $handle] : $clock_skew_window}]
        set lh [expr {[dict exists $launch_hold  $handle] ? [dict get $launch_hold  $handle] : $clock_skew_hold_window}]
        set ch [expr {[dict exists $capture_hold $handle] ? [dict get $capture_hold $handle] : $clock_skew_hold_window}]
        set worse [expr {min($l, $c)}]
        if {$worse >= $clock_skew_window} continue
        if {![dict exists $skew_moves $handle]} { dict set skew_moves $handle 0 }
        set moves [dict get $skew_moves $handle]
        set iterm [$block findITerm $handle]
        set net   [$iterm getNet]
        if {$l < $c && $moves > -$clock_skew_steps} {
            # Earlier: onto the input net of the buffer that drives the pin
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            set input  [$buffer findITerm A]
            if {$input eq "NULL" || [[$buffer getMaster] getType] ne "CORE"} continue
            set upstream [$input getNet]
            if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} continue
            set name  [$buffer getName]
            set step  [expr {[skew_arrival $name/Y] - [skew_arrival $name/A]}]
            if {min($l + $step, $c - $step) < $worse + $clock_skew_gain} continue
            if {$lh - $step < $clock_skew_hold_keep} continue
            lassign [[$iterm getInst] getLocation] x y
            set source [[$upstream getFirstOutput] getInst]
            lassign [$source getLocation] sx sy
            if {abs($x - $sx) + abs($y - $sy) > $clock_skew_reach * $dbu} continue
            lappend rewires [list $iterm $upstream]
            dict set skew_moves $handle [expr {$moves - 1}]
            lappend lines [format "round %d  %-64s launch %7.1f capture %7.1f hold %6.1f  earlier %5.1f ps past %s" \
                               $round $handle $l $c $lh $step $name]
        } elseif {$c < $l && $moves < $clock_skew_steps} {
            # Later: a delay buffer ahead of the pin
            set step $later_step
            if {min($l - $step, $c + $step) < $worse + $clock_skew_gain} continue
            if {$ch - $step < $clock_skew_hold_keep} continue
            lassign [[$iterm getInst] getLocation] x y
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $handle] \
                -location [list [expr {double($x) / $dbu - 0.5}] [expr {double($y) / $dbu}]] \
                -buffer_name core_clk_skew_delay_$index -net_name core_clk_skew_delay_net_$index
            incr index
            dict set skew_moves $handle [expr {$moves + 1}]
            lappend lines [format "round %d  %-64s launch %7.1f capture %7.1f hold %6.1f  later by %5.1f ps" \
                               $round $handle $l $c $ch $step]
        }
    }
    # The earlier moves are database edits, made after every insertion of
    # the round, since the resizer's insertion stops (EST-0104) on parasitics
    # that such an edit has left to estimate
    foreach rewire $rewires {
        lassign $rewire iterm upstream
        $iterm disconnect
        $iterm connect $upstream
    }
    return $lines
}

# Mean delay of the skew delay buffers in the design, in ps, or 30 ps while
# there are none (the kit's BUFx2 gave 23 to 38 ps ahead of a leaf or a
# gate in the first build of run P20a)
proc skew_mean_step {} {
    set cells [get_cells -quiet core_clk_skew_delay_*]
    if {![llength $cells]} { return 30.0 }
    set total 0.0
    foreach cell $cells {
        set name [get_full_name $cell]
        set total [expr {$total + [skew_arrival $name/Y] - [skew_arrival $name/A]}]
    }
    return [expr {$total / [llength $cells]}]
}

# Registers on paths from the input ports or to the output ports, by their
# database names
proc skew_port_registers {} {
    global scan_enable
    set names  [dict create]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [list core_clk cfg_clk $scan_enable]} { lappend inputs $port }
    }
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $end is_port]} { dict set names [[sta::sta_to_db_inst [$end instance]] getName] 1 }
    }
    foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $start is_port]} { dict set names [[sta::sta_to_db_inst [$start instance]] getName] 1 }
    }
    return $names
}

# Runs the rounds, legalizing the new buffers after each; writes the moves
# to the report and returns their count
proc move_clock_groups {report} {
    global clock_skew_rounds skew_moves
    set skew_moves [dict create]
    set groups [skew_groups [skew_port_registers]]
    set file [open $report a]
    puts $file [format "\n%-40s %10d" "register groups that may move" [dict size $groups]]
    close $file
    set total 0
    for {set round 0} {$round < $clock_skew_rounds} {incr round} {
        set lines [skew_round $groups $round]
        detailed_placement
        estimate_parasitics -placement
        set file [open $report a]
        foreach line $lines { puts $file "  $line" }
        puts $file [format "%-40s %10d" "group moves, round $round" [llength $lines]]
        close $file
        incr total [llength $lines]
        if {![llength $lines]} break
    }
    return $total
}
