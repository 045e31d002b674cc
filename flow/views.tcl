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

# ---------------------------------------------------------------- table axes
# The data axis spans the kit's transition tables up to its 320 ps limit,
# which the next level's repair already holds every net to. The clock axis
# stops at 160 ps, the limit that the view sets on each clock pin.
set data_transitions  {5 10 20 40 80 160 240 320}
set clock_transitions {5 10 20 40 80 160}
set loads             {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# ---------------------------------------------------------------- arcs
# Check and clock-to-output arcs that write_timing_model gave, by pin and clock
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] [get_name $clock]
    }
}
set file [open $library]
set text [read $file]
close $file
set checked {}
set launched {}
set pin ""
foreach line [split $text "\n"] {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} continue
    regexp {related_pin : "([^"]+)";} $line -> related
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        if {$type eq "setup_rising"} {
            dict lappend checked [dict get $clocks $related] $pin
        } elseif {$type eq "rising_edge"} {
            dict lappend launched [dict get $clocks $related] $pin
        }
    }
}

# ---------------------------------------------------------------- analysis
# Ports are their own endpoints no more, so that a pin's slack is that of its
# register paths alone, and paths between two clocks are cut, so that each
# pass sees one clock's endpoints (the top's scan_en has arcs of both). Each
# port delay is replaced, never unset: unset_input_delay leaves the SDC's
# reference pins behind, and the next timing update crashed on them.
set_clock_uncertainty 0 [all_clocks]
set_false_path -to [all_outputs]
foreach clock [all_clocks] {
    foreach other [all_clocks] {
        if {$other ne $clock} {
            set_false_path -from $clock -to $other
        }
    }
}
set clock_ports [get_ports [dict keys $clocks]]
set data_ports  [all_inputs -no_clocks]
set port_of {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set port_of [get_full_name $port] $port
}

proc property_value {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "[get_full_name $object] has no $property ($value)"
    }
    return $value
}

# Check tables with the SDC's derates, setup as the period less the setup
# slack of an input that changes at its clock pin's edge, hold as the hold
# slack negated
set started [clock seconds]
set table {}
dict for {clock pins} $checked {
    set period [get_property [get_clocks $clock] period]
    set ports [lmap pin $pins { dict get $port_of $pin }]
    set_input_delay 0 -clock $clock $ports
    foreach clock_transition $clock_transitions {
        set_input_transition $clock_transition $clock_ports
        foreach data_transition $data_transitions {
            set_input_transition $data_transition $data_ports
            foreach port $ports {
                set pin [get_full_name $port]
                foreach edge {rise fall} {
                    dict lappend table $pin,$clock,setup,$edge \
                        [expr {$period - [property_value $port slack_max_$edge]}]
                    dict lappend table $pin,$clock,hold,$edge \
                        [expr {-[property_value $port slack_min_$edge]}]
                }
            }
        }
    }
}
puts "views: check tables in [expr {[clock seconds] - $started}] s"

# Clock-to-output tables without derates, which the next level's own
# derates scale to its early and late arcs. The early analysis takes the
# cells' smaller pin capacitances as well, which made the clock-to-output
# 17 ps shorter at SS than the late one with derates at 1.0 (tile, run
# P13b), so each output has a late arc and an early arc of its own: the
# late analysis takes the larger of the two and the early the smaller.
# OpenSTA keeps only the first of two arcs alike, so the early arc carries a
# condition on its clock pin, which is never constant and never disables it.
set started [clock seconds]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
dict for {clock pins} $launched {
    set ports [lmap pin $pins { dict get $port_of $pin }]
    foreach clock_transition $clock_transitions {
        set_input_transition $clock_transition $clock_ports
        foreach load $loads {
            set_load $load $ports
            foreach port $ports {
                set pin [get_full_name $port]
                set terminal [sta::get_port_pin $port]
                foreach side {max min} {
                    foreach edge {rise fall} {
                        dict lappend table $pin,$clock,$side,delay,$edge \
                            [property_value $terminal arrival_${side}_$edge]
                        dict lappend table $pin,$clock,$side,transition,$edge \
                            [property_value $terminal slew_${side}_$edge]
                    }
                }
            }
        }
    }
}
puts "views: clock-to-output tables in [expr {[clock seconds] - $started}] s"

