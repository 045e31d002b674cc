# -----------------------------------------------------------------------------
# tks_top.tcl : flow settings of the top level
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- design
set design                tks_top
set build                 build/tks_top
set rtl_list              flow/tks_top.f
set sdc_file              constraints/tks_top.func.sdc
set threads               4

# Detailed routing is most of the top's run time, so make gives that stage
# eight threads. The count is pinned per stage, so a rerun repeats exactly.
if {[info exists ::env(THREADS)]} {
    set threads           $::env(THREADS)
}

# ---------------------------------------------------------------- kit
set platform              $::env(FLOW_HOME)/platforms/asap7
set tech_lef              $platform/lef/asap7_tech_1x_201209.lef
set site                  asap7sc7p5t
set sram_masters          {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}

# Views of the tile, one Liberty file per corner, from the folder that make
# names
set tile_master           tks_tile
set tile_views            $::env(TILE_VIEWS)

set cell_lefs             [list \
                              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                              $tile_views/$tile_master.lef]
foreach master $sram_masters {
    lappend cell_lefs $platform/lef/$master.lef
}

# Liberty per corner, each family with its release date, then the macros.
# The fakeregfiles have one view only, used at both corners.
foreach corner {SS TT FF} {
    set libraries($corner) {}
    foreach vt {L R SL} {
        foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
            lappend libraries($corner) \
                $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib$suffix
        }
    }
    lappend libraries($corner) $tile_views/${tile_master}_$corner.lib
    foreach master $sram_masters {
        lappend libraries($corner) $platform/lib/NLDM/$master.lib
    }
}

# Cells the platform bars, plus the flop without a scan twin
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# ---------------------------------------------------------------- synthesis
set synth_vts             {L R}
set synth_flop_vt         L
set synth_flatten         1
set synth_keep_modules    {}

# Registers of the feeders and merge nodes, by their hierarchy path, one a
# bank or node. Their run, abort, reset and threshold valid registers have
# equal inputs and were otherwise merged into one set at bank 0.
set synth_keep_registers  {g_bank\[*\].u_feeder.* u_merge.*u_node.* u_merge.u_root.*}
set synth_clock_period    909
set synth_black_boxes     [list $tile_views/${tile_master}_SS.lib]
foreach master $sram_masters {
    lappend synth_black_boxes $platform/lib/NLDM/$master.lib
}

# ---------------------------------------------------------------- floorplan
# The die is 3:1 and its height is the feeder strip, the tile row and the
# merge band. At the first trial the top's own cells came to 4,760 um2, or
# 5,400 um2 with scan flops, and taps add about 160 um2. At 38% of the area
# that the macros leave free (8 tiles of 31.2 x 96.1 um, 24,000 um2, and six
# SRAMs, 1,230 um2) the core is 39,900 um2, or 350 x 115 um at 3:1: 7.6 um
# of feeder strip, 96.1 um of tiles and 11.6 um of merge band, and an east
# column 84 um wide. The floorplan stage derives the outline afresh from the
# netlist and the tile's LEF. The figure of 38% is low because the channels,
# the macro halos and the rows cut beside the tiles take about a third of
# that free area. At 45% the east column, which holds the heap, filled to
# about 90%.
# The outline was fixed at RTL freeze from that sizing (specification,
# section 9.2) and is given as it stands: sized afresh, the results
# register's own enable grew it to 354.024 x 117.990 um (runs P10c, P10d).
set core_utilization      0.38
set die_outline           {353.160 117.720}
set core_aspect           [expr {1.0 / 3.0}]
set die_aspect            3.0
set core_margin           1.08
set utilization_limit     0.70
set macro_script          flow/macros.tcl
set macro_orientations    {R0 MY}

# Macros stand on a grid of 0.432 um, a whole number of sites and of M5
# tracks, and 2.16 um, a whole number of rows and of M4 tracks.
set macro_grid_x          0.432
set macro_grid_y          2.16
set tile_channel          2.0
set feeder_strip          6.48
set merge_band_min        7.0
set sram_gap              1.08
set keepouts              {}

# Signals from M2 to M7, since M1 holds the cells' pins and rails. M8 and M9
# carry power only.
set route_layers          {M2 M7}
set supply_layers         {M1 M2 M5 M6 M7 M8 M9}

# ---------------------------------------------------------------- pins
# Each bank's pins spread over the span of its own tile. The database keeps
# the brackets of instance names escaped.
set pin_file              floorplan/tks_top.pins
set pin_length            0.240
set pin_group_instances   {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend pin_group_instances bank$bank [format {g_bank\[%d\].u_tile} $bank]
}

