# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 LVT and RVT cells
# -----------------------------------------------------------------------------

yosys -import
source flow/settings/$::env(LEVEL).tcl
file mkdir $build/reports

# Kit cells
set synth_libraries {}
foreach library $libraries(SS) {
    foreach vt $synth_vts {
        if {[string match "*_${vt}VT_*" $library]} { lappend synth_libraries $library }
    }
}
foreach library $synth_libraries {
    read_liberty -lib -overwrite $library
}

# Macros and hardened blocks, as black boxes
if {[info exists synth_black_boxes]} {
    foreach library $synth_black_boxes {
        read_liberty -lib $library
    }
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL
set sources {}
set list [open $rtl_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list
read_slang -D SYNTHESIS --top $design {*}$sources
hierarchy -check -top $design

foreach module $synth_keep_modules {
    setattr -mod -set keep_hierarchy 1 $module
}

# Registers kept one a bank or node
# Registers of equal input in each bank or merge node would be shared by
# opt_merge and placed once for all of them, so those registers are kept.
if {[info exists synth_keep_registers]} {
    foreach pattern $synth_keep_registers {
        setattr -set keep 1 t:\$*dff* n:\$driver\$$pattern %i
    }
}

# Generic synthesis
# Adders stay generic and ABC alone maps them: the kit's full-adder cells give
# slow carry chains at this clock.
if {$synth_flatten} {
    synth -top $design -flatten -noabc
} else {
    synth -top $design -noabc
}
chformal -remove
delete {t:$print}
opt -purge

# Registers take the names of the signals they drive, so that timing reports
# and scan chains name RTL registers.
yosys rename -wire

# Flops
# Every flop maps to DFFHQN, whose scan twin SDFH replaces it after floorplan.
set flop_library [lsearch -inline -glob $synth_libraries "*_SEQ_${synth_flop_vt}VT_*"]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# Logic
setundef -zero
set abc_libraries {}
foreach library $synth_libraries {
    lappend abc_libraries -liberty $library
}
abc -D $synth_clock_period {*}$abc_libraries {*}$dont_use_args
splitnets
opt_clean -purge

# Constants
set tie_vt [lindex $synth_vts end]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
opt_clean -purge

# Reports
tee -o $build/reports/1_synth_check.rpt check -assert -mapped
tee -o $build/reports/1_synth_stat.rpt stat {*}$abc_libraries

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