# ---------------------------------------------------------------- clock port nets
# The ideal ramp at a clock port reaches the port net's loads through the
# wire's Elmore delay, while the next level drives the pin's capacitance as
# one lump and flat timing drives the net's RC tree from a cell. Both count
# the wire, so the top's view read its core_clk about 5 ps late. With
# VIEW_CLOCK_DRIVER set, each clock's arcs are moved by the difference that
# this driver gives at the outputs of the port net's loads. The calculator
# is switched last, because nothing is timed after it.
set clock_driver [environment VIEW_CLOCK_DRIVER ""]
set clock_shift {}
if {$clock_driver ne ""} {
    set started [clock seconds]
    set stage_pins {}
    dict for {name clock} $clocks {
        set pins {}
        foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            set outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            if {[llength $outputs]} {
                lappend pins {*}$outputs
            } else {
                lappend pins $load
            }
        }
        if {![llength $pins]} { error "clock port $name drives no pins" }
        dict set stage_pins $name $pins
    }
    proc mean_arrival {pins} {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [property_value $pin arrival_max_rise]}] }
        return [expr {$sum / [llength $pins]}]
    }

    set ramp {}
    foreach clock_transition $clock_transitions {
        set_input_transition $clock_transition $clock_ports
        dict for {name pins} $stage_pins { dict lappend ramp $name [mean_arrival $pins] }
    }
    set_driving_cell -lib_cell $clock_driver $clock_ports
    set tree {}
    dict for {name pins} $stage_pins { dict set tree $name [mean_arrival $pins] }
    set_delay_calculator lumped_cap
    dict for {name pins} $stage_pins {
        set sinks [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        set delay      [expr {[tcl::mathop::+ {*}[lmap sink $sinks { property_value $sink arrival_max_rise }]] / [llength $sinks]}]
        set transition [property_value [sta::get_port_pin [dict get $port_of $name]] slew_max_rise]
        set values [dict get $ramp $name]
        set last [expr {[llength $clock_transitions] - 2}]
        for {set i 0} {$i < $last && $transition > [lindex $clock_transitions [expr {$i + 1}]]} {incr i} {}
        set low  [lindex $clock_transitions $i]
        set high [lindex $clock_transitions [expr {$i + 1}]]
        set lumped [expr {[lindex $values $i] + ($transition - $low) / ($high - $low) *
                          ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        set shift [expr {$delay + $lumped - [dict get $tree $name]}]
        dict set clock_shift [dict get $clocks $name] $shift
        puts [format "views: %s moved %.2f ps (%s lumped %.2f ps at %.1f ps, RC tree %.2f ps)" \
            $name [expr {-$shift}] $clock_driver $delay $transition [dict get $tree $name]]
    }
    dict for {clock pins} $checked {
        foreach pin $pins {
            foreach edge {rise fall} {
                dict set table $pin,$clock,setup,$edge \
                    [lmap value [dict get $table $pin,$clock,setup,$edge] { expr {$value + [dict get $clock_shift $clock]} }]
                dict set table $pin,$clock,hold,$edge \
                    [lmap value [dict get $table $pin,$clock,hold,$edge] { expr {$value - [dict get $clock_shift $clock]} }]
            }
        }
    }
    dict for {clock pins} $launched {
        foreach pin $pins {
            foreach side {max min} {
                foreach edge {rise fall} {
                    dict set table $pin,$clock,$side,delay,$edge \
                        [lmap value [dict get $table $pin,$clock,$side,delay,$edge] { expr {$value - [dict get $clock_shift $clock]} }]
                }
            }
        }
    }
    puts "views: clock port nets in [expr {[clock seconds] - $started}] s"
}

# ---------------------------------------------------------------- Liberty
proc index_list {values} {
    return [join [lmap value $values { format %.2f $value }] ", "]
}
proc table_text {group template values columns} {
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $columns} {
        set row [lrange $values $start [expr {$start + $columns - 1}]]
        lappend rows "\"[join [lmap value $row { format %.5f $value }] ,]\""
    }
    set text "        $group\($template\) \{\n"
    append text "          values([join $rows ", \\\n                 "]);\n"
    append text "        \}\n"
    return $text
}
proc check_group {pin related clock type} {
    set side [lindex [split $type _] 0]
    set text "      timing() \{\n"
    append text "        related_pin : \"$related\";\n"
    append text "        timing_type : $type;\n"
    foreach edge {rise fall} {
        append text [table_text ${edge}_constraint check_template \
            [dict get $::table $pin,$clock,$side,$edge] [llength $::data_transitions]]
    }
    append text "      \}\n"
    return $text
}
proc launch_group {pin related clock side} {
    set text "      timing() \{\n"
    append text "        related_pin : \"$related\";\n"
    append text "        timing_type : rising_edge;\n"
    if {$side eq "min"} {
        append text "        when : \"$related\";\n"
    }
    foreach edge {rise fall} {
        append text [table_text cell_$edge delay_template \
            [dict get $::table $pin,$clock,$side,delay,$edge] [llength $::loads]]
        append text [table_text ${edge}_transition delay_template \
            [dict get $::table $pin,$clock,$side,transition,$edge] [llength $::loads]]
    }
    append text "      \}\n"
    return $text
}

# The writer's templates, arcs and pins are rewritten line by line. Each
# input pin takes the top of its table's axis as its max_transition, so that
# the next level's repair keeps the pin inside the table.
set templates "  lu_table_template(check_template) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[index_list $clock_transitions]\");
    index_2(\"[index_list $data_transitions]\");
  \}
  lu_table_template(delay_template) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[index_list $clock_transitions]\");
    index_2(\"[index_list $loads]\");
  \}
"
set output ""
set group ""
set pin ""
set written 0
foreach line [split [string trimright $text "\n"] "\n"] {
    if {$group ne ""} {
        append group $line\n
        if {$line ne "      \}"} continue
        regexp {related_pin : "([^"]+)";} $group -> related
        regexp {timing_type : (\w+);} $group -> type
        switch $type {
            setup_rising - hold_rising {
                append output [check_group $pin $related [dict get $clocks $related] $type]
                incr written
            }
            rising_edge {
                foreach side {max min} {
                    append output [launch_group $pin $related [dict get $clocks $related] $side]
                }
                incr written
            }
            default {
                append output $group
            }
        }
        set group ""
        continue
    }
    if {$line eq "      timing() \{"} {
        set group $line\n
        continue
    }
    regexp {^    pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^    bus\(} $line]} { set pin "" }
    append output $line\n
    if {[regexp {^  lu_table_template\(template_1\)} $line]} {
        set output [string range $output 0 end-[string length $line\n]]
        append output $templates $line\n
    }
    if {$line eq "      direction : input;" && [dict exists $port_of $pin]} {
        if {[dict exists $clocks $pin]} {
            append output "      max_transition : [format %.1f [lindex $clock_transitions end]];\n"
        } elseif {![regexp {^(VDD|VSS)$} $pin]} {
            append output "      max_transition : [format %.1f [lindex $data_transitions end]];\n"
        }
    }
}
set arcs 0
dict for {clock pins} $checked { incr arcs [expr {2 * [llength $pins]}] }
dict for {clock pins} $launched { incr arcs [llength $pins] }
if {$written != $arcs} {
    error "rewrote $written of the view's $arcs check and clock-to-output arcs"
}
set file [open $library w]
puts -nonewline $file $output
close $file

