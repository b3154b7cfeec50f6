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

# clock tree
# Leaves of eight registers driven by sg13g2_buf_2 in place of the drive-4 and drive-8 cells
# that the tree builder picks, which drive 8 registers and a short wire with edges far
# sharper than the registers need. In revision A the tree took 12.1 mW of the 51.8 mW of the
# traffic span, 5.5 mW of it inside its own cells.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_buffer sg13g2_buf_2
