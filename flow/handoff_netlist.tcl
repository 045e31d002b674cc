# -----------------------------------------------------------------------------
# handoff_netlist.tcl : final netlist with taps, fill and decap
# -----------------------------------------------------------------------------

# The netlist without them is the final outputs' own, which make copies.
read_db $::env(DATABASE)
write_verilog $::env(OUTPUT)
