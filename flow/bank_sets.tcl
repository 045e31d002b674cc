# -----------------------------------------------------------------------------
# bank_sets.tcl : feeder register sets and their spans in the strip
# -----------------------------------------------------------------------------

# The register behind a pin, through buffers and inverters, or an empty string
proc driving_register {net} {
    global place_bank_repeaters
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        if {![regexp $place_bank_repeaters [[$inst getMaster] getName]]} { return "" }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Registers of each bank by tile, west to east: those that drive the tile's
# feeder pins or the bank's own ports
proc bank_sets {block} {
    global place_bank_tile place_bank_pins place_bank_ports
    set sets [dict create]
    for {set bank 0} {$bank < 8} {incr bank} {
        set tile [$block findInst [format $place_bank_tile $bank]]
        if {$tile eq "NULL"} {
            error "no tile instance for bank $bank"
        }
        set members [dict create]
        foreach iterm [$tile getITerms] {
            set pin [[$iterm getMTerm] getName]
            set feeder 0
            foreach pattern $place_bank_pins {
                if {[string match $pattern $pin]} { set feeder 1 }
            }
            if {!$feeder} continue
            set register [driving_register [$iterm getNet]]
            if {$register ne ""} { dict set members $register 1 }
        }
        foreach bterm [$block getBTerms] {
            if {![string match [format $place_bank_ports $bank] [$bterm getName]]} continue
            if {[$bterm getIoType] ne "OUTPUT"} continue
            set register [driving_register [$bterm getNet]]
            if {$register ne ""} { dict set members $register 1 }
        }
        if {![dict size $members]} {
            error "bank $bank has no feeder register"
        }
        dict set sets $bank [list $tile [dict keys $members]]
    }
    return $sets
}

# Span of a tile in the strip: its width and half the channel on either side,
# from the core's south edge to the tile
proc bank_span {block tile} {
    global tile_channel
    set box  [$tile getBBox]
    set half [expr {round($tile_channel / 2 * [$block getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] - $half}] [[$block getCoreArea] yMin] [expr {[$box xMax] + $half}] [$box yMin]]
}

# Moves a register that lies outside a span to the nearest place the inset
# inside it, and answers whether it moved
proc hold_in_span {inst span inset} {
    lassign $span x_min y_min x_max y_max
    set box [$inst getBBox]
    if {[$box xMin] >= $x_min + $inset && [$box xMax] <= $x_max - $inset &&
        [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
        return 0
    }
    lassign [$inst getLocation] x y
    set x_new [expr {max($x_min + $inset, min([$box xMin], $x_max - $inset - [$box getDX]))}]
    set y_new [expr {max($y_min, min([$box yMin], $y_max - [$box getDY]))}]
    $inst setLocation [expr {$x + $x_new - [$box xMin]}] [expr {$y + $y_new - [$box yMin]}]
    return 1
}
