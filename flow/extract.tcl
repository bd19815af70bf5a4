read_db $::env(VIEW_DB)

# PARASITICS OF ONE CORNER
# The kit has one set of extraction rules, so every corner is extracted with the same model. The
# database already holds the cut resistances and the M8 and M9 values of the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
