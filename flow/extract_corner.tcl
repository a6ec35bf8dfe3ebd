# Parasitics of the routed block at one extraction corner

read_db $::env(HANDOFF_DB)

# The database holds a tenth of the via resistances that the technology LEF gives (2 ohms for
# Via1 to Via4, against 20), so each cut layer gets the LEF's value again before extraction
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)
