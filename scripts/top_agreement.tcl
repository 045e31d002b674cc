# -----------------------------------------------------------------------------
# top_agreement.tcl : worst slack at each top port, Liberty or netlist
# -----------------------------------------------------------------------------

# Run in sta with CORNER, MODE, MODEL (liberty or netlist), WRAPPER, DRIVERS,
# TILE_OUT, TOP_OUT, TOP_LIBERTY and OUTPUT set. One file is written a
# driver, OUTPUT with the driver's name for %s.
set corner $::env(CORNER)
set mode   $::env(MODE)
set model  $::env(MODEL)
set kit    $::env(FLOW_HOME)/platforms/asap7
set liberty $::env(TOP_LIBERTY)/tks_top_$corner.lib

# ---------------------------------------------------------------- design
foreach vt {L R SL} {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib$suffix
    }
}
foreach macro {32x46 64x64 128x64} {
    read_liberty $kit/lib/NLDM/fakeregfile_$macro.lib
}

# The Liberty view is timed as the one cell of a wrapper whose ports are the
# block's own. The netlist is timed as the design itself, because its SPEF
# names the port nets at the top and under a wrapper they went unannotated.
if {$model eq "liberty"} {
    read_liberty $liberty
    read_verilog $::env(WRAPPER)
    link_design tks_top_wrapper
    if {[get_property [get_cells u_block] ref_name] ne "tks_top"} {
        error "u_block is no tks_top"
    }
} else {
    read_verilog $::env(TILE_OUT)/layout/final.v
    read_verilog $::env(TOP_OUT)/layout/final.v
    link_design tks_top
    read_spef $::env(TOP_OUT)/parasitics/$corner.spef
    set tiles [get_cells -hierarchical -filter "ref_name == tks_tile"]
    if {[llength $tiles] != 8} {
        error "expected 8 tile instances, found [llength $tiles]"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_OUT)/parasitics/$corner.spef
    }
}

# ---------------------------------------------------------------- constraints
# The mode's periods and budgets come from its SDC. The port delays are
# given against each clock's mean insertion in the view (its clock tree
# path arcs), because the budgets' reference registers are not in a view.
set file [open constraints/tks_top.$mode.sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set (core_period|cfg_period|scan_en_value|\w+_budget) } $line]} {
        eval $line
    }
}
close $file

set file [open $liberty]
set text [read $file]
close $file
proc insertion {text clock} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "the view has no clock pin $clock" }
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set arc [string first "timing_type : $type;" $text $start]
        if {$arc < 0 || ![regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> time]} {
            error "the view has no $type arc at $clock"
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 40 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  18 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold  18 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_case_analysis $scan_en_value [get_ports scan_en]

set bank_inputs      [get_ports {bank?_score* bank?_qid* bank?_valid bank?_last}]
set bank_outputs     [get_ports {bank?_credit bank?_thr*}]
set result_inputs    [get_ports res_ready]
set result_outputs   [get_ports {res_valid res_last res_qid* res_score* res_id*}]
set core_inputs      [get_ports {core_rst_n scan_en scan_in*}]
set core_outputs     [get_ports scan_out*]
set cfg_inputs       [get_ports cfg_rst_n]
set register_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                                 s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                 s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 5  [concat $bank_outputs $core_outputs]
set_load 10 [concat $result_outputs $register_outputs]

set core_insertion [insertion $text core_clk]
set cfg_insertion  [insertion $text cfg_clk]
foreach {clock insertion ports budget} [list \
        core_clk $core_insertion $bank_inputs      $bank_budget \
        core_clk $core_insertion $result_inputs    $result_budget \
        core_clk $core_insertion $core_inputs      $core_budget \
        cfg_clk  $cfg_insertion  $cfg_inputs       $cfg_budget \
        cfg_clk  $cfg_insertion  $register_inputs  $register_budget] {
    set_input_delay -max [expr {$budget + $insertion}] -clock $clock $ports
    set_input_delay -min $insertion -clock $clock $ports
}
foreach {clock insertion ports budget} [list \
        core_clk $core_insertion $bank_outputs     $bank_budget \
        core_clk $core_insertion $result_outputs   $result_budget \
        core_clk $core_insertion $core_outputs     $core_budget \
        cfg_clk  $cfg_insertion  $register_outputs $register_budget] {
    set_output_delay -max [expr {$budget - $insertion}] -clock $clock $ports
    set_output_delay -min [expr {-$insertion}] -clock $clock $ports
}

# ---------------------------------------------------------------- slack
# Port slacks are read after one timing update. The hold slack of an input
# port of the netlist is searched instead wherever the port reads less than
# 150 ps, because a pin's hold slack read up to 25 ps above its worst path
# where the paths run on through logic (tile pins, run P13b).
proc searched {port side} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc worst {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return [format %.1f $value]
}

set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set ports [get_full_name $port] $port
}
foreach driver $::env(DRIVERS) {
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
    report_checks -path_delay max -group_path_count 1 -format end
    set file [open [format $::env(OUTPUT) $driver] w]
    foreach name [lsort -dictionary [dict keys $ports]] {
        set port [dict get $ports $name]
        set hold [worst $port min]
        if {$model eq "netlist" && [get_property $port direction] eq "input" && $hold ne "" && $hold < 150} {
            set hold [searched $port min]
        }
        puts $file "$name\t[worst $port max]\t$hold"
    }
    close $file
}
