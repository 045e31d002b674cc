# -----------------------------------------------------------------------------
# cts_top.tcl : top clock trees balanced to the tiles, post-tree repair
# -----------------------------------------------------------------------------

source flow/common.tcl
source $build/tile_latency.tcl
read_stage 9_place $corners
source $platform/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Mean arrival of the rising clock edge over pins at one corner, midway
# between early and late, in ps
proc clock_arrival {pins corner} {
    sta::worst_slack_cmd max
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
        if {![llength $times]} {
            error "no clock arrives at [get_full_name $pin] at $corner"
        }
        set total [expr {$total + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        incr count
    }
    return [expr {1e12 * $total / $count}]
}

# A delay buffer ahead of some pins, half a micron west of the first; returns
# the buffer's input pin. Chains then lie in a row that legalization barely
# moves, so their delay holds.
proc delay_ahead_of {pins prefix} {
    global delay_buffer
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [[$block findITerm [lindex $pins 0]] getAvgXY] found x y
    set count [llength [get_cells -quiet ${prefix}_*]]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pins] \
        -location [list [expr {double($x) / $dbu - 0.5}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    set driver [[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput]
    return "[[$driver getInst] getName]/A"
}

# Delay buffers ahead of pins while a measure, in ps, asks for more than half
# a buffer; returns the input pin at the head of the chain
proc delay_until {measure pins prefix} {
    global clock_delay_step
    for {set step 0} {[{*}$measure] > $clock_delay_step / 2.0 && $step < 40} {incr step} {
        set pins [list [delay_ahead_of $pins $prefix]]
        estimate_parasitics -placement
    }
    return $pins
}

# A clock buffer at a point, between two nets
proc branch_buffer {name x y input} {
    global clock_branch_buffer
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

# Whether a clock net is reached from a port through buffers alone
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [get_lib_cells -quiet -of_objects [get_cells [[$driver getInst] getName]]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Clock pins of the flops of one clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} { lappend pins $pin }
    }
    return $pins
}

# ---------------------------------------------------------------- macro clock pins
# The tree builder would put the tiles and the SRAMs on one macro tree ahead
# of the registers, which clocked an SRAM 150 ps before its flops on this
# kit. Both are taken off core_clk: the tiles get a branch of their own, and
# the SRAMs join the register tree once it is built.
set core_net  [[$block findBTerm core_clk] getNet]
set tile_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $tile_master} {
        lappend tile_pins [$iterm getName]
    } else {
        lappend sram_pins [$iterm getName]
    }
}
if {[llength $tile_pins] != 8 || [llength $sram_pins] != 12} {
    error "core_clk reaches [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins, expected 8 and 12"
}
foreach name [concat $tile_pins $sram_pins] {
    [$block findITerm $name] disconnect
}

# ---------------------------------------------------------------- register trees
# The platform's clock wire estimate is 51 ohm/um, well above M5's 19, and
# makes the tree too deep. The tree is estimated on the layer it routes on.
# With two corners loaded the builder finds no master for its dummy loads
# (CTS-0118), so it balances without them. The tree's nets get no
# non-default rule: with one, incremental global routing after repair stopped
# on a gated clock net (GRT-0183, heap underflow).
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

# The builder's branch points follow the outline: at the fixed outline of
# run P11e it put clkbuf_3_6_0_core_clk_regs in the merge band at (238, 107),
# 50 to 90 um from the 13 leaves in the east column that it drives, and that
# net came back from routing at 306 um with 530 ps of slew at the leaves,
# which put the top at -141.6 ps of setup and -150.2 ps of hold before its
# ECO. A tree buffer with clock_buffer_loads loads or more that stands more
# than clock_buffer_reach um outside the box of its loads moves to their
# centroid, so that the long wire is its input, with one load, rather than
# its output with many; legalization follows below. The H-tree's own nodes,
# with two loads each, stand between their halves by design and stay. No clock net of run P10 was longer than 189 um once routed,
# and clock nets beyond 200 um are repeated.
set clock_buffer_reach    20
set clock_buffer_loads    4
set moved_clock_buffers   {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < $clock_buffer_loads} continue
    lassign [$inst getLocation] x y
    set reach [expr {round($clock_buffer_reach * $dbu)}]
    set outside [expr {max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs], 0)
                       + max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys], 0)}]
    if {$outside <= $reach} continue
    set cx [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set cy [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $cx $cy
    lappend moved_clock_buffers [format "%s from (%.1f, %.1f) to (%.1f, %.1f), %d loads" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $xs]]
}

