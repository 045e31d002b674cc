# -----------------------------------------------------------------------------
# extract.tcl : extraction of one routed database, in a session of its own
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# stage that edits a routed database reads the parasitics that this session
# writes. Run with STAGE set to the database and SPEF to the file to write.
source flow/common.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
