# -----------------------------------------------------------------------------
# pdn_top.tcl : top power grid from M1 rails to the M9 mesh
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 4_tapcell

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails and M5 straps as in the tile serve the strip, the band and the east
# column, with M6 and M7 straps at half the tile's pitch, since the six SRAMs
# draw four fifths of the block's current there. M7 straps also meet the
# tiles' M6 supply pins, and the M8/M9 mesh above carries the supply in from
# the bumps; its M9 straps are the block's supply pins. The mesh and the bumps come from one file,
# from which scripts/supply_bumps.py also writes the sign-off's feed points.
set file [open floorplan/tks_top.supply]
foreach line [split [read $file] "\n"] {
    regsub {#.*} $line {} line
    if {[string trim $line] eq ""} continue
    set supply([lindex $line 0]) [lindex $line 1]
}
close $file

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid top -layer M8 -width $supply(m8_width) -spacing $supply(m8_spacing) \
    -pitch $supply(m8_pitch) -offset $supply(m8_offset)
add_pdn_stripe -grid top -layer M9 -width $supply(m9_width) -spacing $supply(m9_spacing) \
    -pitch $supply(m9_pitch) -offset $supply(m9_offset)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut arrays break the V6 and V8 spacing rules of the deck,
# so those vias are spread to a pitch of their own.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- tiles
# The tile's supply pins are its M6 straps. The top's M7 straps land on them.
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------- SRAMs
# The fakeregfiles bring VDD and VSS out as M4 bars across the macro. M5
# straps over each macro pick them up and join the core grid's M6.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The tile's abstract blocks its M6 only under its own straps and wires, so
# that the top's signal wires cross the tile row on M6 between them. The
# top's own M6 straps stay off the tiles, as they did when the tile blocked
# M6 whole (run P17b's first grid put 158 M6 straps over the tiles): an
# obstruction over each tile on M6 holds them off while the grid is built,
# and is taken out after.
set block [ord::get_db_block]
set tile_obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    lappend tile_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $tile_obstructions] != 8} {
    error "found [llength $tile_obstructions] tiles, expected 8"
}
pdngen
foreach obstruction $tile_obstructions {
    odb::dbObstruction_destroy $obstruction
}

check_supplies

set report [open $build/reports/5_pdn.rpt w]
foreach net {VDD VSS} {
    set wires 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        incr wires [llength [$swire getWires]]
    }
    puts $report [format "%-28s %10d" "$net special wire shapes" $wires]
}
close $report

write_stage 5_pdn
