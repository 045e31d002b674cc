# -----------------------------------------------------------------------------
# handoff_check_views.tcl : hand-off LEF and Liberty read back under a wrapper
# -----------------------------------------------------------------------------

# Run in openroad with LEVEL, FOLDER (the level's hand-off folder) and WORK
# set, or with LEF and LIBERTY_DIR to check other files. The sta binary has
# no LEF reader, so OpenROAD's OpenSTA reads the LEF and the three Liberty
# views together. A wrapper puts every signal pin of the block on a port of
# its own, links against the LEF master and the views, and reports paths
# into and out of the block at each corner.
source flow/settings/$::env(LEVEL).tcl
set folder    $::env(FOLDER)
set work      $::env(WORK)
set lef_file  [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$folder/$design.lef"}]
set views     [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : $folder}]
file mkdir $work

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "handoff check $::design views: $message"
    }
}

# A read that fails the check on any warning, since the readers only warn
# about much that is wrong
proc read_quietly {commands} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $commands} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set errors [regexp -all -line -inline {^\[ERROR .*$} $log]
        error "handoff check $::design views: [expr {[llength $errors] ? [lindex $errors end] : $message}]"
    }
    set warnings [regexp -all -line -inline {^.*(?:WARNING|Warning).*$} $log]
    require {![llength $warnings]} "[llength $warnings] warnings, first [lindex $warnings 0]"
}

# ---------------------------------------------------------------- LEF
require {[file exists $lef_file]} "$lef_file is missing"
read_lef $tech_lef
read_quietly {
    read_lef $lef_file
}
set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
require {$master ne "NULL"} "$lef_file holds no macro $design"

# Obstructions on every layer that the level routes on
set top [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
    require {[$layer getName] in $blocked} "$design has no obstruction on [$layer getName]"
}

# Supply pins where the next level connects: the supply layers above the
# signal layers (M8 and M9 at the top), or else the top supply layer (M6 in
# the tile)
set expected {}
foreach layer $supply_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
        lappend expected $layer
    }
}
if {![llength $expected]} {
    set expected [list [lindex $supply_layers end]]
}
foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    require {$mterm ne "NULL"} "$design has no supply pin $net"
    require {[$mterm getSigType] eq $type} "$design's $net is [$mterm getSigType], not $type"
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach layer $expected {
        require {$layer in $layers} "$design's supply pin $net has no shape on $layer"
    }
}

# ---------------------------------------------------------------- Liberty
set corner_list {SS TT FF}
define_corners {*}$corner_list
foreach corner $corner_list {
    set library $views/${design}_$corner.lib
    require {[file exists $library]} "$library is missing"
    read_quietly {
        read_liberty -corner $corner $library
    }
}

# The same signal pins in the LEF and in each view
set signals {}
set buses   {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    dict set signals $name [$mterm getIoType]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict set buses $base [expr {max($bit, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
    }
}
foreach cell [get_lib_cells */$design] {
    set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    foreach name $names {
        if {$name in {VDD VSS}} continue
        require {[dict exists $signals $name] || [dict exists $buses $name]} \
            "[get_full_name $cell] has pin $name, which $lef_file lacks"
    }
    foreach name [dict keys $signals] {
        require {$name in $names} "[get_full_name $cell] lacks pin $name of $lef_file"
    }
}
require {[llength [get_lib_cells */$design]] == [llength $corner_list]} "a view holds no cell $design"

# ---------------------------------------------------------------- wrapper
set ports {}
set declarations {}
set connections {}
dict for {name direction} $signals {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
        if {$base in $ports} continue
        set name  $base
        set range "\[[dict get $buses $base]:0\] "
    } else {
        set range ""
    }
    lappend ports $name
    lappend declarations "  [string tolower $direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $work/${design}_wrapper.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_quietly {
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# Paths into and out of the block at every corner
set clocks {}
foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$design] 0]] {
    if {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
    }
}
require {[llength $clocks]} "no view marks a clock pin"
foreach clock $clocks {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_input_delay  0 -clock [lindex $clocks 0] [all_inputs -no_clocks]
set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]

set report $work/${design}_wrapper.rpt
file delete $report
foreach corner $corner_list {
    foreach side {max min} {
        foreach {direction points} [list into [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
            set paths [find_timing_paths {*}$points -path_delay $side -scenes $corner -group_path_count 1]
            require {[llength $paths]} "no $side path $direction of the block at $corner"
        }
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format full_clock >> $report
    }
}
puts "handoff check $design views: [file tail $lef_file] and the views at [join $corner_list {, }] link under a wrapper\
      with [dict size $signals] signal pins, supply pins on [join $expected {, }], paths into and out of the block"
