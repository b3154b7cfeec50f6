# Chip context fill: the ring's free sites get filler cells alone, since the kit's decap
# cells break the Metal1 spacing rule beside routed wires.

read_lef $::env(CONTEXT_TECH_LEF)
read_lef $::env(CONTEXT_CELL_LEF)
read_lef $::env(CONTEXT_BLOCK_LEF)
read_db $::env(CONTEXT_IN).odb

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(CONTEXT_OUT).odb
write_def $::env(CONTEXT_OUT).def
write_verilog $::env(CONTEXT_OUT).v
