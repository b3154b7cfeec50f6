# Chip context routing: signals on Metal2 to Metal5, as the context's limits allow.

read_lef $::env(CONTEXT_TECH_LEF)
read_lef $::env(CONTEXT_CELL_LEF)
read_lef $::env(CONTEXT_BLOCK_LEF)
read_db $::env(CONTEXT_IN).odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.15

global_route -congestion_report_file $::env(CONTEXT_OUT)_congestion.rpt -verbose
write_guides $::env(CONTEXT_OUT).guide

# The abstract carries the block's antenna figures, so the router sees the gates behind the
# block pins.
detailed_route -output_drc $::env(CONTEXT_OUT)_drc.rpt -verbose 1
check_antennas -report_file $::env(CONTEXT_OUT)_antenna.rpt

write_db $::env(CONTEXT_OUT).odb
write_def $::env(CONTEXT_OUT).def
