# -----------------------------------------------------------------------------
# common.tcl : set-up and checks shared by the OpenROAD stages
# -----------------------------------------------------------------------------

source flow/settings/$::env(LEVEL).tcl
set_thread_count $threads
file mkdir $build/reports

# ---------------------------------------------------------------- loading
# With a list of corners, each corner's Liberty is loaded as its own scene
proc read_libraries {{corners {}}} {
    global libraries platform
    source $platform/liberty_suppressions.tcl
    if {![llength $corners]} {
        foreach library $libraries(SS) {
            read_liberty $library
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $libraries($corner) {
            read_liberty -corner $corner $library
        }
    }
}

proc read_stage {name {corners {}}} {
    global build dont_use
    read_db $build/$name.odb
    read_libraries $corners
    set_dont_use $dont_use
    read_constraints
}

# Read the functional SDC with scan_en free. A name in it that matches nothing,
# or any other warning while reading, stops the stage here, since OpenSTA only
# warns about it.
proc read_constraints {} {
    global sdc_file
    set ::scan_en_free 1
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc_file failed: $message"
    }
    set warnings [regexp -all -line -inline {^.*(?:WARNING|Warning).*$} $log]
    if {[llength $warnings]} {
        error "$sdc_file does not read cleanly:\n[join [lrange $warnings 0 19] \n]"
    }
}

# ---------------------------------------------------------------- checks
# Unconstrained endpoints, unclocked registers, missing port delays and loops
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
              -no_output_delay -multiple_clock -loops -generated_clocks]} {
        error "check_setup found timing checks left out"
    }
}

# Every supply pin of every instance is on its net, and each net's grid is whole
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, for example [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ---------------------------------------------------------------- output
# Setup and hold by corner, appended to a stage's report
proc report_corners {report} {
    set file [open $report a]
    puts $file [format "%-8s %12s %12s %12s %12s" corner "setup ps" "setup tns ps" "hold ps" "hold tns ps"]
    foreach corner [sta::scenes] {
        set scene  [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $file [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}$values]
    }
    close $file
}

# Functional figures hold scan_en at 0, as sign-off's func mode does
proc report_functional {report title} {
    global scan_enable
    set file [open $report a]
    puts $file "\n$title, scan_en held at 0"
    close $file
    set_case_analysis 0 [get_ports $scan_enable]
    report_corners $report
    unset_case_analysis [get_ports $scan_enable]
}

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
}
