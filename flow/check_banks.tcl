# -----------------------------------------------------------------------------
# check_banks.tcl : feeder bank sets within their tiles' spans
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/bank_sets.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/$stage.odb"}]

# Spans
# SHIFT checks each bank against the tile that many places east, which no
# placement can meet.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shift [expr {[info exists ::env(SHIFT)] ? $::env(SHIFT) : 0}]
set sets  [bank_sets $block]

set outside 0
puts [format "%-6s %9s %8s %12s   %s" bank cells outside "worst (um)" "span x (um)"]
dict for {bank entry} $sets {
    set tile [lindex [dict get $sets [expr {($bank + $shift) % 8}]] 0]
    lassign [bank_span $block $tile] x_min y_min x_max y_max
    set members [lindex $entry 1]
    set count 0
    set worst 0
    foreach inst $members {
        set box [$inst getBBox]
        set distance [expr {max(0, $x_min - [$box xMin], [$box xMax] - $x_max, $y_min - [$box yMin], [$box yMax] - $y_max)}]
        if {$distance > 0} {
            incr count
            set worst [expr {max($worst, $distance)}]
            if {$count <= 5} {
                puts [format "  bank %d cell %s lies %.3f um outside its span" $bank [$inst getName] [expr {double($distance) / $dbu}]]
            }
        }
    }
    incr outside $count
    puts [format "%-6d %9d %8d %12.3f   %.3f to %.3f" $bank [llength $members] $count [expr {double($worst) / $dbu}] \
        [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
}

# Relay group, for the record
set group [$block findGroup $place_relay_group]
if {$group ne "NULL" && [llength [$group getInsts]]} {
    set xs {}
    set ys {}
    foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    puts [format "relay group %s: %d registers, x %.1f to %.1f um, y %.1f to %.1f um" $place_relay_group \
        [llength $xs] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
} else {
    puts "relay group $place_relay_group: not in $stage"
}

if {$outside} {
    error "$outside bank registers lie outside their spans in $stage"
}
puts "bank sets: every register of the 8 banks lies within its span in $stage"
