# Parasitics of the routed top for one corner, in a session of its own
source flow/scripts/load.tcl
read_db $::env(HANDOFF_TOP)/final.odb

# The kit has one set of extraction rules, so every corner's file holds the
# same resistance and capacitance, and the corner names the session only.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