# Check values at the SDC's transitions (40 ps clock, 20 ps data)
set nominal [expr {[lsearch $clock_transitions 40] * [llength $data_transitions] + [lsearch $data_transitions 20]}]
set report [open $views/${design}_${corner}_checks.rpt w]
puts $report [format "%-18s %-9s %-6s %10s %10s" pin clock check rise fall]
dict for {clock pins} $checked {
    foreach pin [lsort -dictionary $pins] {
        foreach side {setup hold} {
            puts $report [format "%-18s %-9s %-6s %10.1f %10.1f" $pin $clock $side \
                [lindex [dict get $table $pin,$clock,$side,rise] $nominal] \
                [lindex [dict get $table $pin,$clock,$side,fall] $nominal]]
        }
    }
}
close $report

# Abstract and netlist
# Every routing layer below the level's top signal layer is blocked over the
# whole block. On M5 the blockage stops short of the pin strips at the south
# and north edges, where the next level's wires reach the pins from outside.
# Where the level's supply pins lie on its top signal layer (the tile's M6),
# that layer is blocked only under the level's own wires on it, which the
# abstract writer gives shape by shape (unbloated); its supply straps there
# are the supply pins' shapes. Any other level's top signal layer is blocked
# whole, as are the others. The tile's M6 carries its straps
# and 119 um of signal wire on 43 nets (run P17), and the top has no other
# horizontal layer over the tile row: blocked whole, it left the top's
# horizontal wires to the 7.56 um strip and the 11.88 um band, and the top's
# first global route of run P17a ended on 115,999 units of overflow.
if {$corner eq "SS"} {
    set lef_file $views/$design.lef
    write_abstract_lef -bloat_factor 0 $lef_file

    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set top    [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]
    set top_name [lindex $route_layers end]
    set open_top [expr {[info exists supply_pin_layer] && $supply_pin_layer eq $top_name}]

    # The writer's own obstructions on the top signal layer. Unbloated, they
    # run to some 17 MB, so the section is cut out by position.
    set file [open $lef_file]
    set text [read $file]
    close $file
    set start [string first "  OBS\n" $text]
    set end   [string first "  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "$lef_file has no obstructions"
    }
    set top_rects {}
    set layer ""
    foreach line [split [string range $text $start [expr {$end - 1}]] "\n"] {
        set line [string trim $line]
        if {[string match "LAYER *" $line]} {
            set layer [lindex $line 1]
        } elseif {$layer eq $top_name && [string match "RECT *" $line]} {
            lappend top_rects $line
        }
    }
    if {$open_top && ![llength $top_rects]} {
        error "the abstract writer gave no obstruction on $top_name"
    }

    set obstructions "  OBS\n"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
        set name [$layer getName]
        append obstructions "    LAYER $name ;\n"
        if {$open_top && $name eq $top_name} {
            foreach rect $top_rects { append obstructions "      $rect\n" }
            continue
        }
        set low  [expr {$name eq "M5" ? $pin_length : 0.0}]
        set high [expr {$height - $low}]
        append obstructions [format "      RECT 0 %.3f %.3f %.3f ;\n" $low $width $high]
    }
    append obstructions "  END\n"

    set text [string replace $text $start [expr {$end + 5}] $obstructions]
    set file [open $lef_file w]
    puts -nonewline $file $text
    close $file

    file copy -force $netlist $views/$design.v
}
