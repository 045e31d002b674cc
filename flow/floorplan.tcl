# -----------------------------------------------------------------------------
# floorplan.tcl : core outline, rows and tracks
# -----------------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints
check_constraints

# Cell area with scan
# The core is sized for the netlist after scan replacement, so the starting
# utilization holds once every DFFHQN has become an SDFH. Macros are added at
# their own area, and the utilization applies to the rest of the core.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        set twin [[ord::get_db] findMaster ${scan_flop}_$vt]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}

# Core outline
# A level whose outline was fixed at RTL freeze gives it as die_outline, and
# its core is the die less the margins; the utilization that the netlist
# reaches in it is reported. Otherwise the core is sized from the cell area.
# Width steps by 0.108 um, a whole number of sites and of M1 tracks, and height
# by the 0.27 um row. Taps count toward utilization: an end cap at each end of
# a row, and inner taps in a checkerboard at the tap distance.
set tap_master   [[ord::get_db] findMaster $tap_cell]
set tap_area     [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set taps         0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area    [expr {($cell_area + $scan_area + $taps * $tap_area) / $core_utilization + $macro_area}]
    set core_width   [expr {0.108 * ceil(sqrt($core_area / $core_aspect) / 0.108)}]
    set core_height  [expr {0.270 * ceil($core_area / $core_width / 0.270)}]
    set rows         [expr {round($core_height / 0.270)}]
    set taps         [expr {$rows * (2 + (ceil($core_width / $tap_distance) - 1) / 2.0)}]
}
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

# Where the die rather than the core has a fixed aspect, the core is widened
# to it
if {[info exists die_aspect]} {
    set die_width  [expr {0.108 * ceil($die_aspect * $die_height / 0.108 - 1e-6)}]
    set core_width [expr {$die_width - 2 * $core_margin}]
}

# A fixed outline replaces the sized one. Its core must be whole sites and
# rows, and the netlist must fit it within the utilization limit.
if {[info exists die_outline]} {
    lassign $die_outline die_width die_height
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    foreach {size step} [list $core_width 0.108 $core_height 0.270] {
        if {abs($size / $step - round($size / $step)) > 1e-6} {
            error "the fixed outline's core side of $size um is not a multiple of $step um"
        }
    }
    set rows [expr {round($core_height / 0.270)}]
    set taps [expr {$rows * (2 + (ceil($core_width / $tap_distance) - 1) / 2.0)}]
    set fixed_utilization [expr {($cell_area + $scan_area + $taps * $tap_area) / ($core_width * $core_height - $macro_area)}]
    if {$fixed_utilization > $utilization_limit} {
        error [format "the netlist fills %.1f%% of the fixed outline's free core, over the limit of %.0f%%" \
                   [expr {100 * $fixed_utilization}] [expr {100 * $utilization_limit}]]
    }
}

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Report
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "%-28s %10.3f um2" "cell area"                $cell_area]
puts $report [format "%-28s %10.3f um2" "scan replacement area"    $scan_area]
puts $report [format "%-28s %10.3f um2" "macro area"               $macro_area]
puts $report [format "%-28s %10.3f x %.3f um" "core"               $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die"                $die_width $die_height]
puts $report [format "%-28s %10.0f" "taps expected"                $taps]
puts $report [format "%-28s %10.1f %%" "utilization with scan"     [expr {100 * ($cell_area + $scan_area + $taps * $tap_area) / ($core_width * $core_height - $macro_area)}]]
puts $report [format "%-28s %10d" "instances"                     [llength [$block getInsts]]]
close $report

# Macros, where the level has them
if {[info exists macro_script]} {
    source $macro_script
}

write_stage 2_floorplan
