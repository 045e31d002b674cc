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

# ---------------------------------------------------------------- design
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
set tiles [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == tks_tile"] { get_full_name $cell }]]
if {![llength $tiles]} {
    error "no tks_tile instance in the top"
}
if {$model eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_OUT)/parasitics/$corner.spef
    }
}

set ::clock_tree_built 1
source constraints/tks_top.$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- slack
# A view pin is a vertex of its own. A flat tile pin is hierarchical, and
# every path through it passes the leaf pins that its net loads on the far
# side: inside the tile for an input, outside for an output. Pin slacks are
# read after one timing update instead of one path search a pin, except the
# hold slack of a flat input: the hold slack of the leaf pin behind it read
# up to 25 ps above its worst path (tile 4's in_valid at FF, run P13b), so
# that one is searched wherever the leaf pin reads less than 150 ps.
proc slack_value {object side} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}
proc worst {objects side} {
    set worst ""
    foreach object $objects {
        set value [slack_value $object $side]
        if {$value ne "" && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    return [expr {$worst eq "" ? "" : [format %.1f $worst]}]
}
proc leaf_loads {net entry} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {$pin eq $entry || [get_property $pin direction] ne "input"} continue
        if {[$pin is_hierarchical]} {
            set loads [concat $loads [leaf_loads [[$pin term] net] ""]]
        } else {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend loads $port }
    }
    return $loads
}
proc searched {pin side} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc far_side {pin} {
    if {[get_property $pin direction] eq "input"} {
        return [leaf_loads [[$pin term] net] ""]
    }
    return [leaf_loads [get_nets -of_objects $pin] $pin]
}

report_checks -path_delay max -group_path_count 1 -format end
set file [open $::env(OUTPUT) w]
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        if {[regexp {/(core_clk|VDD|VSS)$} $name]} continue
        if {$model eq "view"} {
            puts $file "$name\t[worst [list $pin] max]\t[worst [list $pin] min]"
        } elseif {[get_property $pin direction] eq "input"} {
            set loads [far_side $pin]
            set hold  [worst $loads min]
            if {$hold ne "" && $hold < 150} { set hold [searched $pin min] }
            puts $file "$name\t[worst $loads max]\t$hold"
        } else {
            set loads [far_side $pin]
            puts $file "$name\t[worst $loads max]\t[worst $loads min]"
        }
    }
}
close $file
