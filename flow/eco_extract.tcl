# Extraction of a saved database into SPEF, for flow/eco.tcl
#
# A session of its own, because extract_parasitics drops the router's patch
# records from every wire it reads and orders the wires: a session that
# extracts and then saves the database loses its min-area patches (29,951
# Min_Area misses on M2 at sign-off in the first clean run of the third
# pass, whose ECO sessions extracted in place).

read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
