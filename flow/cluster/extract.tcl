source [file dirname [info script]]/common.tcl

# Extraction drops the router's patches from the database in memory, so this session writes no database.
read_db $::env(STAGE_INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT)
