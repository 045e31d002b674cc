# -----------------------------------------------------------------------------
# tile_input_margin.tcl : setup margin at the tiles' input pins for a repair
# -----------------------------------------------------------------------------

# The tile's view gives each input pin one setup value, computed in the
# tile's own session at the input transitions of its SDC (20 ps at the data
# pins, 40 ps at core_clk). The top drives tile 4's in_valid at 33 ps and
# the tile's core_clk pin at 19 ps, so that inside the tile the first buffer
# is slower and the tile's clock tree faster than the view assumes: flat
# timing read the setup paths into the tiles' feeder inputs (in_valid,
# in_qid) 7.5 to 13.0 ps below the view at SS (run P12h's view agreement,
# tile 4's in_valid at +10.0 ps through the view and -2.6 ps flat).
#
# add_tile_input_setup_margin raises the setup uncertainty at every tile's
# clock pin by MARGIN, so that a repair in this session works to its own
# margin plus the view's optimism at those pins. In OpenSTA an uncertainty
# on a pin replaces that of its clock, so the pin takes the SDC's value
# (BASE) plus MARGIN; the procedure checks, on the worst setup path into a
# tile input, that its slack fell by MARGIN and no other amount, and stops
# the stage otherwise (a BASE that is not the SDC's uncertainty, or a tool
# that adds in place of replacing).
proc add_tile_input_setup_margin {base margin} {
    set tiles [get_cells * -filter "ref_name == tks_tile"]
    if {[llength $tiles] != 8} {
        error "tile input margin: expected 8 tile instances, found [llength $tiles]"
    }
    set clock_pins {}
    set data_pins  {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
            if {[get_name $pin] eq "core_clk"} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
    }
    if {[llength $clock_pins] != 8} {
        error "tile input margin: expected 8 tile clock pins, found [llength $clock_pins]"
    }
    set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "tile input margin: no setup path into the tiles' input pins"
    }
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set before   [get_property [lindex $paths 0] slack]
    set_clock_uncertainty -setup [expr {$base + $margin}] $clock_pins
    set after [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max \
                                           -group_path_count 1] 0] slack]
    set change [expr {$before - $after}]
    if {abs($change - $margin) > 0.01} {
        error [format "tile input margin: the setup slack at %s changed by %.2f ps, not by the margin of %.2f ps" \
                   $endpoint $change $margin]
    }
    puts [format "tile input margin: setup uncertainty %.1f ps at the 8 tile clock pins; %s from %.1f to %.1f ps" \
              [expr {$base + $margin}] $endpoint $before $after]
    return [list $endpoint $before $after]
}
