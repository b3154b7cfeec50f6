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
