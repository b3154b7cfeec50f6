# Extracted parasitics of the routed block at one corner, for the hand-off
read_db $::env(HANDOFF_DB)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
