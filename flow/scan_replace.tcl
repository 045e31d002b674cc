# -----------------------------------------------------------------------------
# scan_replace.tcl : DFFHQN flops swapped for SDFH scan flops
# -----------------------------------------------------------------------------

source flow/common.tcl
read_stage 5_spares

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]

# Swap
# SDFH has two more pins than DFFHQN, so each flop is rebuilt under its own
# name rather than swapped in place. SI stays open until stitching.
set replaced [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master -> vt]} {
        if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
            error "[$inst getName] is a $master, which has no scan replacement"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster ${scan_flop}_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    dict incr replaced $vt
}
global_connect
check_supplies

set report [open $build/reports/6_scan_replace.rpt w]
dict for {vt count} $replaced {
    puts $report [format "%-28s %10d" "${scan_flop}_$vt" $count]
}
close $report

write_stage 6_scan_replace
