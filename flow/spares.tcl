# -----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only ECOs
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 5_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Group contents
# Three rows, each cell followed by its own tie cell. ASAP7 has no 2:1 mux,
# so AO22 stands in for one, with an inverter of the group on its select.
set spare_rows {
    {flop0 SDFHx1  flop1 SDFHx1}
    {inv0 INVx2 inv1 INVx2 buf BUFx4 nand NAND2x1 nor NOR2x1}
    {aoi AOI22x1 oai OAI22x1 xor XOR2x1 mux AO22x1}
}
set spare_vt    R
set tie_master  TIELOx1_ASAP7_75t_$spare_vt
set search_rows 12
set search_reach 30.0

# Group centres from the floorplan
proc um {value} { expr {double($value) / $::dbu} }

set centres {}
if {$design eq "tks_tile"} {
    # Two columns of four over the tile's core
    for {set row 0} {$row < 4} {incr row} {
        for {set column 0} {$column < 2} {incr column} {
            lappend centres spare[expr {2 * $row + $column}] \
                [expr {[um [$core xMin]] + ($column + 0.5) * [um [$core dx]] / 2}] \
                [expr {[um [$core yMin]] + ($row + 0.5) * [um [$core dy]] / 4}]
        }
    }
} else {
    # One group in the feeder strip and one in the merge band at each channel
    # east of a tile, where no tile pin stands. Groups at the tiles' middles
    # stood in the pin fields, and global route overflowed beside tile 7's
    # (run P14b).
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    set east  [lindex $tiles end 1]
    set macro_west [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_master} {
            set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
        }
    }
    for {set bank 0} {$bank < 8} {incr bank} {
        lassign [lindex $tiles $bank] - xmax ymin ymax
        set next [expr {$bank < 7 ? [lindex $tiles [expr {$bank + 1}] 0] : $macro_west}]
        set x    [um [expr {($xmax + $next) / 2}]]
        lappend centres spare_strip$bank $x [um [expr {([$core yMin] + $ymin) / 2}]]
        lappend centres spare_band$bank  $x [um [expr {($ymax + [$core yMax]) / 2}]]
    }
    set west  [um [expr {$east + round($tile_channel / 2 * $dbu)}]]
    set width [expr {[um [$core xMax]] - $west}]
    for {set row 0} {$row < 4} {incr row} {
        for {set column 0} {$column < 3} {incr column} {
            lappend centres spare_column[expr {3 * $row + $column}] \
                [expr {$west + ($column + 0.5) * $width / 3}] \
                [expr {[um [$core yMin]] + ($row + 0.5) * [um [$core dy]] / 4}]
        }
    }
}

# Footprint
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach cells $spare_rows {
    set width 0
    foreach {role cell} $cells {
        incr width [[$db findMaster ${cell}_ASAP7_75t_$spare_vt] getWidth]
        incr width [[$db findMaster $tie_master] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_rows] * $row_height}]

# Rows by their lower edge, and what already stands in them
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Orientation of the row that holds x to x + width at y, or empty
proc row_orient {y x width} {
    if {![dict exists $::rows $y]} { return "" }
    foreach segment [dict get $::rows $y] {
        lassign $segment xmin xmax orient
        if {$x >= $xmin && $x + $width <= $xmax} { return $orient }
    }
    return ""
}

# Lower left corner of the free footprint nearest a centre, on the site grid
proc free_origin {cx cy} {
    global dbu site_width row_height group_width group_height obstacles search_rows search_reach
    set ox [expr {round($cx * $dbu) - $group_width / 2}]
    set oy [expr {round($cy * $dbu) - $group_height / 2}]
    set reach [expr {round($search_reach * $dbu)}]
    set near {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 > $ox - $reach && $x0 < $ox + $group_width + $reach &&
            $y1 > $oy - $search_rows * $row_height && $y0 < $oy + $group_height + $search_rows * $row_height} {
            lappend near $box
        }
    }
    set candidates {}
    foreach y [dict keys $::rows] {
        if {abs($y - $oy) > $search_rows * $row_height} continue
        set x0 [expr {$ox - ($ox % $site_width)}]
        for {set k [expr {-$reach / $site_width}]} {$k <= $reach / $site_width} {incr k} {
            set x [expr {$x0 + $k * $site_width}]
            lappend candidates [list [expr {abs($x - $ox) + abs($y - $oy)}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate -> x y
        set fits 1
        for {set r 0} {$r < $group_height / $row_height} {incr r} {
            if {[row_orient [expr {$y + $r * $row_height}] $x $group_width] eq ""} { set fits 0; break }
        }
        if {!$fits} continue
        foreach box $near {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x + $group_width && $x1 > $x && $y0 < $y + $group_height && $y1 > $y} { set fits 0; break }
        }
        if {$fits} { return [list $x $y] }
    }
    error "no free place for a spare group near ($cx, $cy)"
}

# Cell at a site, in its row's orientation, locked
proc place_cell {inst x y} {
    $inst setOrient [row_orient $y $x [[$inst getMaster] getWidth]]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Groups
set clock  [[$block findBTerm core_clk] getNet]
set enable [[$block findBTerm $scan_enable] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable
}
set report [open $build/reports/5_spares.rpt w]
set counts [dict create]
set kept   {}
foreach {group cx cy} $centres {
    lassign [free_origin $cx $cy] gx gy
    set r 0
    foreach cells $spare_rows {
        set x $gx
        set y [expr {$gy + $r * $row_height}]
        foreach {role cell} $cells {
            set name   ${group}_$role
            set master ${cell}_ASAP7_75t_$spare_vt
            set inst   [odb::dbInst_create $block [$db findMaster $master] $name]
            place_cell $inst $x $y
            set location [list [um $x] [um $y]]
            incr x [[$inst getMaster] getWidth]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
            place_cell $tie $x $y
            incr x [[$tie getMaster] getWidth]
            set low [odb::dbNet_create $block ${name}_low]
            [$tie findITerm L] connect $low

            # A spare flop holds D low and joins core_clk and the scan
            # chains. The other spares tie every input low and leave the
            # output open.
            if {[string match SDF* $cell]} {
                [$inst findITerm D]   connect $low
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SE]  connect $enable
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                lappend kept $inst
            }
            lappend kept $tie $low
            dict incr counts $master
            dict incr counts $tie_master
            puts $report [format "%-20s %-24s %10.3f %10.3f" $name $master {*}$location]
        }
        incr r
    }
}
global_connect
check_supplies

# The combinational spares, the ties and their nets are kept from the
# resizer. Global connection skips a kept instance, so this comes after it.
foreach object $kept {
    $object setDoNotTouch 1
}

puts $report ""
dict for {master count} $counts {
    puts $report [format "%-24s %6d" $master $count]
}
puts $report [format "%-24s %6d" "groups" [expr {[llength $centres] / 3}]]
close $report

write_stage 5_spares
