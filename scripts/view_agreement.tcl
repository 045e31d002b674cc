# -----------------------------------------------------------------------------
# view_agreement.tcl : worst slack through each tile pin, views or flat
# -----------------------------------------------------------------------------

# Run in sta with CORNER, MODE, MODEL (view or flat), TILE_OUT, TOP_OUT and
# OUTPUT set. Each line gives a tile pin with its worst setup and hold slack
# in ps, for paths through that pin; compare_views.py sets both runs side by
# side.
set corner $::env(CORNER)
set mode   $::env(MODE)
set model  $::env(MODEL)
set kit    $::env(FLOW_HOME)/platforms/asap7

foreach vt {L R SL} {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib$suffix
    }
}
foreach macro {32x46 64x64 128x64} {
    read_liberty $kit/lib/NLDM/fakeregfile_$macro.lib
}

if {$model eq "flat"} {
    read_verilog $::env(TILE_OUT)/layout/final.v
} else {
    read_liberty $::env(TILE_VIEWS)/tks_tile_$corner.lib
}
read_verilog $::env(TOP_OUT)/layout/final.v
link_design tks_top
read_spef $::env(TOP_OUT)/parasitics/$corner.spef
if {$model eq "flat"} {
    foreach tile [get_cells -hierarchical -filter "ref_name == tks_tile"] {
        read_spef -path [get_full_name $tile] $::env(TILE_OUT)/parasitics/$corner.spef
    }
}

set ::clock_tree_built 1
source constraints/tks_top.$mode.sdc
set_propagated_clock [all_clocks]

proc worst {side pin} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file [open $::env(OUTPUT) w]
set tiles [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == tks_tile"] { get_full_name $cell }]]
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        if {[regexp {/(core_clk|VDD|VSS)$} $name]} continue
        puts $file "$name\t[worst max $pin]\t[worst min $pin]"
    }
}
close $file
