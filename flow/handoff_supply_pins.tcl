# -----------------------------------------------------------------------------
# handoff_supply_pins.tcl : mesh straps added to an abstract's supply pins
# -----------------------------------------------------------------------------

# write_abstract_lef gives a supply net only the shapes of its block
# terminal, which pdngen puts on the mesh's top layer (M9 at the top). This
# adds the net's straps on the other layers above the signal routing (M8)
# to its pin, from the database's special wires, so that the die sees the
# whole mesh it connects to. Run with LEVEL, DATABASE, LEF and OUTPUT set.
source flow/settings/$::env(LEVEL).tcl
set lef_file $::env(LEF)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set top   [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]

set file [open $lef_file]
set text [read $file]
close $file

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]

    # Layers that the terminal's pins already cover
    set pinned {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pinned [[$box getTechLayer] getName]
            }
        }
    }

    # Straps above the signal layers, by layer
    set shapes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[[$wire getTechLayer] getRoutingLevel] <= $top || $layer in $pinned} continue
            dict append shapes $layer [format "        RECT %.3f %.3f %.3f %.3f ;\n" \
                [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
                [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
    if {![dict size $shapes]} continue

    # Into the pin's port, ahead of its end
    set port ""
    dict for {layer rectangles} $shapes {
        append port "      LAYER $layer ;\n$rectangles"
    }
    set end "    END\n  END $name\n"
    if {[string first $end $text] < 0} {
        error "$lef_file has no pin $name for its [join [dict keys $shapes] {, }] straps"
    }
    set text [string map [list $end "$port$end"] $text]
    puts "$name: [join [lmap {layer rectangles} $shapes { format "%d straps on %s" [regexp -all RECT $rectangles] $layer }] {, }] added to the pin"
}

set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file