# ---------------------------------------------------------------- taps
set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25

# ---------------------------------------------------------------- scan
# Chains 0 to 23 are the tiles' own, wired in the RTL. The top's flops take
# chains 24 to 31, as many per clock as its flops need at 1,500 a chain.
set scan_enable           scan_en
set scan_in               scan_in
set scan_out              scan_out
set scan_chain_limit      1500
set scan_flop             SDFHx1_ASAP7_75t
set scan_chains           {core_clk {24 25 26 27 28 29 30} cfg_clk {31}}

# ---------------------------------------------------------------- placement
set place_density         0.60

# The first global route of run P14b needed 29 of its 30 congestion
# iterations, at tile 7's feeder pins in the strip and in the merge band over
# tile 7, and read -295.7 ps of setup where its clock tree had met setup on
# placement parasitics. Placed routability-driven, as the stock flow places,
# the same netlist routed globally in 14 iterations at -78.7 ps (run P15b).
set place_routability_driven 1

# Each bank's set is the registers that drive its tile's feeder pins or the
# bank's own ports, through buffers and inverters. The set is held in the
# strip under its tile, over the tile's width and half the channel on either
# side, where the bank's pins are. Placed freely, bank 4's feeder went over
# tile 5 and its in_valid wire ran 75 um east and back.
set place_bank_tile       {g_bank\[%d\].u_tile}
set place_bank_pins       {in_score* in_qid* in_last in_valid qrun* qclear* thr_score* thr_qid* thr_valid core_rst_n}
set place_bank_ports      {bank%d_*}
set place_bank_repeaters  {^(BUF|INV|HB)}
set place_bank_inset      2.0

# The threshold relay drives every bank and every merge node, so it belongs to
# no bank. Its 27 registers take the names of bank 0's relay inputs, which
# would put it in bank 0's set by name, 250 um west of the heap root that
# drives it. It is placed in the heap root's column, halfway between the strip
# and the merge band, so that its wires down to the banks and up to the merge
# nodes are equal and none of them crosses the tile row. Placed in the strip
# under tile 6, its wires to the merge nodes filled the merge band over tile 7.
set place_relay_group     threshold_relay
set place_relay_registers {g_bank\[0\].u_feeder.relay_*}
set place_dont_use        {*_SL}
set place_repair_passes   200

# ---------------------------------------------------------------- clock tree
# Both corners are loaded from here on, so that repair sees setup at SS and
# hold at FF together.
set corners               {SS FF}
set clock_wire_layer      M5
set clock_route_layers    {M4 M7}
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer     BUFx12_ASAP7_75t_L
set clock_branch_buffer   BUFx12f_ASAP7_75t_L

# Delay ahead of the tile branch, the register tree or cfg_clk's tree is
# added one buffer of about 15 ps at SS at a time, in the tree's own
# threshold voltage, so that the delay scales with the tree's between SS and
# FF.
set clock_delay_buffer    BUFx2_ASAP7_75t_L
set clock_delay_step      15

# Sign-off's hold uncertainty of 8 ps is in the SDC already. A margin of
# 10 ps over it, as in the tile, took more than 7,900 buffers here.
set setup_margin          5
set hold_margin           2

# The ECO repairs hold on the extracted database, and its own reroute then
# cost up to 9.3 ps: it repaired to 2 ps and sign-off read -7.3 ps at FF
# (run P10d). Its margin is 10 ps. A hold buffer (BUFx2, R) delayed 11.7 to
# 12.8 ps at FF on a bank input's chain in run P10d; the ECO takes surplus
# hold buffers out against a bound of 16 ps a buffer, which leaves room for
# its wire.
set eco_hold_margin       10
set hold_buffer_bound     16
set hold_buffer_percent   40
set repair_passes         200

# ---------------------------------------------------------------- routing
set layer_adjustment      0.25

# Nets that repair and legalization move come back from the incremental
# route with detours through the merge band, so design repair runs again on
# the routed parasitics, in rounds, with margins against the next detour.
set route_repair_rounds   2
set route_slew_margin     10
set route_cap_margin      10
set route_end_iteration   64

# Hold is repaired by the ECO on the extracted database. At global route each
# hold buffer updates the routes and pin access around it: the top's first
# round took 70 minutes in run P9, and run P10a, outside an incremental
# route, was still in that update after 7 minutes of hold repair. The clock
# tree stage repairs hold on placement parasitics before.
set route_hold_repair     0

# Fill of each threshold voltage, since a gap takes the implant of its
# neighbours
set fill_cells            {}
foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
