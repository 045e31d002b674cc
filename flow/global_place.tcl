# -----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 6_scan_replace
source $platform/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_layers -]

# Routability-driven where a level's settings ask for it: the placer then
# inflates the cells of the bins that its congestion estimate finds full
set place_args {}
if {[info exists place_routability_driven] && $place_routability_driven} {
    lappend place_args -routability_driven
}
global_placement -density $place_density -timing_driven {*}$place_args

# Bank sets and threshold relay
# The placer reads no region without a group, and with groups it diverged
# (GPL-0305). Instead each bank's set is moved into its span after the
# global pass, and the relay to its own point. The incremental pass below
# holds the sets where they were moved, so legalization in the placement
# stage seats the moved registers among the logic, and that stage puts back
# any that it pushes out of its span.
if {[info exists place_bank_tile]} {
    source flow/bank_sets.tcl
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set inset  [expr {round($place_bank_inset * $dbu)}]
    set report [open $build/reports/7_bank_sets.rpt w]

    set sets [bank_sets $block]
    dict for {bank entry} $sets {
        lassign $entry tile members
        set span [bank_span $block $tile]
        lassign $span x_min - x_max
        set moved 0
        foreach inst $members {
            incr moved [hold_in_span $inst $span $inset]
        }
        puts $report [format "bank %d %4d registers  %4d moved  x %.3f to %.3f um" $bank [llength $members] $moved \
            [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
    }

    # Relay registers, by the names that they take from the feeders' relay
    # inputs
    set relay [dict create]
    foreach inst [$block getInsts] {
        if {[string match $place_relay_registers [string map {\\ {}} [$inst getName]]]} {
            dict set relay $inst 1
        }
    }
    if {![dict size $relay]} {
        error "no register matches $place_relay_registers"
    }

    # Heap root as the registers that feed the relay, up to three cells back
    set sources [dict create]
    dict for {inst unused} $relay {
        set frontier [list [[$inst findITerm D] getNet]]
        for {set depth 0} {$depth < 3} {incr depth} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
                set driver [[$net getFirstOutput] getInst]
                if {[$driver findITerm CLK] ne "NULL"} {
                    dict set sources $driver 1
                    continue
                }
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
                }
            }
            set frontier $next
        }
    }
    if {![dict size $sources]} {
        error "no register feeds the relay"
    }
    set source_x 0
    set source_y 0
    foreach inst [dict keys $sources] {
        lassign [$inst getLocation] x y
        set source_x [expr {$source_x + $x}]
        set source_y [expr {$source_y + $y}]
    }
    set source_x [expr {$source_x / [dict size $sources]}]
    set source_y [expr {$source_y / [dict size $sources]}]

    # In the heap root's column, halfway between the strip and the merge band.
    # The column begins a channel east of the tile row: in run P19a the first
    # pass left the heap root's registers over tile 4, and the relay placed
    # there sent its abort wires through the strip and back.
    set tile    [[lindex [dict get $sets 0] 0] getBBox]
    set core    [$block getCoreArea]
    set column  [expr {[lindex [strip_box $block] 2] + round($tile_channel / 2 * $dbu)}]
    set relay_x [expr {max($source_x, $column)}]
    set relay_y [expr {([$core yMin] + [$tile yMin] + [$tile yMax] + [$core yMax]) / 4}]
    set group [odb::dbGroup_create $block $place_relay_group]
    dict for {inst unused} $relay {
        $inst setLocation $relay_x $relay_y
        $group addInst $inst
    }
    puts $report [format "relay  %4d registers  from %d sources at %.1f %.1f um, placed at %.1f %.1f um" \
        [dict size $relay] [dict size $sources] [expr {double($source_x) / $dbu}] [expr {double($source_y) / $dbu}] \
        [expr {double($relay_x) / $dbu}] [expr {double($relay_y) / $dbu}]]

    # Strip clearing
    # Where the east column is full, the placer spills heap logic into the
    # strip. Every other cell there is unplaced and placed again by an
    # incremental pass, with the strip blocked and its own cells held firm.
    # That pass is neither timing- nor routability-driven. Its timing repair
    # would buffer the held registers' nets, with the buffers kept out of the
    # strip, and its routability loop raised the target density to 0.95,
    # which packed the north of the east column to 90% and left its south
    # nearly empty.
    set strip   [strip_box $block]
    set members [strip_members $block $sets]
    set held    {}
    set cleared 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[dict exists $members $inst]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        } elseif {[in_box $inst $strip]} {
            $inst setPlacementStatus NONE
            incr cleared
        }
    }
    set blockage [odb::dbBlockage_create $block {*}$strip]
    global_placement -incremental -density $place_density
    odb::dbBlockage_destroy $blockage
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set left 0
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![dict exists $members $inst] && [in_box $inst $strip]} { incr left }
    }
    puts $report [format "strip  %4d cells held, %d placed again outside, %d others left in it" \
        [llength $held] $cleared $left]
    close $report
}

utl::redirectFileBegin $build/reports/7_global_place.rpt
report_design_area
utl::redirectFileEnd

write_stage 7_global_place
