# Setup repair on the placed netlist, so that the placement is judged with its buffering
# and sizing done rather than with the rough trees that design repair leaves.
estimate_parasitics -placement
repair_timing_helper -setup
