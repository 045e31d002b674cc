# -----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 6_scan_replace
source $platform/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_layers -]

# Regions
# Each entry keeps the cells whose names begin with one of its prefixes in
# the strip below an anchor instance, over the anchor's width and half the
# channels beside it.
if {[info exists place_regions]} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set half  [expr {round($tile_channel / 2 * [$block getDbUnitsPerMicron])}]
    set file  [open $build/reports/7_regions.rpt w]
    foreach {prefixes anchor} $place_regions {
        set box    [[$block findInst $anchor] getBBox]
        set name   "region_[regsub -all {\W+} [lindex $prefixes 0] _]"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {[$box xMin] - $half}] [$core yMin] [expr {[$box xMax] + $half}] [$box yMin]
        set members 0
        foreach inst [$block getInsts] {
            set plain [string map {\\ {}} [$inst getName]]
            set member 0
            foreach prefix $prefixes {
                if {[string first $prefix $plain] == 0} { set member 1 }
            }
            if {!$member} continue
            $region addInst $inst
            incr members
        }
        if {!$members} {
            error "no instance under $prefixes for its region"
        }
        puts $file [format "%-32s %6d cells  x %.3f to %.3f um" [lindex $prefixes 0] $members \
            [expr {double([$box xMin] - $half) / [$block getDbUnitsPerMicron]}] \
            [expr {double([$box xMax] + $half) / [$block getDbUnitsPerMicron]}]]
    }
    close $file
}

global_placement -density $place_density -timing_driven

utl::redirectFileBegin $build/reports/7_global_place.rpt
report_design_area
utl::redirectFileEnd

write_stage 7_global_place
