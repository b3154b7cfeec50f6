# Layout settings of revision B of the two-evaluator derivative: the derivative's settings and
# the changes below. The project's Makefile also gives the clock tree's hook a file of load
# limits on weak drivers (N2B_WEAK_LOAD_LIMIT), and builds it in its own folder, build/n2b.
include $(dir $(DESIGN_CONFIG))../n2/config.mk

# Scan chains in strips that start and end at the south edge, beside the scan ports
export SCAN_CHAIN_SHAPE = strips

# The coefficient address gets a buffer beside each far group of the muxes that it drives
export BUFFER_AT_LOADS = u_regs.coef_address

# Timing repair works on paths below the sign-off guard (0.10 ns) plus the flow-to-sign-off
# gap measured on revision A (0.064 ns), not on every path below 1.0 ns. The weak drivers that
# the wide margin used to catch are left to the load limits.
export SETUP_SLACK_MARGIN = 0.17