# Branch nets that span two regions
# The builder's clusters follow its own partition of the outline, which on
# this 3:1 outline joined leaves of the merge band and of the east column on
# one net: in run P14b net8025, driven from (174.9, 112.6) in the band, fed
# eight leaves there and three in the east column 107 um away, two of them
# the twins of SRAM leaves, and it came back from global routing at 67.5 fF
# with 440 ps of slew at the east end. A net of buffers alone whose loads
# spread over more than clock_split_span um (width plus height) is split in
# two about its two farthest loads; the half farther from the driver gets a
# copy of the driver, fed from the driver's input net and placed at that
# half's centroid, so that the long wire is the copy's input with one load.
# Both halves keep their depth in the tree. The H-tree's own nodes, with two
# loads each, stay.
set clock_split_span 100
proc split_clock_net {net} {
    global dbu clock_split_span
    set block  [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set source [$driver getInst]
    set cell   [get_lib_cells -quiet -of_objects [get_cells [$source getName]]]
    if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_cell [get_lib_cells -quiet -of_objects [get_cells [[$iterm getInst] getName]]]
        if {![llength $load_cell] || ![get_property [lindex $load_cell 0] is_buffer]} { return "" }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 3} { return "" }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $clock_split_span * $dbu} { return "" }

    # Two means, seeded by the two farthest loads
    set far -1
    foreach a $loads {
        foreach b $loads {
            set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
            if {$d > $far} {
                set far $d
                set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
            }
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        set halves {{} {}}
        foreach load $loads {
            set best 0
            set best_distance {}
            foreach seed $seeds index {0 1} {
                set d [expr {abs([lindex $load 1] - [lindex $seed 0]) + abs([lindex $load 2] - [lindex $seed 1])}]
                if {$best_distance eq "" || $d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
            }
            lset halves $best [concat [lindex $halves $best] [list $load]]
        }
        set seeds {}
        foreach half $halves {
            if {![llength $half]} { return "" }
            set cx [expr {round([tcl::mathop::+ {*}[lmap load $half { lindex $load 1 }]] / double([llength $half]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap load $half { lindex $load 2 }]] / double([llength $half]))}]
            lappend seeds [list $cx $cy]
        }
    }

    # The half farther from the driver moves to the copy
    lassign [$source getLocation] dx dy
    set distances [lmap seed $seeds { expr {abs([lindex $seed 0] - $dx) + abs([lindex $seed 1] - $dy)} }]
    set moved [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    lassign [lindex $seeds $moved] cx cy
    set name   [$source getName]_split
    set copy   [odb::dbInst_create $block [$source getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach load [lindex $halves $moved] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    return [format "%s: %d of %d loads to %s at (%.1f, %.1f), span %.1f um" [$net getName] \
        [llength [lindex $halves $moved]] [llength $loads] $name \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($span) / $dbu}]]
}
set split_clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set line [split_clock_net $net]
    if {$line ne ""} { lappend split_clock_nets $line }
}

set clock_max_wire_length 200
repair_clock_nets -max_wire_length $clock_max_wire_length
estimate_parasitics -placement

set core_registers [register_clock_pins core_clk]
set cfg_registers  [register_clock_pins cfg_clk]
foreach pin $core_registers {
    set clock_of([get_full_name [$pin instance]]) core_clk
    set clock_pin_of([get_full_name [$pin instance]]) $pin
}
foreach pin $cfg_registers {
    set clock_of([get_full_name [$pin instance]]) cfg_clk
    set clock_pin_of([get_full_name [$pin instance]]) $pin
}
# Roots of the register tree, before the tile and feeder branches join core_clk
set core_roots {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} { lappend core_roots [$iterm getName] }
}

