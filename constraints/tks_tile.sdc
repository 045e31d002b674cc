# -----------------------------------------------------------------------------
# tks_tile.sdc : sorter tile constraints shared by both modes
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_input_transition 40 [get_ports core_clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- scan enable
# The flow sets scan_en_free and leaves the enable unknown, so that placement
# and repair see the shift paths as well as the functional ones.
if {![info exists ::scan_en_free]} {
    # Scan enable is a static mode pin: 0 in func, 1 in shift
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# ---------------------------------------------------------------- ports
# Feeder interface, south edge
set feeder_inputs  [get_ports {in_score* in_qid* in_valid in_last thr_* qrun* qclear* bank_id* core_rst_n}]
set feeder_outputs [get_ports {in_credit in_nocredit in_idle}]

# Merge tree interface, north edge
set merge_inputs   [get_ports out_ready]
set merge_outputs  [get_ports {out_score* out_id* out_qid* out_end out_valid}]

# Scan, north edge
set scan_inputs    [get_ports {scan_en scan_in*}]
set scan_outputs   [get_ports scan_out*]

# ---------------------------------------------------------------- drivers and loads
# The tile's timing views are written with input transitions alone, because
# write_timing_model would count a driving cell on the clock port into every
# arc. Sign-off and the flow see the drivers of the specification.
set_load 5 [all_outputs]
if {[info exists ::tile_views]} {
    set_input_transition 20 [concat $feeder_inputs $merge_inputs $scan_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------- port delays
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# The top's hold repair reads the tile through its timing view, which can be a
# few picoseconds optimistic against flat timing. Every pin therefore keeps
# this much hold of its own: inputs may change that early, and outputs hold
# that long after the mean clock arrival.
set boundary_hold_margin   5
set hold_min_delay         [expr {-$boundary_hold_margin}]

set_input_delay  -max $feeder_input_budget  {*}$core_reference $feeder_inputs
set_input_delay  -min $hold_min_delay      {*}$core_reference $feeder_inputs
set_output_delay -max $output_budget        {*}$core_reference $feeder_outputs
set_output_delay -min $hold_min_delay      {*}$core_reference $feeder_outputs

set_input_delay  -max $merge_input_budget   {*}$core_reference $merge_inputs
set_input_delay  -min $hold_min_delay      {*}$core_reference $merge_inputs
set_output_delay -max $output_budget        {*}$core_reference $merge_outputs
set_output_delay -min $hold_min_delay      {*}$core_reference $merge_outputs

set_input_delay  -max $scan_budget          {*}$core_reference $scan_inputs
set_input_delay  -min $hold_min_delay      {*}$core_reference $scan_inputs
set_output_delay -max $scan_budget          {*}$core_reference $scan_outputs
set_output_delay -min $hold_min_delay      {*}$core_reference $scan_outputs
