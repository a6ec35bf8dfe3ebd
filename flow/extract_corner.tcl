# Parasitics of the routed block at one extraction corner

read_db $::env(HANDOFF_DB)

define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)
