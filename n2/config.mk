# Layout settings of the two-evaluator derivative: the base's settings, and the additions
# below. The project's Makefile also gives its flow the constraints with an ideal early edge at
# the data inputs (scripts/flow_sdc.py) in SDC_FILE.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Registers that global placement leaves far from the cells they drive, each moved to the
# middle of its loads before buffering and legalization (flow/global_placed.tcl). The
# projection word is loaded from the coefficient stack in the north-east and drives both
# evaluators' multipliers in the south third; its setup slack into the register is about
# 2.85 ns, and out of it about 0.75 ns.
export PLACE_AT_LOADS = u_pipeline.projection

# Timing repair after the clock tree and after global routing works on every path with less
# than 1.0 ns of setup slack (14% of the period), not only on failing ones. Without it, repair
# stops once a path meets, and left drive-1 cells on long wires on the worst paths, such as a
# sg13g2_buf_1 into 118 fF on the projection word and a sg13g2_nand2_1 into the result
# buffer's enable.
export SETUP_SLACK_MARGIN = 1.0
