# -----------------------------------------------------------------------------
# scan_stitch_top.tcl : top scan chains by clock, in placement order
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 7_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and repeaters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops by clock and position
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match ${scan_flop}_* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no scan chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# Chain order
# A clock's flops are cut into two upright strips per chain, each holding the
# same number of flops, and each pair is walked down its first strip and up
# its second. A chain then starts and ends near the north edge, where its
# ports are, whatever the spread of its flops across the column and bands.
# Within a strip the walk goes row band by row band, across and back. Sorted
# by height alone, the chains crossed their strip's whole width between most
# neighbours, and in the feeder strip they made 44% of the wire (run P18c).
set scan_row_band [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set chains {}
dict for {clock ports} $scan_chains {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count   [llength $members]
    set strips  [expr {2 * [llength $ports]}]
    set ordered {}
    for {set s 0} {$s < $strips} {incr s} {
        set strip [lrange $members [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
        set bands [dict create]
        foreach flop $strip {
            dict lappend bands [expr {[lindex $flop 2] / $scan_row_band}] $flop
        }
        set direction [expr {$s % 2 ? "-increasing" : "-decreasing"}]
        set across    0
        foreach band [lsort -integer $direction [dict keys $bands]] {
            set order [expr {$across % 2 ? "-decreasing" : "-increasing"}]
            foreach flop [lsort -integer $order -index 1 [dict get $bands $band]] {
                lappend ordered [lindex $flop 0]
            }
            incr across
        }
    }
    set c 0
    foreach port $ports {
        set first [expr {$c * $count / [llength $ports]}]
        set last  [expr {($c + 1) * $count / [llength $ports] - 1}]
        set chain [lrange $ordered $first $last]
        if {[llength $chain] > $scan_chain_limit} {
            error "$count $clock flops need a chain of [llength $chain], over the limit of $scan_chain_limit"
        }
        lappend chains [list $port $clock $chain]
        incr c
    }
}

# Stitching
# SDFH gives only QN, so each flop shifts in the inverse of its neighbour. A
# chain of odd length ends in an inverter, so that every chain is
# non-inverting end to end.
set enable [[$block findBTerm $scan_enable] getNet]
foreach chain $chains {
    lassign $chain port clock members
    set input  [$block findBTerm "$scan_in\[$port\]"]
    set output [$block findBTerm "$scan_out\[$port\]"]
    set net    [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in\[$port\]"]
        $input connect $net
    }
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    if {[llength $members] % 2} {
        set last     [lindex $members end]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_inverter_$port"]
        $inverter setLocation {*}[$last getLocation]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_inverted_$port"]
        [$inverter findITerm Y] connect $net
    }

    # The RTL ties scan_out low, and the tie cell goes once it drives nothing
    set tie [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
        odb::dbInst_destroy $cell
    }
}

# ---------------------------------------------------------------- scan enable tree
# With scan_en left free the enable is timed at the functional clock, and
# the placer's repair strings its 9,000 loads into a chain of repeaters,
# about 2 ns long. The chain is taken out, and the loads are grouped on a
# fine grid, each group driven by one buffer at its centre, and the groups
# again on two coarser grids. The trunk from the port is left to
# repair_design.
set enable_buffers {}
set nets [list $enable]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend enable_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $enable_buffers]} {
    remove_buffers {*}$enable_buffers
}

# Loads of a net grouped on a grid, each group moved behind a new buffer
proc buffer_groups {net grid master prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set step  [expr {round($grid * $dbu)}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        dict lappend groups "[expr {$x / $step}],[expr {$y / $step}]" [list $iterm $x $y]
    }
    set count 0
    dict for {cell members} $groups {
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
        set output [odb::dbNet_create $block ${prefix}_net_$count]
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr count
    }
    return $count
}

set leaf_buffers   [buffer_groups $enable 5.4  BUFx4f_ASAP7_75t_R  scan_enable_leaf]
set middle_buffers [buffer_groups $enable 21.6 BUFx12f_ASAP7_75t_R scan_enable_middle]
set branch_buffers [buffer_groups $enable 86.4 BUFx16f_ASAP7_75t_R scan_enable_branch]
global_connect

# Chain map
# QN of the k-th flop (from 0) holds scan_in of k + 1 shifts before, inverted
# when k is even.
set map [open $build/8_scan_chains.txt w]
set report [open $build/reports/8_scan_stitch.rpt w]
foreach chain $chains {
    lassign $chain port clock members
    set inverter [expr {[llength $members] % 2 ? "inverter" : "none"}]
    puts $report [format "chain %2d  %-8s %s\[%d\] -> %s\[%d\]  %4d flops  end %s" \
        $port $clock $scan_in $port $scan_out $port [llength $members] $inverter]
    puts $map "chain $port $scan_in\[$port\] $scan_out\[$port\] [llength $members] $inverter"
    set k 0
    foreach flop $members {
        puts $map "  $k [expr {$k % 2 ? 0 : 1}] [$flop getName]"
        incr k
    }
}
close $map
puts $report [format "scan enable: %d repeaters removed, buffers %d leaf, %d middle, %d branch" \
    [llength $enable_buffers] $leaf_buffers $middle_buffers $branch_buffers]
close $report

write_stage 8_scan_stitch
