# -----------------------------------------------------------------------------
# views.tcl : routed level's LEF, Liberty and netlist for one corner
# -----------------------------------------------------------------------------

# One corner is loaded per session. With several loaded, every Liberty view
# takes the slow corner's clock-to-output, which hides hold misses at the
# next level. Without VIEW_* set, the tile's final files go to its views
# folder.
source flow/common.tcl
proc environment {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set corner     $::env(CORNER)
set views      [environment VIEW_DIR     $build/views]
set database   [environment VIEW_DB      $build/final.odb]
set parasitics [environment VIEW_SPEF    $build/final.spef]
set netlist    [environment VIEW_NETLIST $build/final.v]
set sdc_file   [environment VIEW_SDC     $sdc_file]
file mkdir $views

# Design with its extracted parasitics
# With tile_views set, the tile's SDC gives input transitions and no driving
# cell, so the clock port's driver is not counted into every arc of the
# model. The top's VIEW_SDC is written the same way by handoff_sdc.tcl.
set ::clock_tree_built 1
set ::tile_views       1
read_db $database
read_libraries [list $corner]
set_dont_use $dont_use
read_constraints
read_spef $parasitics

set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# ---------------------------------------------------------------- check arcs
# write_timing_model leaves out the SDC's derates, and the next level derates
# only cell delays, so the view's setup and hold values at the input pins
# came out 43 ps optimistic against flat timing (run P8, tile 4's in_valid).
# Each value is computed again with the derates, from an input that changes
# at its clock pin's edge and with no uncertainty: setup is the period less
# the slack, and hold the hold slack negated. Only endpoints of the arc's own
# clock count, and paths between two clocks are cut, so that each endpoint's
# worst path is launched by that clock too (the top's scan_en has arcs of
# both clocks).
set_clock_uncertainty 0 [all_clocks]
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] [get_name $clock]
    }
    foreach other [all_clocks] {
        if {$other ne $clock} {
            set_false_path -from $clock -to $other
        }
    }
}
proc worst_check {port edge side clock} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
                      -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint] is_port]} continue
        if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Start of one pin's arc of a type and clock pin in the view, or -1
proc arc_start {text pin related type} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { return -1 }
    set next [string first "pin(" $text [expr {$start + 1}]]
    if {![regexp -start $start -indices "related_pin : \"$related\";\\s*timing_type : $type;" $text range]} {
        return -1
    }
    set arc [lindex $range 0]
    if {$next >= 0 && $arc > $next} { return -1 }
    return $arc
}

set file [open $library]
set text [read $file]
close $file
set report [open $views/${design}_${corner}_checks.rpt w]
set several [expr {[dict size $clocks] > 1}]
if {$several} {
    puts $report [format "%-18s %-9s %-6s %10s %10s %10s %10s" pin clock check "model r" "model f" "derated r" "derated f"]
} else {
    puts $report [format "%-18s %-6s %10s %10s %10s %10s" pin check "model r" "model f" "derated r" "derated f"]
}
foreach port [all_inputs] {
    set pin [get_full_name $port]
    if {[dict exists $clocks $pin]} continue
    set delay {}
    dict for {related clock} $clocks {
        if {[arc_start $text $pin $related setup_rising] < 0} continue
        set_input_delay 0 -clock $clock {*}$delay $port
        set delay -add_delay
        set period [get_property [get_clocks $clock] period]
        foreach {type side} {setup_rising max hold_rising min} {
            set arc [arc_start $text $pin $related $type]
            if {$arc < 0} {
                error "the view has no $type arc of $related at $pin"
            }
            set model  {}
            set values {}
            foreach edge {rise fall} {
                regexp -start $arc -indices {values\("([^"]*)"\)} $text -> range
                lappend model [string range $text {*}$range]
                set slack [worst_check $port $edge $side $clock]
                if {$slack eq ""} {
                    error "no $side path from $pin for its $type arc of $related"
                }
                set value [expr {$side eq "max" ? $period - $slack : -$slack}]
                lappend values $value
                set text [string replace $text {*}$range [format %.5f $value]]
                set arc  [expr {[lindex $range 0] + [string length [format %.5f $value]]}]
            }
            set label [format %-18s $pin]
            if {$several} {
                append label [format " %-9s" $related]
            }
            puts $report [format "%s %-6s %10.1f %10.1f %10.1f %10.1f" $label [lindex [split $type _] 0] {*}$model {*}$values]
        }
    }
}
close $report
set file [open $library w]
puts -nonewline $file $text
close $file

# Abstract and netlist
# Every routing layer up to the level's top signal layer is blocked over the
# whole block. On M5 the blockage stops short of the pin strips at the south
# and north edges, where the next level's wires reach the pins from outside.
if {$corner eq "SS"} {
    set lef_file $views/$design.lef
    write_abstract_lef $lef_file

    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set top    [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]
    set obstructions "  OBS\n"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
        set name [$layer getName]
        set low  [expr {$name eq "M5" ? $pin_length : 0.0}]
        set high [expr {$height - $low}]
        append obstructions "    LAYER $name ;\n"
        append obstructions [format "      RECT 0 %.3f %.3f %.3f ;\n" $low $width $high]
    }
    append obstructions "  END\n"

    set file [open $lef_file]
    set text [read $file]
    close $file
    regsub {  OBS\n.*?  END\n} $text {} text
    set text [string map [list "END $design\n" "${obstructions}END $design\n"] $text]
    set file [open $lef_file w]
    puts -nonewline $file $text
    close $file

    file copy -force $netlist $views/$design.v
}
