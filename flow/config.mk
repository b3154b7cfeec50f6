# Track fitter layout settings, by stage

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = track_fitter
export DESIGN_NICKNAME = track_fitter
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/track_fitter.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOORPLAN_DIR

# libraries: setup at the slow corner, hold at both
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Each tie cell serves up to eight pins, within the fanout limit: synthesis shares them so, and
# the floorplan hook splits the two that it leaves with more, instead of giving every pin a tie
# of its own.
export SKIP_REPAIR_TIE_FANOUT = 1
export SKIP_REPORT_METRICS = 1

# floorplan: outline, macros and pins from flow/floorplan.py
include $(FLOORPLAN_DIR)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ties.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/regions.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_placed.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_chains.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed.tcl

# clock tree
# Leaves hold at most 8 sinks, the cells' fanout limit. The macros get a branch of their own
# in the hooks, and timing is repaired there once the SDC has been read again on the tree.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/macro_clock_split.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Timing repair after the clock tree and after global routing works on every path with less
# than 1.0 ns of setup slack (14% of the period), not only on failing ones. Without it, repair
# stops once a path meets by the layout tool's own estimate, which reads about 0.5 ns more
# slack than sign-off on long wires, and leaves drive-1 and drive-2 cells on them, such as the
# chain of small inverters on an SRAM wrapper's read strobe into its 64 capture flops.
export SETUP_SLACK_MARGIN = 1.0

# finishing: filler only, since the decap cells break the Metal1 spacing rule once placed
# before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
