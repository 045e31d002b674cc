# -----------------------------------------------------------------------------
# handoff_check_netlist.tcl : hand-off netlists, SPEF and SDC read back
# -----------------------------------------------------------------------------

# Run in sta with LEVEL, FOLDER (the level's hand-off folder), WORK and CHECK
# set. CHECK=physical links the netlist with taps, fill and decap. CHECK=func
# or shift links the logical netlist and reads that mode's SDC, and func reads
# each corner's SPEF as well. At the top, TILE_VIEWS names the tile's hand-off
# folder, so the tiles link to the Liberty handed off with them. A warning
# from any of these reads fails the check, since OpenSTA only warns about a
# name that matches nothing.
source flow/settings/$::env(LEVEL).tcl
set folder $::env(FOLDER)
set work   $::env(WORK)
set check  $::env(CHECK)
file mkdir $work

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "handoff check $::design $::check: $message"
    }
}

proc read_quietly {commands} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $commands} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    require {!$failed} $message
    set warnings [regexp -all -line -inline {^Warning.*$} $log]
    require {![llength $warnings]} "[llength $warnings] warnings, first [lindex $warnings 0]"
}

# ---------------------------------------------------------------- libraries
# The kit's Liberty warns of timing groups from output ports, as the platform
# notes.
suppress_msg 1212
set corner_list [expr {$check eq "physical" ? {SS} : {SS TT FF}}]
define_corners {*}$corner_list
foreach corner $corner_list {
    foreach library $libraries($corner) {
        require {[file exists $library]} "$library is missing"
        read_liberty -corner $corner $library
    }
}

# ---------------------------------------------------------------- netlist
# The kit's Liberty has no taps, fill or decap, so those masters link to
# empty modules. Every other cell must come from a Liberty file.
set physical_masters [concat $tap_cell $fill_cells]
if {$check eq "physical"} {
    set netlist $folder/${design}_physical.v
    set stubs   $work/physical_cells.v
    set file [open $stubs w]
    foreach master $physical_masters {
        puts $file "module $master ();\nendmodule"
    }
    close $file
    read_verilog $stubs
} else {
    set netlist $folder/$design.v
}
require {[file exists $netlist]} "$netlist is missing"
read_quietly {
    read_verilog $netlist
    link_design $design
}

set counts {}
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set physical 0
foreach master $physical_masters {
    if {[dict exists $counts $master]} {
        incr physical [dict get $counts $master]
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$check eq "physical"} {
    require {$physical > 0} "$netlist holds no tap, fill or decap cell"
} else {
    require {$physical == 0} "$netlist holds $physical tap, fill or decap cells"
}
if {[info exists tile_master]} {
    set tiles [expr {[dict exists $counts $tile_master] ? [dict get $counts $tile_master] : 0}]
    require {$tiles == 8} "$netlist holds $tiles instances of $tile_master"
}
puts "handoff check $design $check: $netlist links, $cells cells, $physical of them taps, fill and decap"
if {$check eq "physical"} exit

# ---------------------------------------------------------------- parasitics
# Every driver with a load must be annotated, so a SPEF of another netlist
# fails. The SRAMs' unused read-data bits drive nets with no load, which
# extraction leaves out.
if {$check eq "func"} {
    foreach corner $corner_list {
        set spef $folder/${design}_$corner.spef
        require {[file exists $spef]} "$spef is missing"
        read_quietly {
            read_spef -name $corner -corner $corner $spef
        }
        sta::redirect_string_begin
        report_parasitic_annotation -name $corner -report_unannotated
        set log [sta::redirect_string_end]
        require {[regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $log -> count listing partial]} \
            "report_parasitic_annotation gave no counts"
        require {$partial == 0} "$spef annotates $partial drivers partly"
        set floating 0
        foreach name [split [string trim $listing] "\n"] {
            set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
            if {$net ne ""} {
                set others [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
                require {$others == 0} "$spef leaves [string trim $name] unannotated"
            }
            incr floating
        }
        require {$floating == $count} "$count unannotated drivers listed as $floating"
        puts "handoff check $design $check: [file tail $spef] annotates every driver with a load, $floating without"
    }
}

# ---------------------------------------------------------------- constraints
set sdc $folder/${design}_$check.sdc
require {[file exists $sdc]} "$sdc is missing"
set file [open $sdc]
set text [read $file]
close $file
require {![regexp -line {^\s*source\s} $text]} "$sdc sources another file"
read_quietly {
    read_sdc $sdc
}

# A path at every corner, into the check's log
set report $work/${design}_$check.rpt
file delete $report
foreach corner $corner_list {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
        require {[llength $paths]} "no $side path at $corner"
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 5 >> $report
    }
}
puts "handoff check $design $check: [file tail $sdc] reads cleanly, paths at [join $corner_list {, }]"
