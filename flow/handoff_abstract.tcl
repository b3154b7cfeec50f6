# LEF abstract of the routed block, for the hand-off
read_db $::env(HANDOFF_DB)

# Every routing layer that the block uses is closed over its whole area, so the chip routes
# only above it. The supply stripes on TopMetal1 stay open as the block's pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