# ---------------------------------------------------------------- feeder branch
# The tree builder fed the feeder strip's leaf buffers from branch buffers at
# the north edge, up to 150 um of wire away (run P8), so the port registers
# in the strip came late and spread. Those leaves are fed instead from a
# branch of their own along the strip: a root at the middle of the tile row,
# then one buffer over each half, each quarter and each bank, each level on
# equal wire. The branch joins core_clk beside the register tree's root, and
# delay ahead of it brings the strip to the registers' mean arrival.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
}
set tiles    [lsort -integer -index 1 $tiles]
set strip_y  [expr {([[$block getCoreArea] yMin] + [lindex $tiles 0 3]) / 2}]
set bank_x   [lmap tile $tiles { expr {([lindex $tile 1] + [lindex $tile 2]) / 2} }]

# The bank of a feeder register, by the names that they take from the nets
# they drive, or -1. The threshold relay takes bank 0's names but stands by
# the heap root, so it stays on the register tree: on the strip's branch it
# was clocked 176 ps after the merge nodes that it drives (run P14g).
proc feeder_bank {name} {
    global place_relay_registers
    set name [string map {\\ {}} $name]
    if {[string match $place_relay_registers $name]} { return -1 }
    if {[regexp {^g_bank\[(\d+)\]\.(?:u_feeder|feed_|tile_)} $name -> bank]} { return $bank }
    if {[regexp {^bank(\d+)_} $name -> bank]} { return $bank }
    return -1
}

# Only leaves that stand in the strip move: in run P19c each bank's feeder
# reset register stood in the merge band, on a leaf with 7 to 9 head
# registers of the merge leaves, and that leaf joined the strip's branch
# 100 um south of it, with four leaf delays; the heads were clocked 154 ps
# before leaf 0's output register, which launches into them (-60.3 ps on
# the routed database, 92 endpoints).
set strip_top [lindex $tiles 0 3]
set feeder_leaves [dict create]
set feeder_registers {}
foreach inst [$block getInsts] {
    if {[feeder_bank [$inst getName]] < 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[[$leaf getMaster] getName] ni $clock_buffers || ![ungated [[$leaf findITerm A] getNet]]} continue
    if {[lindex [$leaf getLocation] 1] >= $strip_top} continue
    dict set feeder_leaves [$leaf getName] 1
}
foreach pin $core_registers {
    if {[feeder_bank [get_full_name [$pin instance]]] >= 0} { lappend feeder_registers $pin }
}
if {![dict size $feeder_leaves]} {
    error "no leaf buffer of the tree feeds the feeder strip"
}

set feeder_root [branch_buffer core_clk_feeder_root \
    [expr {([lindex $bank_x 3] + [lindex $bank_x 4]) / 2}] $strip_y $core_net]
set bank_nets {}
foreach half {0 1} {
    set half_x   [expr {([lindex $bank_x [expr {4 * $half + 1}]] + [lindex $bank_x [expr {4 * $half + 2}]]) / 2}]
    set half_net [branch_buffer core_clk_feeder_half_$half $half_x $strip_y $feeder_root]
    foreach quarter {0 1} {
        set first [expr {4 * $half + 2 * $quarter}]
        set quarter_x   [expr {([lindex $bank_x $first] + [lindex $bank_x [expr {$first + 1}]]) / 2}]
        set quarter_net [branch_buffer core_clk_feeder_quarter_[expr {2 * $half + $quarter}] $quarter_x $strip_y $half_net]
        foreach bank [list $first [expr {$first + 1}]] {
            lappend bank_nets [branch_buffer core_clk_feeder_bank_$bank [lindex $bank_x $bank] $strip_y $quarter_net]
        }
    }
}

