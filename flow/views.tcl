# -----------------------------------------------------------------------------
# views.tcl : routed tile's LEF, Liberty and netlist for one corner
# -----------------------------------------------------------------------------

# One corner is loaded per session. With several loaded, every Liberty view
# takes the slow corner's clock-to-output, which hides hold misses at the top.
source flow/common.tcl
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

# Design with its extracted parasitics
# With tile_views set, the SDC gives input transitions and no driving cell,
# so the clock port's driver is not counted into every arc of the model.
set ::clock_tree_built 1
set ::tile_views       1
read_stage final [list $corner]
read_spef $build/final.spef

set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# ---------------------------------------------------------------- check arcs
# write_timing_model leaves out the SDC's derates, and the top derates only
# cell delays, so the view's setup and hold values at the input pins came out
# 43 ps optimistic against flat timing (run P8, tile 4's in_valid). Each value
# is computed again with the derates, from an input that changes at the clock
# pin's edge and with no uncertainty: setup is the period less the slack, and
# hold the hold slack negated.
set_clock_uncertainty 0 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]
proc worst_check {port edge side} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
                      -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint] is_port]} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Start of one pin's arc of a type in the view, or -1
proc arc_start {text pin type} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { return -1 }
    set arc  [string first "timing_type : $type;" $text $start]
    set next [string first "pin(" $text [expr {$start + 1}]]
    if {$arc < 0 || ($next >= 0 && $arc > $next)} { return -1 }
    return $arc
}

set file [open $library]
set text [read $file]
close $file
set report [open $views/${design}_${corner}_checks.rpt w]
puts $report [format "%-18s %-6s %10s %10s %10s %10s" pin check "model r" "model f" "derated r" "derated f"]
foreach port [all_inputs] {
    set pin [get_full_name $port]
    if {$pin eq "core_clk" || [arc_start $text $pin setup_rising] < 0} continue
    set_input_delay 0 -clock core_clk $port
    foreach {type side} {setup_rising max hold_rising min} {
        set arc [arc_start $text $pin $type]
        if {$arc < 0} {
            error "the view has no $type arc at $pin"
        }
        set model  {}
        set values {}
        foreach edge {rise fall} {
            regexp -start $arc -indices {values\("([^"]*)"\)} $text -> range
            lappend model [string range $text {*}$range]
            set slack [worst_check $port $edge $side]
            if {$slack eq ""} {
                error "no $side path from $pin for its $type arc"
            }
            set value [expr {$side eq "max" ? $period - $slack : -$slack}]
            lappend values $value
            set text [string replace $text {*}$range [format %.5f $value]]
            set arc  [expr {[lindex $range 0] + [string length [format %.5f $value]]}]
        }
        puts $report [format "%-18s %-6s %10.1f %10.1f %10.1f %10.1f" $pin [lindex [split $type _] 0] {*}$model {*}$values]
    }
}
close $report
set file [open $library w]
puts -nonewline $file $text
close $file

# Abstract and netlist
# M1 to M6 are blocked over the whole tile. On M5 the blockage stops short of
# the pin strips at the south and north edges, where the top's wires reach
# the pins from outside.
if {$corner eq "SS"} {
    set lef_file $views/$design.lef
    write_abstract_lef $lef_file

    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set low  [expr {$layer eq "M5" ? $pin_length : 0.0}]
        set high [expr {$height - $low}]
        append obstructions "    LAYER $layer ;\n"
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

    file copy -force $build/final.v $views/$design.v
}
