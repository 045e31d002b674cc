# -----------------------------------------------------------------------------
# check_bumps.tcl : bump feed points against the top's M9 straps
# -----------------------------------------------------------------------------

source flow/common.tcl
read_db $build/5_pdn.odb

# Feed points
# Every bump point that sign-off is given must lie on an M9 strap of its own
# rail.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set points 0
set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "floorplan/tks_top.bumps"}]
set file [open $bumps]
foreach line [split [read $file] "\n"] {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
    lassign $line net x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach box $straps($net) {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1; break }
    }
    if {!$found} {
        error "feed point $line lies on no M9 strap of $net"
    }
    incr points
}
close $file

puts [format "feed points on their rail: %d" $points]
puts [format "M9 straps: VDD %d, VSS %d" [llength $straps(VDD)] [llength $straps(VSS)]]

