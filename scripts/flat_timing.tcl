# -----------------------------------------------------------------------------
# flat_timing.tcl : timing of both levels together, one corner
# -----------------------------------------------------------------------------

# Run in sta with CORNER (SS or FF), MODE (func or shift), TILE_OUT and
# TOP_OUT (the two levels' sign-off folders) and REPORT set. Each tile instance takes the tile's own
# netlist and parasitics, so paths through the tile boundary and the clock
# tree of both levels are timed as one design.
set corner   $::env(CORNER)
set mode     $::env(MODE)
set tile_out $::env(TILE_OUT)
set top_out  $::env(TOP_OUT)
set report   $::env(REPORT)
set kit      $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- libraries
foreach vt {L R SL} {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib$suffix
    }
}
foreach macro {32x46 64x64 128x64} {
    read_liberty $kit/lib/NLDM/fakeregfile_$macro.lib
}

# ---------------------------------------------------------------- netlists
foreach file [list $tile_out/layout/final.v $top_out/layout/final.v $top_out/parasitics/$corner.spef \
                   $tile_out/parasitics/$corner.spef] {
    if {![file exists $file]} {
        error "flat timing needs $file"
    }
}
read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design tks_top

# ---------------------------------------------------------------- parasitics
read_spef $top_out/parasitics/$corner.spef
set tiles [get_cells -hierarchical -filter "ref_name == tks_tile"]
if {[llength $tiles] != 8} {
    error "expected 8 tile instances, found [llength $tiles]"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_out/parasitics/$corner.spef
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
source constraints/tks_top.$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- reports
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $report w]
puts $file "corner $corner, mode $mode"
puts $file [format "%-28s %10.1f" "setup worst slack ps" $setup]
puts $file [format "%-28s %10.1f" "setup TNS ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-28s %10.1f" "hold worst slack ps" $hold]
puts $file [format "%-28s %10.1f" "hold TNS ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $file

# Worst paths of each kind, and the paths between the two clocks with their
# launch and capture clock arrivals, which give the core_clk to cfg_clk skew
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    foreach side {max min} {
        puts "paths $from -> $to ($side)"
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -format full_clock_expanded -group_path_count 3 >> $report
    }
}
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

# ---------------------------------------------------------------- verdict
if {$setup < 0.0 || $hold < 0.0} {
    error [format "flat timing at %s in %s fails: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]
}
puts [format "flat timing at %s in %s passes: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]