# Leaves move to the bank buffer over them, and tree buffers left without a
# load are removed.
set old_nets {}
dict for {name unused} $feeder_leaves {
    set leaf  [$block findInst $name]
    set input [$leaf findITerm A]
    lappend old_nets [$input getNet]
    set x     [lindex [$leaf getLocation] 0]
    set bank  0
    foreach centre $bank_x {
        if {abs($x - $centre) < abs($x - [lindex $bank_x $bank])} { set bank [lsearch -exact $bank_x $centre] }
    }
    $input disconnect
    $input connect [lindex $bank_nets $bank]
}
set removed 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $clock_buffers} continue
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend old_nets $upstream
    incr removed
}
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- tile branch
# The tiles' clock pins hang on a branch of their own: a buffer between tiles
# 3 and 4 drives one buffer over the middle of each half of the tile row, and
# each of those a buffer beside each of the four tile pins below it. Driven
# straight from the half buffers, the pins saw 65 to 89 ps of slew (run P8),
# against the 40 ps at which the tile's views are written. The tree builder
# is not used here, since a second run of it in one session fails its buffer
# characterization (CTS-0065).

set tile_sites {}
foreach name $tile_pins {
    lassign [[$block findITerm $name] getAvgXY] found x y
    lappend tile_sites [list $name $x $y]
}
set tile_sites  [lsort -integer -index 1 $tile_sites]
set branch_y    [expr {[lindex $tile_sites 0 2] + round(1.08 * $dbu)}]
set half_x      {}
foreach half [list [lrange $tile_sites 0 3] [lrange $tile_sites 4 7]] {
    lappend half_x [expr {([lindex $half 0 1] + [lindex $half end 1]) / 2}]
}
set trunk_net [branch_buffer core_clk_tile_root [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}] $branch_y $core_net]
foreach x $half_x side {west east} half [list [lrange $tile_sites 0 3] [lrange $tile_sites 4 7]] {
    set half_net [branch_buffer core_clk_tile_$side $x $branch_y $trunk_net]
    foreach site $half {
        set index [lsearch -exact -index 0 $tile_sites [lindex $site 0]]
        set pin_net [branch_buffer core_clk_tile_pin_$index [lindex $site 1] $branch_y $half_net]
        [$block findITerm [lindex $site 0]] connect $pin_net
    }
}
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- tile insertion
# A tile's registers see its clock pin's arrival plus the tile's own
# insertion, and they must meet the top's registers there. Delay goes ahead
# of whichever side arrives early: the tile branch's root, or the register
# tree's roots when the tiles' insertion is already longer than the tree.
set delay_buffer   $clock_delay_buffer
set tile_pin_objects [get_pins -of_objects [get_cells * -filter "ref_name == $tile_master"] -filter "name == core_clk"]
proc tile_offset {} {
    global core_registers tile_pin_objects tile_latency
    return [expr {[clock_arrival $core_registers SS] \
                  - [clock_arrival $tile_pin_objects SS] - $tile_latency(SS)}]
}

set offset [tile_offset]
set report $build/reports/10_cts.rpt
file delete $report
set file [open $report w]
puts $file [format "%-40s %s" "tile insertion from" $tile_latency_source]
foreach corner $corners {
    puts $file [format "%-40s %10.1f ps" "tile insertion at $corner" $tile_latency($corner)]
}
puts $file [format "%-40s %10.1f ps" "tile offset before delay, SS" $offset]
puts $file [format "%-40s %10d" "tree buffers moved to their loads" [llength $moved_clock_buffers]]
foreach line $moved_clock_buffers { puts $file "  $line" }
puts $file [format "%-40s %10d" "tree nets split in two" [llength $split_clock_nets]]
foreach line $split_clock_nets { puts $file "  $line" }
close $file

