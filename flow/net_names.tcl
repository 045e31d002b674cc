# -----------------------------------------------------------------------------
# net_names.tcl : internal nets renamed away from port names
# -----------------------------------------------------------------------------

# Synthesis drives all eight bank*_thr_valid outputs from one net, and output
# buffering later left that net with a port's name while the port itself hangs
# on a new net. The database keeps the two apart, but a Verilog netlist joins
# them by name, which the final netlist showed as a loop and a net with two
# drivers. Such a net takes a new name here.
source flow/common.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE) $corners

set block   [ord::get_db_block]
set renamed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set new "${name}_internal"
    for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} {
        set new "${name}_internal_$index"
    }
    $net rename $new
    lappend renamed "$name -> $new"
}

set file [open $build/reports/16_net_names.rpt w]
puts $file "Nets renamed away from port names: [llength $renamed]"
foreach line $renamed {
    puts $file "  $line"
}
close $file

write_stage 16_net_names