# Two rounds, the second after legalization has moved the new buffers
proc register_offset {} { expr {-[tile_offset]} }
set tile_head     [list core_clk_tile_root/A]
set register_head $core_roots
for {set round 0} {$round < 2} {incr round} {
    set tile_head     [delay_until tile_offset $tile_head core_clk_tile_delay]
    set register_head [delay_until register_offset $register_head core_clk_root_delay]
    detailed_placement
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM clock pin gets a leaf buffer of its own, a twin of the nearest
# leaf buffer of the ungated register tree: beside it and fed from the same
# net. Hung on a leaf net itself, the pin came 75 ps after the flops, at the
# end of a long wire on an already loaded buffer; a buffer at the pin itself
# took 130 ps, at the end of the branch's long wire.

set leaf_buffers {}
foreach pin $core_registers {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $clock_buffers} continue
    dict set leaf_buffers [$buffer getName] [[$buffer findITerm A] getNet]
}
dict for {name net} $leaf_buffers {
    if {![ungated $net] || [string match core_clk_feeder_* [$net getName]]} { dict unset leaf_buffers $name }
}

set file [open $report a]
set index 0
foreach name $sram_pins {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {buffer net} $leaf_buffers {
        lassign [[$block findInst $buffer] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best          $net
            set best_distance $distance
            set twin          [list $bx $by]
        }
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] sram_clock_leaf_$index]
    set net  [odb::dbNet_create $block sram_clock_leaf_net_$index]
    $net setSigType CLOCK
    $leaf setLocation {*}$twin
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $best
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    puts $file [format "%-72s from %s" $name [$best getName]]
    incr index
}
close $file
global_connect
estimate_parasitics -placement
set sram_pin_objects [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeregfile_*"] -filter "name =~ *clk"]

# ---------------------------------------------------------------- cfg_clk insertion
# Paths between the clocks are timed as one core_clk cycle. cfg_clk's small
# tree is delayed at its root until its registers on those paths are clocked
# with the core_clk registers at their other ends.

# Registers of one clock among fan-in or fan-out points
proc registers_of {points clock} {
    global clock_of clock_pin_of
    set found {}
    foreach point $points {
        if {[get_property $point is_port]} continue
        set name [get_full_name [$point instance]]
        if {[info exists clock_of($name)] && $clock_of($name) eq $clock} { lappend found $name }
    }
    return [lmap name [lsort -unique $found] { set clock_pin_of($name) }]
}

# One pin of each register, by the registers' clock pins
proc register_pins {clock_pins name} {
    return [get_pins -of_objects [lmap pin $clock_pins { $pin instance }] -filter "name == $name"]
}

set cfg_data      [register_pins $cfg_registers D]
set cfg_outputs   [register_pins $cfg_registers QN]
set crossing_core [registers_of [concat \
    [get_fanin -to $cfg_data -startpoints_only -flat] \
    [get_fanout -from $cfg_outputs -endpoints_only -flat]] core_clk]
if {![llength $crossing_core]} {
    error "no registers found on paths between core_clk and cfg_clk"
}
set crossing_cfg  [registers_of [concat \
    [get_fanin -to [register_pins $crossing_core D] -startpoints_only -flat] \
    [get_fanout -from [register_pins $crossing_core QN] -endpoints_only -flat]] cfg_clk]

proc crossing_skew {corner} {
    global crossing_core crossing_cfg
    return [expr {[clock_arrival $crossing_core $corner] - [clock_arrival $crossing_cfg $corner]}]
}

proc cfg_offset {} { crossing_skew SS }
set cfg_head {}
foreach iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend cfg_head [$iterm getName] }
}
for {set round 0} {$round < 2} {incr round} {
    set cfg_head [delay_until cfg_offset $cfg_head cfg_clk_root_delay]
    detailed_placement
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- feeder insertion
# The feeder branch is brought ahead of the registers' mean arrival last,
# once the delays ahead of the tile branch, the register tree and cfg_clk
# are in. The strip's bank inputs have -min 0 from the mean, and at FF the
# 5% derates on the capture and reference clock paths (about 370 ps each)
# alone asked for some 37 ps of hold there: brought to the mean, the strip
# took 3,604 hold buffers on the bank score inputs (run P16b). The lead is
# that of the timing ECO (eco_top.tcl), within the 45.5 ps that port
# registers may lie off the mean.
#
# Most of the strip's registers stand behind the feeders' clock gates, whose
# leaves get no delay of their own, so the branch is set by them: run P16b
# set it by the mean of all feeder registers, the leaf delays of the
# ungated leaves then loaded the bank nets, and the gated leaves came 16 to
# 33 ps after the target. Here the branch's delay is trimmed, a buffer at
# its head at a time, after each round of leaf delays.
set feeder_clock_lead 20.0
set feeder_gated {}
foreach pin $feeder_registers {
    if {![ungated [[sta::sta_to_db_pin $pin] getNet]]} { lappend feeder_gated $pin }
}
if {![llength $feeder_gated]} {
    error "no feeder register stands behind a clock gate"
}
proc feeder_offset {} {
    global core_registers feeder_gated feeder_clock_lead
    expr {[clock_arrival $core_registers SS] - $feeder_clock_lead - [clock_arrival $feeder_gated SS]}
}

# The head of a delay chain is taken out, and its load joins the net ahead
# of it; returns the new head's input pin
proc remove_delay_head {pins} {
    set block  [ord::get_db_block]
    set head   [$block findITerm [lindex $pins 0]]
    set buffer [$head getInst]
    set output [[$buffer findITerm Y] getNet]
    set loads  {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set input [$head getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return [lmap iterm $loads { $iterm getName }]
}

set delay_buffer $clock_delay_buffer
set feeder_head  [list core_clk_feeder_root/A]
set feeder_before [feeder_offset]
for {set round 0} {$round < 2} {incr round} {
    set feeder_head [delay_until feeder_offset $feeder_head core_clk_feeder_delay]
    detailed_placement
    estimate_parasitics -placement
}

# Then each early leaf of the strip gets delay of its own (feeder_leaves.tcl),
# and the branch is trimmed to the gated registers again
source flow/feeder_leaves.tcl
set feeder_trims {}
set feeder_leaf_buffers 0
for {set round 0} {$round < 4} {incr round} {
    incr feeder_leaf_buffers [balance_feeder_leaves $build/reports/10_feeder_leaves.rpt 1 $feeder_clock_lead]
    detailed_placement
    estimate_parasitics -placement
    set offset [feeder_offset]
    lappend feeder_trims [format "%.1f" $offset]
    if {$round == 3} break
    if {$offset < -$clock_delay_step / 2.0 && [string match core_clk_feeder_delay_* [lindex [split [lindex $feeder_head 0] /] 0]]} {
        set feeder_head [remove_delay_head $feeder_head]
    } elseif {$offset > $clock_delay_step / 2.0} {
        set feeder_head [delay_until feeder_offset $feeder_head core_clk_feeder_delay]
    } else {
        break
    }
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- clock report
set file [open $report a]
foreach corner $corners {
    set registers [clock_arrival $core_registers $corner]
    set tiles     [clock_arrival $tile_pin_objects $corner]
    set srams     [clock_arrival $sram_pin_objects $corner]
    puts $file [format "%-40s %10.1f ps" "core_clk registers at $corner" $registers]
    puts $file [format "%-40s %10.1f ps" "core_clk tile pins at $corner" $tiles]
    puts $file [format "%-40s %10.1f ps" "tile registers at $corner" [expr {$tiles + $tile_latency($corner)}]]
    puts $file [format "%-40s %10.1f ps" "core_clk SRAM pins at $corner" $srams]
    puts $file [format "%-40s %10.1f ps" "cfg_clk registers at $corner" [clock_arrival $cfg_registers $corner]]
    puts $file [format "%-40s %10.1f ps" "core_clk at crossing registers, $corner" [clock_arrival $crossing_core $corner]]
    puts $file [format "%-40s %10.1f ps" "cfg_clk at crossing registers, $corner" [clock_arrival $crossing_cfg $corner]]
    puts $file [format "%-40s %10.1f ps" "core to cfg skew, $corner" [crossing_skew $corner]]
}
puts $file [format "%-40s %10d / %d" "crossing registers, core / cfg" [llength $crossing_core] [llength $crossing_cfg]]
puts $file [format "%-40s %10d" "tile branch delay buffers" [llength [get_cells -quiet core_clk_tile_delay_*]]]
puts $file [format "%-40s %10d" "register root delay buffers" [llength [get_cells -quiet core_clk_root_delay_*]]]
puts $file [format "%-40s %10d" "cfg_clk root delay buffers" [llength [get_cells -quiet cfg_clk_root_delay_*]]]
puts $file [format "%-40s %10d" "feeder leaves on the strip's branch" [dict size $feeder_leaves]]
puts $file [format "%-40s %10d" "tree buffers removed" $removed]
puts $file [format "%-40s %10.1f ps" "gated feeder registers before target, SS" $feeder_before]
puts $file [format "%-40s %10s" "same, after each round of leaf delays" [join $feeder_trims " "]]
puts $file [format "%-40s %10d" "gated feeder registers" [llength $feeder_gated]]
puts $file [format "%-40s %10d" "feeder branch delay buffers" [llength [get_cells -quiet core_clk_feeder_delay_*]]]
puts $file [format "%-40s %10d" "feeder leaf delay buffers" $feeder_leaf_buffers]
foreach corner $corners {
    puts $file [format "%-40s %10.1f ps" "feeder registers at $corner" [clock_arrival $feeder_registers $corner]]
    puts $file [format "%-40s %10.1f ps" "gated feeder registers at $corner" [clock_arrival $feeder_gated $corner]]
}
close $file

# ---------------------------------------------------------------- port budgets
# The SDC measures its port delays from the mean clock arrival at the
# registers once the tree exists, so it is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners $report

# Register groups moved along the tree by their setup slack
# (clock_skew.tcl), in functional mode, before the repairs
source flow/clock_skew.tcl
set_case_analysis 0 [get_ports $scan_enable]
set skew_moves_made [move_clock_groups $report]
unset_case_analysis [get_ports $scan_enable]
read_constraints
estimate_parasitics -placement

# Setup repair at both corners, in functional mode
# Left free, the scan enable fails setup at every clock gate, since its 9,000
# loads lie behind half a period of input delay, and it would take over the
# repair. It is held at 0 for setup, as sign-off reads the functional mode,
# and freed again so that hold repair keeps the shift paths.
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
unset_case_analysis [get_ports $scan_enable]

# Hold repair at both corners (hold_repair.tcl)
# Scan chains run between gated and free branches of the tree, and most hold
# misses are their direct QN to SI hops, more than the default share of
# buffers mends.
source flow/hold_repair.tcl
repair_hold_in_two_passes $hold_margin $hold_buffer_percent $report

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
check_constraints
utl::redirectFileAppendBegin $report
report_design_area
foreach corner $corners {
    puts "clock tree at $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_corners $report

# Slew at the register clock pins, and registers on port paths against the
# mean arrival of their clock
set slew 0.0
foreach pin [concat $core_registers $cfg_registers] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set port_registers {}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [list core_clk cfg_clk $scan_enable]} { lappend inputs $port }
}
foreach end [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $end is_port]} { lappend port_registers [get_full_name [$end instance]] }
}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $start is_port]} { lappend port_registers [get_full_name [$start instance]] }
}
set file [open $report a]
puts $file [format "%-40s %10.1f ps" "clock pin slew, worst corner" $slew]
foreach clock {core_clk cfg_clk} {
    set registers [expr {$clock eq "core_clk" ? $core_registers : $cfg_registers}]
    set members {}
    foreach name [lsort -unique $port_registers] {
        if {[info exists clock_of($name)] && $clock_of($name) eq $clock} { lappend members $clock_pin_of($name) }
    }
    foreach corner $corners {
        set mean  [clock_arrival $registers $corner]
        set worst 0.0
        foreach pin $members {
            set worst [expr {max($worst, abs([clock_arrival [list $pin] $corner] - $mean))}]
        }
        puts $file [format "%-40s %10.1f ps over %d" "$clock port registers off mean, $corner" $worst [llength $members]]
    }
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $build/reports/10_cts_checks.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $build/reports/10_cts_checks.rpt

write_stage 10_cts
