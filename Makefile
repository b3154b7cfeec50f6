# Track fitter build: synthesis, floorplan, placement and the checks on them

SHELL := /bin/bash
NUM_CORES := 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# synthesis; the include gives SYNTH_NETLIST and the synth target
include tools/synth.mk

# The include names the layout tool for the flow's OPENROAD_EXE; without it the flow runs
# on openroad.
-include tools/place.mk
LAYOUT_EXE ?= $(shell command -v openroad)

# layout flow
# A derivative runs these rules in a make of its own, with its own netlist, work folder,
# variant and outline (see the two-evaluator derivative below).
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT := base
# the layout settings and the constraints that the flow reads (synthesis reads SYNTH_SDC)
FLOW_CONFIG := flow/config.mk
FLOW_SDC := $(SYNTH_SDC)
FLOORPLAN_ARGS :=
FLOORPLAN_EXTRA_INPUTS :=
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/track_fitter/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/track_fitter/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/track_fitter/$(FLOW_VARIANT)
FLOORPLAN_DIR := $(FLOW_WORK)/floorplan
PLACED_DEF := $(FLOW_RESULTS)/placed.def
PLACED_NETLIST := $(FLOW_RESULTS)/placed.v
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.txt
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CELL_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(foreach sram,256x16 256x64 64x64,$(SRAM_LEF)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)

# The flow's stages are run through its do- targets, which always run, and make decides here
# instead: a stage runs again when the content of its inputs changes, as recorded in a hash
# stamp, never for a newer date alone. -o keeps the flow from redoing synthesis on its own.
FLOW_ARGS := --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
  $(if $(filter-out $(SYNTH_SDC),$(FLOW_SDC)),SDC_FILE=$(abspath $(FLOW_SDC))) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SYNTH_SDC) flow/config.mk flow/floorplan.py \
  flow/ties.tcl flow/tracks.tcl flow/route_layers.tcl flow/keepouts.tcl flow/regions.tcl \
  flow/rows.tcl flow/power_grid.tcl $(wildcard tools/place.mk) $(FLOORPLAN_EXTRA_INPUTS)
PLACE_INPUTS := $(FLOW_WORK)/floorplan.sha256 flow/global_placed.tcl flow/spares.tcl \
  flow/scan_chains.tcl flow/repair.tcl flow/legalize.tcl flow/placed.tcl
CTS_INPUTS := $(FLOW_WORK)/place.sha256 $(SYNTH_SDC) flow/macro_clock_split.tcl \
  flow/clock_tree.tcl flow/macro_timing.tcl
ROUTE_INPUTS := $(FLOW_WORK)/cts.sha256
FINAL_INPUTS := $(FLOW_WORK)/route.sha256 flow/final_timing.tcl

CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_WORK)/final.def
FINAL_GDS := $(FLOW_WORK)/final.gds

# constraint warnings of objects that match nothing, as the timer reads the SDC
UNMATCHED := STA-0349|STA-0350|STA-0351|STA-0352|STA-0366|STA-0471

.DEFAULT_GOAL := place
.PHONY: floorplan place cts route final picture check-floorplan check-floorplan-cases clean FORCE

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(PLACED_DEF)

cts: $(CTS_ODB)

route: $(ROUTE_ODB)

final: $(FINAL_DEF) $(FINAL_GDS)

# A stamp is rewritten only when the hashes of its inputs change.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_WORK)/floorplan.sha256: FORCE | $(SYNTH_NETLIST)
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_WORK)/place.sha256: FORCE | $(FLOW_WORK)/floorplan.sha256
	$(call update_stamp,$(PLACE_INPUTS))

$(FLOW_WORK)/cts.sha256: FORCE | $(FLOW_WORK)/place.sha256
	$(call update_stamp,$(CTS_INPUTS))

$(FLOW_WORK)/route.sha256: FORCE | $(FLOW_WORK)/cts.sha256
	$(call update_stamp,$(ROUTE_INPUTS))

$(FLOW_WORK)/final.sha256: FORCE | $(FLOW_WORK)/route.sha256
	$(call update_stamp,$(FINAL_INPUTS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.sha256
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS) --out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)
	rm -f $(FLOW_RESULTS)/[123]_* $(PLACED_DEF)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(MAKE) $(FLOW_ARGS) do-1_synth do-floorplan
	if grep -E '$(UNMATCHED)' $(FLOW_LOGS)/1_synth.log; then rm -f $@; exit 1; fi

$(PLACED_DEF): $(FLOW_WORK)/place.sha256 $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_* $(PLACED_DEF)
	$(MAKE) $(FLOW_ARGS) do-place
	grep -E 'worst slack|tns' $(FLOW_REPORTS)/3_placed.rpt

# clock trees, with the macro branch and timing repair in the tree's hook
$(CTS_ODB): $(FLOW_WORK)/cts.sha256 $(PLACED_DEF)
	rm -f $(FLOW_RESULTS)/[456]_* $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) $(FLOW_ARGS) do-cts
	head -4 $(FLOW_REPORTS)/4_clock_tree.rpt

# global and detailed routing, antennas and filler
$(ROUTE_ODB): $(FLOW_WORK)/route.sha256 $(CTS_ODB)
	rm -f $(FLOW_RESULTS)/[56]_* $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) $(FLOW_ARGS) do-route

# final report, DEF and GDS for sign-off
$(FINAL_DEF): $(FLOW_WORK)/final.sha256 $(ROUTE_ODB)
	rm -f $(FLOW_RESULTS)/6_* $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) $(FLOW_ARGS) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)

# netlist of the placed layout, for the scan shift run and the equivalence check
$(PLACED_NETLIST): $(PLACED_DEF) scripts/write_netlist.tcl
	NETLIST_DB=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$@ $(LAYOUT_EXE) -exit scripts/write_netlist.tcl

$(SCAN_CHAINS): $(PLACED_DEF)

# scan shift and four-state runs, and the placed netlist's equivalence
include tools/checks.mk

# The chains are stitched after global placement, and the check follows each of them
# through the DEF and compares it with the chain list.
SCAN_STATE ?= stitched

FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_CHECK_ARGS :=

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --lef $(CELL_LEFS) \
	  --config flow/config.mk --scan $(SCAN_STATE) --chains $(SCAN_CHAINS) $(FLOORPLAN_CHECK_ARGS)

# The check on small layouts with one known fault each: each must fail, the good ones pass.
check-floorplan-cases:
	mkdir -p build/floorplan_cases
	$(PYTHON) tests/cases/floorplan_cases.py --out build/floorplan_cases > build/floorplan_cases/cases.txt
	while read name expected scan; do \
	  if $(PYTHON) scripts/check_floorplan.py --def build/floorplan_cases/$$name.def \
	      --lef $(CELL_LEFS) --config flow/config.mk --scan $$scan > build/floorplan_cases/$$name.log; \
	  then outcome=pass; else outcome=fail; fi; \
	  echo "$$name: $$outcome, expected $$expected"; \
	  [ $$outcome = $$expected ] || exit 1; \
	done < build/floorplan_cases/cases.txt

# The bench on a copy of the RTL with EVALUATORS = 2 (made as the derivative's sources are, by
# scripts/set_evaluators.py), which the RTL supports: every run must pass,
# at the specification's 8 cycles a track and 46-cycle latency. The same copy with the lane's
# arc-length register loaded in every cycle but its own must fail. One evaluator can't show that
# fault, because the next track's arc length arrives only after the cycle that uses it.
TWO_EVALUATORS := build/two_evaluators
TWO_EVALUATORS_JOBS := 4
TWO_EVALUATORS_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 -j $(TWO_EVALUATORS_JOBS) --top-module tb_track_fitter -o bench

.PHONY: check-two-evaluators

check-two-evaluators:
	rm -rf $(TWO_EVALUATORS)
	mkdir -p $(TWO_EVALUATORS)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(TWO_EVALUATORS)/runs.txt
	for copy in good fault; do \
	  dir=$(TWO_EVALUATORS)/$$copy; mkdir -p $$dir || exit 1; \
	  $(PYTHON) scripts/set_evaluators.py --rtl rtl --out $$dir/rtl --evaluators 2 || exit 1; \
	  sed -e "s#^rtl/#$$dir/rtl/#" -e 's#\$$PDK_ROOT#$(PDK_ROOT)#' tb/files.f > $$dir/files.f; \
	done
	$(PYTHON) tests/cases/two_evaluators_fault.py $(TWO_EVALUATORS)/fault/rtl/track_pipeline.sv
	for copy in good fault; do \
	  dir=$(TWO_EVALUATORS)/$$copy; \
	  $(TWO_EVALUATORS_BENCH) --Mdir $$dir/obj -f $$dir/files.f > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  run=0; failed=0; \
	  while read -r plusargs; do \
	    run=$$((run + 1)); log=$$dir/run$$run.log; \
	    if $$dir/obj/bench $$plusargs +period_ns=7.142 > $$log 2>&1 && grep -qx 'BENCH PASS' $$log \
	        && ! grep -q 'BENCH FAIL\|%Error' $$log; \
	    then echo "$$copy $$plusargs: pass"; else echo "$$copy $$plusargs: fail ($$log)"; failed=$$((failed + 1)); fi; \
	  done < $(TWO_EVALUATORS)/runs.txt; \
	  echo $$failed > $$dir/failed_runs; \
	done
	[ $$(cat $(TWO_EVALUATORS)/good/failed_runs) -eq 0 ]
	for figure in 'track_interval_cycles 8' 'evaluators 2' 'latency_cycles 46'; do \
	  grep -qx "FIGURE $$figure" $(TWO_EVALUATORS)/good/run*.log || { echo "no FIGURE $$figure"; exit 1; }; \
	done
	[ $$(cat $(TWO_EVALUATORS)/fault/failed_runs) -gt 0 ]

clean:
	rm -rf $(FLOW_WORK) build/floorplan_cases

# No flop with an asynchronous reset may drive an SRAM input, and the check must fail on a
# copy of the netlist that breaks the rule.
MACRO_DRIVER_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,256x16 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

MACRO_DRIVER_NETLIST ?= $(SYNTH_NETLIST)
MACRO_DRIVER_DIR ?= build/macro_driver_case

.PHONY: check-macro-drivers
check-macro-drivers: $(MACRO_DRIVER_NETLIST)
	$(PYTHON) scripts/check_macro_drivers.py $(MACRO_DRIVER_NETLIST) --liberty $(MACRO_DRIVER_LIBS)
	mkdir -p $(MACRO_DRIVER_DIR)
	$(PYTHON) tests/cases/macro_driver_case.py $(MACRO_DRIVER_NETLIST) $(MACRO_DRIVER_DIR)/bad.v
	! $(PYTHON) scripts/check_macro_drivers.py $(MACRO_DRIVER_DIR)/bad.v --liberty $(MACRO_DRIVER_LIBS)

# Hand-off views of a routed revision: GDS, LEF abstract, netlist, and each corner's parasitics
# and Liberty view, with the constraints as the chip reads them. Each revision gets a folder of
# its own, built from its own final database, netlist, GDS and constraints.
HANDOFF_ROOT := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# base revision, from the routed flow
handoff_db_base := $(FINAL_ODB)
handoff_netlist_base := $(FINAL_NETLIST)
handoff_gds_base := $(FINAL_GDS)
handoff_def_base := $(FINAL_DEF)
handoff_sdc_base := constraints/func.sdc

# ECO revision, from the change order's script on the routed base database
ECO_WORK := build/eco
handoff_db_eco := $(ECO_WORK)/final.odb
handoff_netlist_eco := $(ECO_WORK)/final.v
handoff_gds_eco := $(ECO_WORK)/final.gds
handoff_def_eco := $(ECO_WORK)/final.def
handoff_sdc_eco := constraints/func.sdc

# Input hold with an ideal input edge at the views' read-back: judged for the derivative, whose
# flow repairs hold for it, and reported for the base and the ECO revision as released.
handoff_ideal_edge_base := report
handoff_ideal_edge_eco := report
handoff_ideal_edge_n2 := judge

handoff_views = $(addprefix $(HANDOFF_ROOT)/$(1)/track_fitter,.gds .lef .v .sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/track_fitter_$(corner).spef \
    $(HANDOFF_ROOT)/$(1)/track_fitter_$(corner).lib)

# Wiring capacitance and SRAM view of each cell corner. The cells and SRAM views are those
# of the flow.
cap_scale_slow_1p08V_125C := 1.12
cap_scale_typ_1p20V_25C := 1.00
cap_scale_fast_1p32V_m40C := 0.88
sram_slow_1p08V_125C := slow_1p08V_125C
sram_typ_1p20V_25C := typ_1p20V_25C
sram_fast_1p32V_m40C := fast_1p32V_m55C
corner_libs = $(CELL_LIBS)/sg13g2_stdcell_$(1).lib \
  $(foreach sram,256x16 256x64 64x64,$(SRAM_LIBS)/RM_IHPSG13_1P_$(sram)_c2_bm_bist_$(sram_$(1)).lib)

$(FINAL_ODB) $(FINAL_NETLIST): $(FINAL_DEF)

# The rules below are made once for each revision, with $(1) the revision's name.
define handoff_rules
handoff-views-$(1): $(call handoff_views,$(1))
	@missing=0; for view in $$^; do \
	  if [ -s $$$$view ]; then echo "$$$$view: $$$$(stat -c %s $$$$view) bytes"; \
	  else echo "$$$$view: missing or empty"; missing=1; fi; \
	done; [ $$$$missing -eq 0 ]
	@for net in VDD VSS; do \
	  awk -v pin="PIN $$$$net" '$$$$0 ~ "^  "pin"$$$$" {inside = 1} inside && /LAYER TopMetal1/ {found = 1} \
	    inside && /^  END/ {inside = 0} END {exit !found}' $(HANDOFF_ROOT)/$(1)/track_fitter.lef \
	  || { echo "$(HANDOFF_ROOT)/$(1)/track_fitter.lef: no $$$$net pin on TopMetal1"; exit 1; }; \
	done

$(HANDOFF_ROOT)/$(1)/track_fitter.gds: $(handoff_gds_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

# The netlist is written from the database, since the flow's own netlist leaves out the
# antenna diodes that the layout and the SPEF hold. The script holds the two to the same cells.
$(HANDOFF_ROOT)/$(1)/track_fitter.v: $(handoff_db_$(1)) $(handoff_netlist_$(1)) flow/handoff_netlist.tcl
	mkdir -p $$(@D)
	HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_FLOW_NETLIST=$(handoff_netlist_$(1)) HANDOFF_NETLIST=$$@ \
	  $$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -20 $$(@D)/netlist.log; rm -f $$@; exit 1; }

$(HANDOFF_ROOT)/$(1)/track_fitter.lef: $(handoff_db_$(1)) flow/handoff_abstract.tcl
	mkdir -p $$(@D)
	HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_LEF=$$@ \
	  $$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_abstract.tcl > $$(@D)/lef.log 2>&1 \
	  || { tail -20 $$(@D)/lef.log; rm -f $$@; exit 1; }

# The parasitics are extracted by OpenROAD from the final DEF, with the rules that sign-off
# extracts with and the technology LEF's cut resistances, scaled for the corner as sign-off
# scales them. The layout tool's own extractor gave other capacitances net by net, and views
# written on them were optimistic at outputs. The kit's three corner rule files give about 2.6
# times the wiring capacitance, and views written from them miss the block's own clock.
$(HANDOFF_ROOT)/$(1)/track_fitter_%.spef: $(handoff_def_$(1)) flow/handoff_parasitics.tcl
	mkdir -p $$(@D)
	HANDOFF_LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(CELL_LEFS)" HANDOFF_DEF=$(handoff_def_$(1)) \
	  HANDOFF_RULES=$(RC_RULES) HANDOFF_CAP_SCALE=$$(cap_scale_$$*) \
	  HANDOFF_TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef HANDOFF_SPEF=$$@ \
	  $$(OPENROAD) -no_splash -threads 1 -exit flow/handoff_parasitics.tcl > $$(@D)/spef_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/spef_$$*.log; rm -f $$@; exit 1; }

# The views are timed from the functional SDC without its set_driving_cell lines. With them,
# write_timing_model counts the assumed driver of every input, the clock's too, into the
# block's arcs, and the chip would count its own driver a second time. The buffer they name
# would also come from whichever library the session holds.
$(HANDOFF_ROOT)/$(1)/views.sdc: $(handoff_sdc_$(1))
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
	! grep -n 'set_driving_cell' $$@

# Each corner's view is written in a session of its own with only that corner's libraries,
# since with several corners loaded every view gets the slow corner's clock-to-output. The
# timing model keeps the SDC's derates in its check arcs but not in its clock-to-output and
# clock-tree arcs, so the same session times every port with the derates and the script moves
# each arc to that figure.
$(HANDOFF_ROOT)/$(1)/track_fitter_%.lib: $(HANDOFF_ROOT)/$(1)/track_fitter_%.spef \
    $(HANDOFF_ROOT)/$(1)/views.sdc flow/handoff_timing.tcl scripts/derate_view.py $(handoff_db_$(1))
	HANDOFF_LIBS="$$(call corner_libs,$$*)" HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/$(1)/views.sdc HANDOFF_SPEF=$$< \
	  HANDOFF_LIBRARY=track_fitter_$$* HANDOFF_MODEL=$$(@D)/model_$$*.lib \
	  HANDOFF_DERATES=$$(@D)/derates_$$*.tsv HANDOFF_DRIVERS=$$(@D)/drivers_$$*.tsv \
	  $$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl > $$(@D)/lib_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/lib_$$*.log; rm -f $$@; exit 1; }
	$(PYTHON) scripts/derate_view.py --model $$(@D)/model_$$*.lib --paths $$(@D)/derates_$$*.tsv \
	  --drivers $$(@D)/drivers_$$*.tsv --driver-library $$(word 1,$$(call corner_libs,$$*)) \
	  --out $$@ > $$(@D)/derates_$$*.txt || { cat $$(@D)/derates_$$*.txt; rm -f $$@; exit 1; }
	cat $$(@D)/derates_$$*.txt

$(HANDOFF_ROOT)/$(1)/track_fitter.sdc: $(HANDOFF_ROOT)/$(1)/track_fitter_slow_1p08V_125C.spef \
    $(HANDOFF_ROOT)/$(1)/views.sdc flow/handoff_timing.tcl $(handoff_db_$(1))
	HANDOFF_LIBS="$$(call corner_libs,slow_1p08V_125C)" HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/$(1)/views.sdc HANDOFF_SPEF=$$< HANDOFF_CONSTRAINTS=$$@ \
	  $$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl > $$(@D)/sdc.log 2>&1 \
	  || { tail -20 $$(@D)/sdc.log; rm -f $$@; exit 1; }
endef

$(foreach revision,base eco,$(eval $(call handoff_rules,$(revision))))

.PHONY: handoff handoff-base handoff-eco handoff-views-base handoff-views-eco

# The ECO revision joins once its routed database exists.
handoff: handoff-base $(if $(wildcard $(handoff_db_eco)),handoff-eco)

handoff-base: handoff-views-base

# While an input of the ECO revision is missing, its hand-off stops before any view is
# written. The test is made as the Makefile is read, so that the views are made in this make
# and not in a make of its own, which would not get options such as -o.
handoff_eco_missing := $(filter-out $(wildcard $(handoff_db_eco) $(handoff_netlist_eco) $(handoff_gds_eco)), \
  $(handoff_db_eco) $(handoff_netlist_eco) $(handoff_gds_eco))

handoff-eco: $(if $(handoff_eco_missing),handoff-eco-missing,handoff-views-eco)

.PHONY: handoff-eco-missing
handoff-eco-missing:
	@echo "handoff-eco: $(handoff_eco_missing) missing; the ECO revision is not built"
	@exit 1

# Read-back of a revision's views, once each: the LEF in the layout tool, the GDS in KLayout,
# and each corner's Liberty view, and the netlist with its SPEF and SDC, in the timer with the
# block's own cell libraries. Logs and figures go to build/handoff_work.
READBACK_ROOT := build/handoff_work
READBACK_TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
READBACK_GDS_LAYERS := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STA ?= sta
OPENROAD ?= openroad

.PHONY: handoff-readback

handoff-readback: handoff-readback-base $(if $(wildcard $(handoff_db_eco)),handoff-readback-eco)

# The views of the fast corner must be faster than those of the slow one. A view written in a
# session that held several corners would carry the slow corner's clock-to-output.
# The Liberty views are timed with the budgets counted from the reference register's mean
# arrival, as a chip counts them. The views already carry the derates of the block's tree, and
# the reference register's early or late arrival would count them again, without the common
# path's credit that the netlist gets.
handoff-readback-%: handoff-%
	@mkdir -p $(READBACK_ROOT)/$*
	@views=$(HANDOFF_ROOT)/$*; work=$(READBACK_ROOT)/$*; failed=""; \
	READBACK_TECH_LEF=$(READBACK_TECH_LEF) READBACK_LEF=$$views/track_fitter.lef READBACK_PINS=$$work/pins.csv \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/readback_abstract.tcl > $$work/abstract.log 2>&1 \
	  || failed="$$failed abstract"; \
	$(PYTHON) flow/readback_gds.py --gds $$views/track_fitter.gds --lef $$views/track_fitter.lef \
	  --pins $$work/pins.csv --map $(READBACK_GDS_LAYERS) > $$work/gds.log 2>&1 || failed="$$failed gds"; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  READBACK_WORK=$$work READBACK_CORNER=$(corner) READBACK_LIBS="$(call corner_libs,$(corner))" \
	    READBACK_IDEAL_EDGE=$(handoff_ideal_edge_$*) \
	    READBACK_NETLIST=$$views/track_fitter.v READBACK_SDC=$$views/track_fitter.sdc \
	    READBACK_SPEF=$$views/track_fitter_$(corner).spef READBACK_PINS=$$work/pins.csv \
	    READBACK_CLOCKS=$$work/clocks_$(corner).txt \
	    $(STA) -no_splash -exit flow/readback_netlist.tcl > $$work/netlist_$(corner).log 2>&1 \
	    || failed="$$failed netlist_$(corner)"; \
	  awk '{mean = ($$2 + $$3) / 2; printf "%s %.4f %.4f\n", $$1, mean, mean}' $$work/clocks_$(corner).txt \
	    > $$work/clocks_mean_$(corner).txt; \
	  READBACK_WORK=$$work READBACK_CORNER=$(corner) READBACK_LIB=$$views/track_fitter_$(corner).lib \
	    READBACK_IDEAL_EDGE=$(handoff_ideal_edge_$*) \
	    READBACK_DRIVER_LIB=$(word 1,$(call corner_libs,$(corner))) \
	    READBACK_SDC=$$views/track_fitter.sdc READBACK_CLOCKS=$$work/clocks_mean_$(corner).txt \
	    $(STA) -no_splash -exit flow/readback_liberty.tcl > $$work/liberty_$(corner).log 2>&1 \
	    || failed="$$failed liberty_$(corner)"; \
	  $(if $(handoff_shift_sdc_$*),READBACK_WORK=$$work READBACK_CORNER=shift_$(corner) \
	    READBACK_LIBS="$(call corner_libs,$(corner))" READBACK_IDEAL_EDGE=$(handoff_ideal_edge_$*) \
	    READBACK_NETLIST=$$views/track_fitter.v READBACK_SDC=$(handoff_shift_sdc_$*) \
	    READBACK_SPEF=$$views/track_fitter_$(corner).spef READBACK_PINS=$$work/pins.csv \
	    READBACK_CLOCKS=$$work/clocks_shift_$(corner).txt \
	    $(STA) -no_splash -exit flow/readback_netlist.tcl > $$work/netlist_shift_$(corner).log 2>&1 \
	    || failed="$$failed netlist_shift_$(corner)";)) \
	for figure in clock_to_output_ns max_clock_tree_path_clk_ns; do \
	  values=$$(for corner in $(HANDOFF_CORNERS); do \
	    awk -v name=$$figure '$$1 == "figure" && $$2 == name {print $$3}' $$work/liberty_$$corner.log; done); \
	  echo $$values | awk '{exit !(NF == 3 && $$1 > $$2 && $$2 > $$3)}' \
	    || failed="$$failed $$figure:$$(echo $$values | tr ' ' /)"; \
	done; \
	grep -H -E '^(figure|readback)' $$work/*.log | sed "s|^$$work/||" > $$work/summary.txt; \
	cat $$work/summary.txt; \
	if [ -n "$$failed" ]; then echo "handoff-readback-$*: failed:$$failed"; exit 1; fi; \
	echo "handoff-readback-$*: every view read"

# ECO revision: the change order as a script on the routed base database. The RTL patch is
# applied to a copy of the sources for synthesis and the equivalence check, and the layout
# stage works on copies in build/eco, so the base's sources, scripts and results stay as they
# are. Like the base stages, the ECO runs again only when the content of its inputs changes.
ECO_CORES := 4
ECO_RTL_DIR := $(ECO_WORK)/synth/src
ECO_RTL_READY := $(ECO_RTL_DIR)/patched
ECO_RTL_FILES := $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES))
ECO_FLOW_WORK := $(CURDIR)/$(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW_WORK)/results/ihp-sg13g2/track_fitter/eco
ECO_REPORTS := $(ECO_FLOW_WORK)/reports/ihp-sg13g2/track_fitter/eco
ECO_ODB := $(handoff_db_eco)
ECO_NETLIST := $(handoff_netlist_eco)
ECO_GDS := $(handoff_gds_eco)
ECO_DEF := $(ECO_WORK)/final.def
ECO_INPUTS := $(FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(SYNTH_SDC) flow/eco.tcl flow/config.mk \
  flow/final_timing.tcl flow/macro_timing.tcl

ECO_FLOW_ARGS := --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  NUM_CORES=$(ECO_CORES) OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: eco eco-sources-rtl eco-checks

eco: $(ECO_DEF)

$(ECO_WORK)/rtl.sha256: FORCE
	$(call update_stamp,eco/rtl.patch rtl/files.f $(RTL_FILES))

$(ECO_RTL_READY): $(ECO_WORK)/rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)/
	cd $(ECO_RTL_DIR) && patch -p0 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	touch $@

eco-sources-rtl: $(ECO_RTL_READY)

$(ECO_WORK)/eco.sha256: FORCE | $(FINAL_DEF)
	$(call update_stamp,$(ECO_INPUTS))

# The script writes the edited database as the ECO variant's 6_1_fill, and the flow's own final
# report and GDS merge take it from there. The flow's run target reports no failure of its
# script, so the database is checked for. The DEF is the stage's target and the database,
# netlist and GDS come with it; they have no rule of their own, so that the hand-off of the ECO
# revision never starts the ECO or the base flow.
$(ECO_DEF): $(ECO_WORK)/eco.sha256
	rm -rf $(ECO_FLOW_WORK) $(ECO_DEF) $(ECO_ODB) $(ECO_NETLIST) $(ECO_GDS)
	mkdir -p $(ECO_RESULTS)
	ECO_BASE_DB=$(abspath $(FINAL_ODB)) ECO_BASE_SDC=$(abspath $(FLOW_RESULTS)/6_final.sdc) \
	  ECO_SDC=$(abspath $(SYNTH_SDC)) $(MAKE) $(ECO_FLOW_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb && test -s $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) $(ECO_FLOW_ARGS) do-6_report do-gds
	grep -E 'setup|hold' $(ECO_REPORTS)/6_timing.rpt | head -2
	cp $(ECO_RESULTS)/6_final.odb $(ECO_ODB)
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	cp $(ECO_RESULTS)/6_final.def $@

# synthesis of the patched RTL and the ECO netlist's equivalence
include tools/eco.mk

# The project's checks on the ECO layout. The chains are those of the base, since the ECO
# keeps every flop's scan connections. The macro-driver check reads tie cells straight off the
# netlist, and layout buffers the tied resets, so it takes the resynthesized netlist, which
# holds the same registers. The files and the chain list are up to date by then, and -o keeps
# each inner make from walking their chains again.
ECO_CHECK_ARGS := --no-print-directory -o $(ECO_DEF) -o $(ECO_NETLIST) -o $(SCAN_CHAINS) \
  -o $(ECO_SYNTH_NETLIST)

eco-checks: $(ECO_DEF) $(ECO_RTL_READY) $(SCAN_CHAINS) $(ECO_SYNTH_NETLIST)
	$(MAKE) $(ECO_CHECK_ARGS) check-scan SCAN_NETLIST=$(ECO_NETLIST) SCAN_DIR=$(ECO_WORK)/scan
	$(MAKE) $(ECO_CHECK_ARGS) check-xprop XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(ECO_NETLIST) \
	  XPROP_DIR=$(ECO_WORK)/xprop
	$(MAKE) $(ECO_CHECK_ARGS) check-floorplan FLOORPLAN_DEF=$(ECO_DEF)
	$(MAKE) $(ECO_CHECK_ARGS) check-macro-drivers MACRO_DRIVER_NETLIST=$(ECO_SYNTH_NETLIST) \
	  MACRO_DRIVER_DIR=$(ECO_WORK)/macro_driver_case

# The README's picture: the routed ECO revision, cells coloured by unit
picture: doc/layout.png

doc/layout.png: $(ECO_DEF) flow/picture.py
	$(PYTHON) flow/picture.py --def $(ECO_DEF) --lef $(CELL_LEFS) --out $@

# Targets that sign-off does not judge, read from the routed layout's reports and the last
# sign-off run. It takes the files as they stand and builds only the port budgets' timing: the
# report must name the digest of the current DEF, so a run of an older layout fails, and the
# port budgets must be timed from that run's own netlist and parasitics.
SIGNOFF_RUN := build/signoff/track_fitter
TARGET_LIMITS := signoff/track_fitter.limits.toml
SIGNOFF_REPORT := $(SIGNOFF_RUN)/report.json

# Worst slack of each interface's port budget on the sign-off run's netlist and parasitics,
# one timer session for each mode and corner (setup is read at the slow corner, hold at the
# fast one). A session's stem is MODE_CORNER.
TIMER ?= sta
PORT_DIR := build/targets_work/port_budgets
PORT_BUDGETS := build/targets_work/port_budgets.tsv
PORT_NETLIST := $(SIGNOFF_RUN)/layout/final.v
PORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
PORT_SPEFS := $(foreach corner,$(PORT_CORNERS),$(SIGNOFF_RUN)/parasitics/$(corner).spef)
PORT_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(PORT_CORNERS),$(PORT_DIR)/$(mode)_$(corner).tsv))
port_mode = $(firstword $(subst _, ,$(1)))
port_corner = $(patsubst $(call port_mode,$(1))_%,%,$(1))

.PHONY: port-budgets check-targets check-targets-cases cells-by-unit

port-budgets: $(PORT_BUDGETS)

$(PORT_BUDGETS): $(PORT_SESSIONS)
	sha256sum $(PORT_NETLIST) $(PORT_SPEFS) | sed 's/^/# input /' > $@.new
	sed 's/^/# liberty /' $(PORT_DIR)/libraries.sha256 >> $@.new
	cat $^ >> $@.new
	mv $@.new $@

# The stamp changes with the Liberty views that corner_libs names, or with their content.
$(PORT_DIR)/libraries.sha256: FORCE
	$(call update_stamp,$(foreach corner,$(PORT_CORNERS),$(call corner_libs,$(corner))))

$(PORT_DIR)/%.tsv: $(PORT_NETLIST) $(PORT_SPEFS) $(PORT_DIR)/libraries.sha256 scripts/port_budgets.tcl \
    constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	PORT_LIBS="$(call corner_libs,$(call port_corner,$*))" PORT_NETLIST=$(PORT_NETLIST) \
	  PORT_SPEF=$(SIGNOFF_RUN)/parasitics/$(call port_corner,$*).spef \
	  PORT_SDC=constraints/$(call port_mode,$*).sdc PORT_MODE=$(call port_mode,$*) \
	  PORT_CORNER=$(call port_corner,$*) PORT_OUT=$@.new \
	  $(TIMER) -no_init -no_splash -threads 1 -exit scripts/port_budgets.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

check-targets: $(PORT_BUDGETS)
	$(PYTHON) scripts/check_targets.py --report $(SIGNOFF_REPORT) --def $(FINAL_DEF) \
	  --timing $(FLOW_REPORTS)/6_timing.rpt --cells $(SYNTH_DIR)/cells.rpt --chains $(SCAN_CHAINS) \
	  --ports $(PORT_BUDGETS) --limits $(TARGET_LIMITS)

# Cells of the synthesized and the routed netlist by unit, of the base, the two-evaluator
# derivative and the derivative's ECO revision, written into the specification's section on
# size. It reads the netlists as they stand and builds nothing, and the script stops unless the
# synthesized netlist is the one that the run's report names, and unless the ECO revision's
# report names the derivative's DEF as its start. CELLS_RUN, CELLS_N2_RUN and CELLS_N2_ECO_RUN
# name the sign-off runs in the table's note.
CELLS_RUN ?= the last sign-off run
CELLS_N2_RUN ?= the derivative's last sign-off run
CELLS_N2_ECO_RUN ?= the derivative ECO revision's last sign-off run
N2_SIGNOFF_RUN := build/signoff/track_fitter_n2
N2_ECO_SIGNOFF_RUN := build/signoff/track_fitter_n2_eco

cells-by-unit:
	mkdir -p build/targets_work
	$(PYTHON) scripts/cells_by_unit.py --synthesized $(SYNTH_NETLIST) --placed $(PORT_NETLIST) \
	  --def $(SIGNOFF_RUN)/layout/final.def --report $(SIGNOFF_REPORT) --run "$(CELLS_RUN)" \
	  --n2 $(N2_SYNTH_NETLIST) $(N2_SIGNOFF_RUN)/layout/final.v $(N2_SIGNOFF_RUN)/layout/final.def \
	    $(N2_SIGNOFF_RUN)/report.json "$(CELLS_N2_RUN)" \
	  --n2-eco $(N2_ECO_SYNTH_NETLIST) $(N2_ECO_SIGNOFF_RUN)/layout/final.v \
	    $(N2_ECO_SIGNOFF_RUN)/layout/final.def $(N2_ECO_SIGNOFF_RUN)/report.json "$(CELLS_N2_ECO_RUN)" \
	  --out build/targets_work/cells_by_unit.rst --document doc/specification.rst

# The check on small inputs with one fault each: each must fail, the good one pass.
check-targets-cases:
	mkdir -p build/target_cases
	$(PYTHON) tests/cases/target_cases.py --out build/target_cases > build/target_cases/cases.txt
	while read name expected; do \
	  inputs=build/target_cases/$$name; \
	  if $(PYTHON) scripts/check_targets.py --report $$inputs/report.json --def $$inputs/final.def \
	      --timing $$inputs/6_timing.rpt --cells $$inputs/cells.rpt --chains $$inputs/scan_chains.txt \
	      --ports $$inputs/port_budgets.tsv --limits $$inputs/limits.toml > $$inputs/check.log; \
	  then outcome=pass; else outcome=fail; fi; \
	  echo "$$name: $$outcome, expected $$expected"; \
	  [ $$outcome = $$expected ] || exit 1; \
	done < build/target_cases/cases.txt

# The target check on the ECO revision: its own sign-off run, layout, reports and synthesized
# netlist, with its port budgets timed apart from the base's.
ECO_SIGNOFF_RUN := build/signoff/track_fitter_eco

.PHONY: check-targets-eco

check-targets-eco:
	$(MAKE) --no-print-directory check-targets SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
	  PORT_DIR=build/targets_work/eco_port_budgets PORT_BUDGETS=build/targets_work/eco_port_budgets.tsv \
	  FINAL_DEF=$(ECO_DEF) FLOW_REPORTS=$(ECO_REPORTS) SYNTH_DIR=$(ECO_SYNTH_DIR)

# Sign-off of all four revisions and their chip contexts from a clean checkout. The base is
# built from synthesis to GDS and signed off with the project's own checks and hand-off views;
# the ECO stage then runs on the base's routed database and the ECO revision gets the same;
# then the two-evaluator derivative is built in its own folders and signed off with its own
# checks and hand-off views, and the change order runs on the derivative's routed database and
# its revision gets the same. The chip contexts come last (context/signoff.mk). An ECO
# revision's sign-off reads the resynthesized netlist of its patched RTL, so that is built
# before its run. Every step after the base flow runs even when one before it fails, and the
# target fails if any did. A run passes on its exit code alone, so SIGNOFF OPEN counts only
# while every miss stands on the pending list.
SIGNOFF_JOBS := 8
SIGNOFF_STEPS := check-scan check-xprop check-macro-drivers check-floorplan check-floorplan-cases \
  equivalence check-targets check-targets-cases handoff-readback-base
ECO_SIGNOFF_STEPS := eco-checks eco-equivalence eco-equivalence-base check-targets-eco \
  handoff-readback-eco
N2_SIGNOFF_STEPS := n2-check-scan n2-check-xprop n2-check-macro-drivers n2-check-floorplan \
  n2-check-floorplan-case n2-equivalence n2-check-targets check-two-evaluators handoff-readback-n2
N2_ECO_SIGNOFF_STEPS := n2-eco-checks n2-eco-equivalence n2-eco-equivalence-base n2-eco-check-targets \
  n2-eco-sources-cases n2-eco-start-case n2-eco-route-case handoff-readback-n2_eco
# after the four revisions: the supply grid's current density at the fast corner and each
# revision's power window, with their cases
GRID_SIGNOFF_STEPS := current-density-currents check-current-density check-current-density-case \
  check-power-window-signoff check-power-window-case

# RELEASE=1 runs each sign-off with the release bars, under which an open item fails.
RELEASE :=
SIGNOFF_ARGS := $(if $(RELEASE),--release)

# Each sign-off run and step leaves a mark in SIGNOFF_PASSED when it passes, and so does each
# later revision's build, and the list of failures is read from the marks at the end. A step
# runs in a make of its own, so that its failure stops neither the steps after it nor the list.
SIGNOFF_PASSED := build/signoff/passed

# one sign-off run: CONFIGURATION LOG
define signoff_run
signoff run $(1) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(2) 2>&1; \
status=$$?; verdict=$$(grep '^SIGNOFF ' $(2) | tail -1); \
echo "$${verdict:-no verdict line in $(2)} (exit $$status)"; \
if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then touch $(SIGNOFF_PASSED)/$(notdir $(1)); fi
endef

# the failures of one revision whose build passed: CONFIGURATION STEPS
define signoff_failures
[ -e $(SIGNOFF_PASSED)/$(notdir $(1)) ] || failed="$$failed sign-off:$(1)"; \
for step in $(2); do [ -e $(SIGNOFF_PASSED)/$$step ] || failed="$$failed $$step"; done
endef

.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory final
	@mkdir -p build/signoff
	@rm -rf $(SIGNOFF_PASSED)
	@mkdir -p $(SIGNOFF_PASSED)
	@echo "=== base revision"
	@$(call signoff_run,signoff/track_fitter.toml,build/signoff/track_fitter.log)
	@$(MAKE) --no-print-directory signoff-steps-base
	@echo "=== ECO revision"
	-@$(MAKE) --no-print-directory signoff-revision-eco
	@echo "=== two-evaluator derivative"
	-@$(MAKE) --no-print-directory signoff-revision-n2
	@echo "=== derivative ECO revision"
	-@$(MAKE) --no-print-directory signoff-revision-n2_eco
	@echo "=== supply grid and power windows"
	-@$(MAKE) --no-print-directory signoff-steps-grid
	@echo "=== chip context"
	-@$(MAKE) --no-print-directory context-signoff
	@failed=""; \
	$(call signoff_failures,signoff/track_fitter.toml,$(SIGNOFF_STEPS)); \
	if [ -e $(SIGNOFF_PASSED)/eco ]; then \
	  $(call signoff_failures,signoff/track_fitter_eco.toml,$(ECO_SIGNOFF_STEPS)); \
	else \
	  failed="$$failed eco"; \
	fi; \
	if [ -e $(SIGNOFF_PASSED)/n2-final ]; then \
	  $(call signoff_failures,signoff/track_fitter_n2.toml,$(N2_SIGNOFF_STEPS)); \
	else \
	  failed="$$failed n2-final"; \
	fi; \
	if [ -e $(SIGNOFF_PASSED)/n2-eco ]; then \
	  $(call signoff_failures,signoff/track_fitter_n2_eco.toml,$(N2_ECO_SIGNOFF_STEPS)); \
	else \
	  failed="$$failed n2-eco"; \
	fi; \
	for step in $(GRID_SIGNOFF_STEPS); do [ -e $(SIGNOFF_PASSED)/$$step ] || failed="$$failed $$step"; done; \
	[ -e $(SIGNOFF_PASSED)/context-signoff ] || failed="$$failed context-signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# A later revision's build, then its sign-off run and steps. A build that fails ends the
# revision there, without its mark.
.PHONY: signoff-revision-eco signoff-revision-n2 signoff-revision-n2_eco

signoff-revision-eco:
	@$(MAKE) --no-print-directory eco eco-synth eco-sources
	@touch $(SIGNOFF_PASSED)/eco
	@$(call signoff_run,signoff/track_fitter_eco.toml,build/signoff/track_fitter_eco.log)
	@$(MAKE) --no-print-directory signoff-steps-eco

signoff-revision-n2:
	@$(MAKE) --no-print-directory n2-final
	@touch $(SIGNOFF_PASSED)/n2-final
	@$(call signoff_run,signoff/track_fitter_n2.toml,build/signoff/track_fitter_n2.log)
	@$(MAKE) --no-print-directory signoff-steps-n2

signoff-revision-n2_eco:
	@$(MAKE) --no-print-directory n2-final
	@$(MAKE) --no-print-directory n2-eco n2-eco-synth
	@touch $(SIGNOFF_PASSED)/n2-eco
	@$(call signoff_run,signoff/track_fitter_n2_eco.toml,build/signoff/track_fitter_n2_eco.log)
	@$(MAKE) --no-print-directory signoff-steps-n2_eco

# one step: the step's own make, whose failure is let pass, and the mark after it
define signoff_step_rules
.PHONY: signoff-step-$(1) signoff-passed-$(1)

signoff-step-$(1):
	@echo "=== $(1)"
	-@$$(MAKE) --no-print-directory signoff-passed-$(1)

signoff-passed-$(1): $(1)
	@touch $(SIGNOFF_PASSED)/$(1)
endef

$(foreach step,$(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS) $(N2_SIGNOFF_STEPS) $(N2_ECO_SIGNOFF_STEPS) \
  $(GRID_SIGNOFF_STEPS), \
  $(eval $(call signoff_step_rules,$(step))))

# .WAIT keeps the steps in their order under -j.
.PHONY: signoff-steps-base signoff-steps-eco signoff-steps-n2 signoff-steps-n2_eco signoff-steps-grid

signoff-steps-base: $(foreach step,$(SIGNOFF_STEPS),signoff-step-$(step) .WAIT)

signoff-steps-eco: $(foreach step,$(ECO_SIGNOFF_STEPS),signoff-step-$(step) .WAIT)

signoff-steps-n2: $(foreach step,$(N2_SIGNOFF_STEPS),signoff-step-$(step) .WAIT)

signoff-steps-n2_eco: $(foreach step,$(N2_ECO_SIGNOFF_STEPS),signoff-step-$(step) .WAIT)

signoff-steps-grid: $(foreach step,$(GRID_SIGNOFF_STEPS),signoff-step-$(step) .WAIT)

# ECO revision: the change order's patches applied to a copy of the frozen sources. A patch
# that no longer applies without fuzz stops the target, so a change to the base files shows.
ECO_SOURCE := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-sources eco-cases eco-cases-check eco-model-tests

eco-sources:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/model $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p0 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply to the current sources"; exit 1; }; \
	done

eco-model-tests: eco-sources
	$(PYTHON) $(ECO_SOURCE)/tests/model/test_model.py

# the ECO revision's case files, from its patched model
eco-cases: eco-sources
	$(PYTHON) tests/cases/generate_eco_cases.py --source $(ECO_SOURCE)

eco-cases-check: eco-sources
	$(PYTHON) tests/cases/generate_eco_cases.py --source $(ECO_SOURCE) --check

# Two-evaluator derivative (level track_fitter_n2): the frozen RTL with EVALUATORS = 2, set in a
# copy of the sources by scripts/set_evaluators.py, so that the base's files stay as they are.
# The copy is synthesized with the base's script and constraints, and laid out by the rules
# above in a make of its own that names the derivative's netlist, sources, work folder, variant
# and fixed outline. Its stages run again on the content of their inputs, as the base's do.
include n2/outline.mk
N2_WORK := build/n2
N2_SRC := $(N2_WORK)/src
N2_RTL_READY := $(N2_SRC)/ready
N2_RTL_FILES := $(addprefix $(N2_SRC)/,$(RTL_FILES))
N2_FLOW_WORK := $(CURDIR)/$(N2_WORK)/flow
N2_RESULTS := $(N2_FLOW_WORK)/results/ihp-sg13g2/track_fitter/n2
N2_REPORTS := $(N2_FLOW_WORK)/reports/ihp-sg13g2/track_fitter/n2
N2_PLACED_DEF := $(N2_RESULTS)/placed.def
N2_FINAL_DEF := $(N2_FLOW_WORK)/final.def

.PHONY: n2-sources

$(N2_WORK)/rtl.sha256: FORCE
	$(call update_stamp,rtl/files.f $(RTL_FILES) design.json scripts/set_evaluators.py)

# The copy and the derivative's design description, which is the base's with the copy's files
# and the derivative's layout settings (build/n2/src/design.json, named by its sign-off
# configuration).
$(N2_RTL_READY): $(N2_WORK)/rtl.sha256
	rm -f $@
	$(PYTHON) scripts/set_evaluators.py --rtl rtl --out $(N2_SRC)/rtl --evaluators 2 \
	  --design design.json --design-out $(N2_SRC)/design.json --flow-config n2/config.mk
	touch $@

n2-sources: $(N2_RTL_READY)

# The derivative's layout reads the functional constraints with the data inputs' driver on the
# late edge only, so that its hold repair sees an ideal input edge as well as the driver.
N2_FLOW_SDC := $(N2_WORK)/flow_func.sdc

$(N2_FLOW_SDC): $(SYNTH_SDC) scripts/flow_sdc.py
	$(PYTHON) scripts/flow_sdc.py --sdc $(SYNTH_SDC) --clocks clk ahb_clk --out $@

include tools/n2.mk

N2_MAKE_ARGS = --no-print-directory -o $(N2_SYNTH_NETLIST) SYNTH_NETLIST=$(N2_SYNTH_NETLIST) \
  SYNTH_DIR=$(N2_SYNTH_DIR) RTL_FILES="$(N2_RTL_FILES)" FLOW_WORK=$(N2_FLOW_WORK) FLOW_VARIANT=n2 \
  FLOW_CONFIG=n2/config.mk FLOW_SDC=$(N2_FLOW_SDC) FLOORPLAN_ARGS="--core $(N2_CORE)" \
  FLOORPLAN_EXTRA_INPUTS="n2/outline.mk n2/config.mk $(N2_FLOW_SDC)" \
  FLOORPLAN_CHECK_ARGS="--die $(N2_DIE)"

.PHONY: n2-floorplan n2-place n2-cts n2-route n2-final

n2-floorplan n2-place n2-cts n2-route n2-final: n2-%: $(N2_SYNTH_NETLIST) $(N2_FLOW_SDC)
	$(MAKE) $(N2_MAKE_ARGS) $*

# The project's checks on the derivative's netlists and layout, each in the derivative's make
# with folders of its own: n2-check-floorplan, n2-check-scan, n2-check-xprop,
# n2-check-macro-drivers, n2-equivalence and n2-check-targets.
N2_CHECKS := check-floorplan check-scan check-xprop check-macro-drivers equivalence check-targets
N2_CHECK_MAKE_ARGS = $(N2_MAKE_ARGS) SCAN_DIR=$(N2_WORK)/scan XPROP_DIR=$(N2_WORK)/xprop \
  MACRO_DRIVER_DIR=$(N2_WORK)/macro_driver_case EQUIVALENCE_DIR=$(N2_WORK)/equivalence \
  SIGNOFF_RUN=build/signoff/track_fitter_n2 TARGET_LIMITS=signoff/track_fitter_n2.limits.toml \
  PORT_DIR=build/targets_work/n2_port_budgets PORT_BUDGETS=build/targets_work/n2_port_budgets.tsv

.PHONY: $(addprefix n2-,$(N2_CHECKS)) n2-check-floorplan-case

$(addprefix n2-,$(N2_CHECKS)): n2-%: $(N2_SYNTH_NETLIST) $(N2_RTL_READY)
	$(MAKE) $(N2_CHECK_MAKE_ARGS) $*

# The derivative's fixed outline must fail a layout of another die: the base-sized good case
# of the floorplan cases fails the derivative's outline item, and only that item.
n2-check-floorplan-case: check-floorplan-cases
	$(PYTHON) scripts/check_floorplan.py --def build/floorplan_cases/good_unstitched.def --lef $(CELL_LEFS) \
	  --config flow/config.mk --scan unstitched --die $(N2_DIE) > build/floorplan_cases/n2_outline.log; \
	  status=$$?; grep FAIL build/floorplan_cases/n2_outline.log; \
	  [ $$status -ne 0 ] && [ $$(grep -c '^FAIL' build/floorplan_cases/n2_outline.log) -eq 1 ] \
	  && grep -q '^FAIL  outline: die .* fixed at RTL freeze as $(word 1,$(N2_DIE)) x $(word 2,$(N2_DIE)) um' \
	    build/floorplan_cases/n2_outline.log

# The derivative's picture, routed, cells coloured by unit (the second evaluator in pink)
.PHONY: n2-picture

n2-picture: doc/layout_n2.png

doc/layout_n2.png: $(N2_FINAL_DEF) flow/picture.py
	$(PYTHON) flow/picture.py --def $(N2_FINAL_DEF) --lef $(CELL_LEFS) --out $@ --width 480

# The derivative's hand-off views, in build/handoff/n2, from its routed database by the base's
# rules. make handoff-n2 brings the layout up to date first.
handoff_db_n2 := $(N2_RESULTS)/6_final.odb
handoff_netlist_n2 := $(N2_RESULTS)/6_final.v
handoff_gds_n2 := $(N2_FLOW_WORK)/final.gds
handoff_def_n2 := $(N2_FINAL_DEF)
handoff_sdc_n2 := constraints/func.sdc

$(eval $(call handoff_rules,n2))

# The derivative's views also hold the scan shift mode's constraints as the chip reads them,
# written as the functional ones are, and read back with the netlist at each corner. The rule
# is made for the derivative and its ECO revision.
define handoff_shift_rules
handoff_shift_sdc_$(1) := $(HANDOFF_ROOT)/$(1)/track_fitter_shift.sdc

$(HANDOFF_ROOT)/$(1)/views_shift.sdc: constraints/shift.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
	! grep -n 'set_driving_cell' $$@

$(HANDOFF_ROOT)/$(1)/track_fitter_shift.sdc: $(HANDOFF_ROOT)/$(1)/track_fitter_slow_1p08V_125C.spef \
    $(HANDOFF_ROOT)/$(1)/views_shift.sdc flow/handoff_timing.tcl $(handoff_db_$(1))
	HANDOFF_LIBS="$$(call corner_libs,slow_1p08V_125C)" HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/$(1)/views_shift.sdc HANDOFF_SPEF=$$< HANDOFF_CONSTRAINTS=$$@ \
	  $$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl > $$(@D)/sdc_shift.log 2>&1 \
	  || { tail -20 $$(@D)/sdc_shift.log; rm -f $$@; exit 1; }
endef

$(eval $(call handoff_shift_rules,n2))

.PHONY: handoff-n2 handoff-views-n2

handoff-n2:
	$(MAKE) --no-print-directory n2-final
	$(MAKE) --no-print-directory handoff-views-n2 $(handoff_shift_sdc_n2)

# Change order on the two-evaluator derivative (track_fitter_n2_eco). One copy of the sources is
# both patched and at EVALUATORS = 2: the RTL, bench, model and the model's tests copied, the
# change order's three patches applied with no fuzz, the count set, and the design description
# written from the change order's (eco/design.json) with the derivative's layout settings. The
# script stops on a patch that does not apply and unless the copy's package reads 2.
N2_ECO_WORK := build/n2_eco
N2_ECO_SRC := $(N2_ECO_WORK)/src
N2_ECO_READY := $(N2_ECO_SRC)/ready
N2_ECO_RTL_FILES := $(addprefix $(N2_ECO_SRC)/,$(RTL_FILES))
N2_ECO_SOURCE_INPUTS := $(ECO_PATCHES) eco/design.json n2/config.mk scripts/eco_sources.py \
  scripts/set_evaluators.py rtl/files.f $(RTL_FILES) $(wildcard tb/* model/*.py tests/model/*.py)

.PHONY: n2-eco-sources n2-eco-sources-cases

$(N2_ECO_WORK)/src.sha256: FORCE
	$(call update_stamp,$(N2_ECO_SOURCE_INPUTS))

$(N2_ECO_READY): $(N2_ECO_WORK)/src.sha256
	rm -f $@
	$(PYTHON) scripts/eco_sources.py --out $(N2_ECO_SRC) --patches $(ECO_PATCHES) --evaluators 2 \
	  --design eco/design.json --design-from $(ECO_SOURCE) --design-out $(N2_ECO_SRC)/design.json \
	  --flow-config n2/config.mk
	touch $@

n2-eco-sources: $(N2_ECO_READY)

# The rule must stop on a patch whose context has changed, and on a package whose setting it
# cannot read back as 2. Each case runs the script on a changed input in a scratch folder.
N2_ECO_CASES := $(N2_ECO_WORK)/source_cases
N2_ECO_SOURCES_ARGS = --evaluators 2 --design eco/design.json --design-from $(ECO_SOURCE) \
  --flow-config n2/config.mk

n2-eco-sources-cases:
	rm -rf $(N2_ECO_CASES)
	mkdir -p $(N2_ECO_CASES)/root/tests
	awk '/^ / && !done {sub(/$$/, " changed"); done = 1} {print}' eco/rtl.patch > $(N2_ECO_CASES)/rtl.patch
	! $(PYTHON) scripts/eco_sources.py --out $(N2_ECO_CASES)/patch --patches $(N2_ECO_CASES)/rtl.patch \
	  eco/model.patch eco/bench.patch --design-out $(N2_ECO_CASES)/patch/design.json \
	  $(N2_ECO_SOURCES_ARGS) > $(N2_ECO_CASES)/patch.log 2>&1
	grep 'does not apply' $(N2_ECO_CASES)/patch.log
	cp -r rtl tb model $(N2_ECO_CASES)/root/
	cp -r tests/model $(N2_ECO_CASES)/root/tests/
	sed -i 's/localparam int EVALUATORS = \([0-9]*\);/localparam int EVALUATORS = \1 ;/' \
	  $(N2_ECO_CASES)/root/rtl/track_fitter_pkg.sv
	! $(PYTHON) scripts/eco_sources.py --root $(N2_ECO_CASES)/root --out $(N2_ECO_CASES)/package \
	  --patches $(ECO_PATCHES) --design-out $(N2_ECO_CASES)/package/design.json \
	  $(N2_ECO_SOURCES_ARGS) > $(N2_ECO_CASES)/package.log 2>&1
	grep 'evaluator setting is found 0 times' $(N2_ECO_CASES)/package.log

# The change order's layout starts from the derivative's routed database as released. Its
# synthesized netlist and routed DEF are checked against the released hashes first, and any
# other build of them stops the stage.
N2_RELEASED := n2/released.sha256
N2_ECO_FLOW_WORK := $(CURDIR)/$(N2_ECO_WORK)/flow
N2_ECO_RESULTS := $(N2_ECO_FLOW_WORK)/results/ihp-sg13g2/track_fitter/n2_eco
N2_ECO_REPORTS := $(N2_ECO_FLOW_WORK)/reports/ihp-sg13g2/track_fitter/n2_eco
N2_ECO_DEF := $(N2_ECO_WORK)/final.def
N2_ECO_ODB := $(N2_ECO_WORK)/final.odb
N2_ECO_NETLIST := $(N2_ECO_WORK)/final.v
N2_ECO_GDS := $(N2_ECO_WORK)/final.gds
N2_BASE_ODB := $(N2_RESULTS)/6_final.odb
N2_BASE_SDC := $(N2_RESULTS)/6_final.sdc
N2_ECO_INPUTS := $(N2_RELEASED) $(N2_BASE_ODB) $(N2_BASE_SDC) $(N2_FLOW_SDC) flow/eco.tcl \
  flow/config.mk n2/config.mk flow/final_timing.tcl flow/macro_timing.tcl

# The gcell edges beside the west SRAM column where the derivative's global route ended over
# capacity, um: the stage reports the rerouted nets that cross them.
N2_ECO_CORRIDOR := 244.8 1584.0 259.2 1591.2

N2_ECO_FLOW_ARGS := --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/n2/config.mk WORK_HOME=$(N2_ECO_FLOW_WORK) FLOW_VARIANT=n2_eco \
  FLOORPLAN_DIR=$(N2_FLOW_WORK)/floorplan SYNTH_NETLIST_FILES=$(abspath $(N2_SYNTH_NETLIST)) \
  NUM_CORES=$(ECO_CORES) OPENROAD_EXE=$(LAYOUT_EXE) SDC_FILE=$(abspath $(N2_FLOW_SDC))

.PHONY: n2-eco n2-eco-start n2-eco-start-case

n2-eco: $(N2_ECO_DEF)

n2-eco-start:
	sha256sum --check --strict $(N2_RELEASED)

# The start check must stop on a changed file: a copy of the derivative's netlist with one
# character changed, and an empty DEF, in a scratch folder.
n2-eco-start-case: $(N2_SYNTH_NETLIST)
	rm -rf $(N2_ECO_WORK)/start_case
	mkdir -p $(N2_ECO_WORK)/start_case/$(dir $(N2_SYNTH_NETLIST)) $(N2_ECO_WORK)/start_case/$(dir $(N2_FINAL_DEF:$(CURDIR)/%=%))
	sed '1s/^/ /' $(N2_SYNTH_NETLIST) > $(N2_ECO_WORK)/start_case/$(N2_SYNTH_NETLIST)
	touch $(N2_ECO_WORK)/start_case/$(N2_FINAL_DEF:$(CURDIR)/%=%)
	! (cd $(N2_ECO_WORK)/start_case && sha256sum --check --strict $(CURDIR)/$(N2_RELEASED))

# The stage must stop on a route that leaves violations: the same stage in a scratch folder
# with the detailed route cut short after one second. The inner make's failure is let pass and
# then shown by the missing DEF, its last step. The router's count is read from the stage's log.
.PHONY: n2-eco-route-case
N2_ECO_ROUTE_CASE_LOG := $(N2_ECO_WORK)/route_case/flow/logs/ihp-sg13g2/track_fitter/n2_eco/6_0_eco.log

n2-eco-route-case:
	rm -rf $(N2_ECO_WORK)/route_case
	-ECO_ROUTE_SECONDS=1 $(MAKE) --no-print-directory n2-eco N2_ECO_WORK=$(N2_ECO_WORK)/route_case
	grep 'eco: detailed routing left [1-9][0-9]* violations' $(N2_ECO_ROUTE_CASE_LOG) | head -1
	test ! -e $(N2_ECO_WORK)/route_case/final.def

$(N2_ECO_WORK)/eco.sha256: FORCE
	$(call update_stamp,$(N2_ECO_INPUTS))

$(N2_ECO_DEF): $(N2_ECO_WORK)/eco.sha256
	sha256sum --check --strict $(N2_RELEASED)
	rm -rf $(N2_ECO_FLOW_WORK) $(N2_ECO_DEF) $(N2_ECO_ODB) $(N2_ECO_NETLIST) $(N2_ECO_GDS)
	mkdir -p $(N2_ECO_RESULTS)
	ECO_BASE_DB=$(N2_BASE_ODB) ECO_BASE_SDC=$(N2_BASE_SDC) ECO_SDC=$(abspath $(N2_FLOW_SDC)) \
	  ECO_CORRIDOR="$(N2_ECO_CORRIDOR)" \
	  $(MAKE) $(N2_ECO_FLOW_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(N2_ECO_RESULTS)/6_1_fill.odb && test -s $(N2_ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) $(N2_ECO_FLOW_ARGS) do-6_report do-gds
	grep -E 'setup|hold' $(N2_ECO_REPORTS)/6_timing.rpt | head -2
	cp $(N2_ECO_RESULTS)/6_final.odb $(N2_ECO_ODB)
	cp $(N2_ECO_RESULTS)/6_final.v $(N2_ECO_NETLIST)
	cp $(N2_ECO_RESULTS)/6_final.gds $(N2_ECO_GDS)
	cp $(N2_ECO_RESULTS)/6_final.def $@

# The change order's own points: the cut's read data in the response word and on the bus, the
# lanes' stage-1 hit registers, and the cut's register.
N2_ECO_OWN_POINTS := 'ahb_hrdata\[[0-7]\]$$' 'u_regs\.response_data(_q)?\[[0-7]\]' \
  'u_pipeline\.u_lane[0-9]+\.hit_q1\[[01]\]' '.*drift_cut'

include tools/n2_eco.mk

# The project's checks on the change order's layout, in the derivative's make. The chains are
# the derivative's, since the ECO keeps every flop's scan connections; the macro-driver check
# takes the resynthesized netlist, as for the base's ECO revision. -o keeps each inner make from
# walking the files' chains again.
N2_SCAN_CHAINS := $(N2_RESULTS)/scan_chains.txt
N2_ECO_CHECK_ARGS = $(N2_CHECK_MAKE_ARGS) -o $(N2_ECO_DEF) -o $(N2_ECO_NETLIST) -o $(N2_SCAN_CHAINS) \
  -o $(N2_ECO_SYNTH_NETLIST)

.PHONY: n2-eco-checks n2-eco-check-targets

n2-eco-checks: $(N2_ECO_DEF) $(N2_ECO_READY) $(N2_ECO_SYNTH_NETLIST)
	$(MAKE) $(N2_ECO_CHECK_ARGS) check-scan SCAN_NETLIST=$(N2_ECO_NETLIST) SCAN_DIR=$(N2_ECO_WORK)/scan
	$(MAKE) $(N2_ECO_CHECK_ARGS) check-xprop XPROP_RTL="$(N2_ECO_RTL_FILES)" XPROP_NETLIST=$(N2_ECO_NETLIST) \
	  XPROP_DIR=$(N2_ECO_WORK)/xprop
	$(MAKE) $(N2_ECO_CHECK_ARGS) check-floorplan FLOORPLAN_DEF=$(N2_ECO_DEF)
	$(MAKE) $(N2_ECO_CHECK_ARGS) check-macro-drivers MACRO_DRIVER_NETLIST=$(N2_ECO_SYNTH_NETLIST) \
	  MACRO_DRIVER_DIR=$(N2_ECO_WORK)/macro_driver_case

# targets on its own sign-off run, layout, reports and netlist, with the derivative's limits
n2-eco-check-targets:
	$(MAKE) $(N2_ECO_CHECK_ARGS) check-targets SIGNOFF_RUN=build/signoff/track_fitter_n2_eco \
	  PORT_DIR=build/targets_work/n2_eco_port_budgets PORT_BUDGETS=build/targets_work/n2_eco_port_budgets.tsv \
	  FINAL_DEF=$(N2_ECO_DEF) FLOW_REPORTS=$(N2_ECO_REPORTS) SYNTH_DIR=$(N2_ECO_SYNTH_DIR)

# Hand-off views of the change order's layout, in build/handoff/n2_eco, read back as the
# derivative's are, with input hold at an ideal input edge judged. The abstract and the
# constraints are compared with the derivative's.
handoff_db_n2_eco := $(N2_ECO_ODB)
handoff_netlist_n2_eco := $(N2_ECO_NETLIST)
handoff_gds_n2_eco := $(N2_ECO_GDS)
handoff_def_n2_eco := $(N2_ECO_DEF)
handoff_sdc_n2_eco := constraints/func.sdc
handoff_ideal_edge_n2_eco := judge

$(eval $(call handoff_rules,n2_eco))
$(eval $(call handoff_shift_rules,n2_eco))

$(N2_ECO_ODB) $(N2_ECO_NETLIST) $(N2_ECO_GDS): $(N2_ECO_DEF)

.PHONY: handoff-n2_eco handoff-views-n2_eco

handoff-n2_eco: $(N2_ECO_DEF)
	$(MAKE) --no-print-directory handoff-views-n2_eco $(handoff_shift_sdc_n2_eco)
	@for view in track_fitter.lef track_fitter.sdc track_fitter_shift.sdc; do \
	  if cmp -s $(HANDOFF_ROOT)/n2/$$view $(HANDOFF_ROOT)/n2_eco/$$view; then \
	    echo "$$view: the derivative's, byte for byte"; \
	  elif [ -s $(HANDOFF_ROOT)/n2/$$view ]; then \
	    echo "$$view: differs from the derivative's in $$(diff $(HANDOFF_ROOT)/n2/$$view $(HANDOFF_ROOT)/n2_eco/$$view | grep -c '^[<>]') lines"; \
	  else \
	    echo "$$view: the derivative's view is not built, not compared"; \
	  fi; \
	done

# The change order's layout on the derivative, cells coloured by unit and the change order's
# own in light blue, each in a dark blue ring
.PHONY: n2-eco-picture

n2-eco-picture: doc/layout_n2_eco.png

doc/layout_n2_eco.png: $(N2_ECO_DEF) flow/picture.py
	$(PYTHON) flow/picture.py --def $(N2_ECO_DEF) --lef $(CELL_LEFS) --out $@ --width 480 --mark 'eco_'

# The corridor beside the west SRAM column before and after the change order, by one full global
# route of each layout's copy (flow/full_global_route.tcl) on a fixed thread count, so that the
# two figures count every net alike. Each edge over capacity is printed, the corridor's marked.
.PHONY: n2-eco-corridor
N2_ECO_ROUTE_THREADS := 2

n2-eco-corridor: $(N2_ECO_DEF)
	mkdir -p $(N2_ECO_WORK)/corridor
	for revision in n2 n2_eco; do \
	  db=$(N2_BASE_ODB); [ $$revision = n2_eco ] && db=$(N2_ECO_ODB); \
	  ROUTE_DB=$$db ROUTE_REPORT=$(N2_ECO_WORK)/corridor/$$revision.rpt ROUTE_LAYERS=flow/route_layers.tcl \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_EXE) -threads $(N2_ECO_ROUTE_THREADS) -exit flow/full_global_route.tcl \
	    > $(N2_ECO_WORK)/corridor/$$revision.log 2>&1 || { tail -20 $(N2_ECO_WORK)/corridor/$$revision.log; exit 1; }; \
	  test -e $(N2_ECO_WORK)/corridor/$$revision.rpt || exit 1; \
	  $(PYTHON) scripts/overflow_edges.py $(N2_ECO_WORK)/corridor/$$revision.rpt --label $$revision \
	    --corridor $(N2_ECO_CORRIDOR) || exit 1; \
	done

# Drive-1 and drive-2 cells on loads over 100 fF along the worst setup path to every endpoint
# with less than 1.0 ns of slack, from a sign-off run's layout and slow-corner extraction in
# the functional mode. WEAK_RUN on the command line names another run's folder.
WEAK_CELLS_DIR := build/weak_cells
WEAK_SLACK_NS := 1.0
WEAK_LOAD_FF := 100
weak_cells_run_n2 := $(N2_SIGNOFF_RUN)
WEAK_RUN = $(weak_cells_run_$*)

.PHONY: weak-cells-n2

weak-cells-n2: weak-cells-%:
	mkdir -p $(WEAK_CELLS_DIR)/$*
	rm -f $(WEAK_CELLS_DIR)/$*/paths.rpt $(WEAK_CELLS_DIR)/$*/weak_cells.tsv
	WEAK_LIBS="$(call corner_libs,slow_1p08V_125C)" \
	  WEAK_LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(CELL_LEFS)" \
	  WEAK_DEF=$(WEAK_RUN)/layout/final.def WEAK_SPEF=$(WEAK_RUN)/parasitics/slow_1p08V_125C.spef \
	  WEAK_SDC=constraints/func.sdc WEAK_SLACK_NS=$(WEAK_SLACK_NS) WEAK_OUT=$(WEAK_CELLS_DIR)/$* \
	  $(LAYOUT_EXE) -threads 4 -exit flow/weak_cells.tcl > $(WEAK_CELLS_DIR)/$*/paths.log 2>&1 \
	  || { tail -20 $(WEAK_CELLS_DIR)/$*/paths.log; exit 1; }
	$(PYTHON) scripts/weak_cells.py --report $(WEAK_CELLS_DIR)/$*/paths.rpt --load-ff $(WEAK_LOAD_FF) \
	  --out $(WEAK_CELLS_DIR)/$*/weak_cells.tsv

# Sign-off's power window of each revision is the traffic span of its workload run, from the
# first track accepted to the last result taken, found by running the bench as sign-off does
# (scripts/traffic_span.py). With SPAN_SIGNOFF_LOGS=1 the bench's own lines must also equal
# those of the revision's last sign-off run. The case moves one end of the derivative's window
# by a cycle and must fail.
SPAN_WORK := build/traffic_span
SPAN_JOBS := 4
SPAN_SIGNOFF_LOGS :=
SPAN_REVISIONS := track_fitter track_fitter_eco track_fitter_n2 track_fitter_n2_eco
span_sources_track_fitter :=
span_sources_track_fitter_eco := eco-sources
span_sources_track_fitter_n2 := $(N2_RTL_READY)
span_sources_track_fitter_n2_eco := $(N2_ECO_READY)

.PHONY: check-power-window check-power-window-case $(addprefix check-power-window-,$(SPAN_REVISIONS))

check-power-window: $(addprefix check-power-window-,$(SPAN_REVISIONS))

.SECONDEXPANSION:
$(addprefix check-power-window-,$(SPAN_REVISIONS)): check-power-window-%: $$(span_sources_$$*)
	$(PYTHON) scripts/traffic_span.py --config signoff/$*.toml --work $(SPAN_WORK)/$* --jobs $(SPAN_JOBS) \
	  --check $(if $(SPAN_SIGNOFF_LOGS),--signoff-log build/signoff/$*/activity/run.log)

# In make signoff, the four windows side by side, each bench's lines also held to those of its
# revision's sign-off run
.PHONY: check-power-window-signoff

check-power-window-signoff:
	$(MAKE) --no-print-directory -j 4 SPAN_JOBS=3 SPAN_SIGNOFF_LOGS=1 check-power-window

check-power-window-case: check-power-window-track_fitter_n2
	sed 's/^to_ns = .*/to_ns = 402676.673/' signoff/track_fitter_n2.toml > $(SPAN_WORK)/moved.toml
	! $(PYTHON) scripts/traffic_span.py --config $(SPAN_WORK)/moved.toml --work $(SPAN_WORK)/track_fitter_n2 \
	  --reuse --check > $(SPAN_WORK)/moved.log
	grep -x 'FAIL  $(SPAN_WORK)/moved.toml: \[power\] to_ns = 402676.673, the workload run gives 402669.531' \
	  $(SPAN_WORK)/moved.log

# DC current density of both supply nets of each revision against the kit's technology LEF.
# A partial sign-off run writes the segment currents at the fast corner over the power window
# of the revision's configuration, and the check holds every segment and via of the layout to
# its layer's or cut's limit. The check takes the run as it stands and fails on a run of another
# layout, so current-density-currents-REVISION must follow each new layout.
CD_ROOT := build/current_density
CD_CORNER := fast_1p32V_m40C
CD_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CD_JOBS := 4
CD_REVISIONS := base eco n2 n2-eco
cd_name_base := track_fitter
cd_name_eco := track_fitter_eco
cd_name_n2 := track_fitter_n2
cd_name_n2-eco := track_fitter_n2_eco
cd_def_base := $(FINAL_DEF)
cd_def_eco := $(ECO_DEF)
cd_def_n2 := $(N2_FINAL_DEF)
cd_def_n2-eco := $(N2_ECO_DEF)

# one run of the check: RUN TECH_LEF DEF LOG
define current_density_check
$(PYTHON) scripts/check_current_density.py --run $(1) --tech-lef $(2) --def $(3) --lef $(CELL_LEFS) \
  --corner $(CD_CORNER) > $(4)
endef

.PHONY: check-current-density check-current-density-case \
  $(addprefix check-current-density-,$(CD_REVISIONS)) $(addprefix current-density-currents-,$(CD_REVISIONS))

check-current-density: $(addprefix check-current-density-,base eco n2 n2-eco)

$(addprefix current-density-currents-,$(CD_REVISIONS)): current-density-currents-%:
	mkdir -p $(CD_ROOT)
	signoff run signoff/$(cd_name_$*).toml --only power,ir -j $(CD_JOBS) -D power_corner=$(CD_CORNER) \
	  --out $(CD_ROOT)/$(cd_name_$*) > $(CD_ROOT)/$(cd_name_$*).log 2>&1 \
	  || { tail -20 $(CD_ROOT)/$(cd_name_$*).log; exit 1; }
	grep '^SIGNOFF ' $(CD_ROOT)/$(cd_name_$*).log

# The four revisions' fast-corner runs side by side, each on CD_JOBS cores
.PHONY: current-density-currents

current-density-currents:
	$(MAKE) --no-print-directory -j 4 CD_JOBS=3 $(addprefix current-density-currents-,base eco n2 n2-eco)

$(addprefix check-current-density-,$(CD_REVISIONS)): check-current-density-%:
	mkdir -p $(CD_ROOT)
	$(call current_density_check,$(CD_ROOT)/$(cd_name_$*),$(CD_TECH_LEF),$(cd_def_$*),$(CD_ROOT)/$*.txt) \
	  || { cat $(CD_ROOT)/$*.txt; exit 1; }
	cat $(CD_ROOT)/$*.txt

# The check on changed copies of the derivative's inputs, each of which must fail with its
# message: Metal1's limit lowered to 0.1 mA/um, Via1's limit taken out, one line of the VDD
# currents cut short, and VDD currents with no line. The unchanged inputs must pass.
CD_CASE := $(CD_ROOT)/case
CD_CASE_RUN := $(CD_ROOT)/track_fitter_n2

check-current-density-case:
	rm -rf $(CD_CASE)
	mkdir -p $(CD_CASE)/cut/ir $(CD_CASE)/empty/ir
	test -f $(CD_CASE_RUN)/report.json || { echo "$(CD_CASE_RUN): no run, make current-density-currents-n2"; exit 1; }
	sed '/^LAYER Metal1$$/,/^END Metal1$$/s/DCCURRENTDENSITY AVERAGE 1 ;/DCCURRENTDENSITY AVERAGE 0.1 ;/' \
	  $(CD_TECH_LEF) > $(CD_CASE)/lowered.lef
	sed '/^LAYER Via1$$/,/^END Via1$$/{/DCCURRENTDENSITY/d}' $(CD_TECH_LEF) > $(CD_CASE)/unlimited.lef
	for lef in lowered unlimited; do \
	  ! cmp -s $(CD_TECH_LEF) $(CD_CASE)/$$lef.lef || { echo "$$lef.lef: the LEF was not changed"; exit 1; }; \
	done
	for case in cut empty; do \
	  cp $(CD_CASE_RUN)/report.json $(CD_CASE)/$$case/; \
	  ln -s $(CURDIR)/$(CD_CASE_RUN)/ir/VSS.current.csv $(CD_CASE)/$$case/ir/VSS.current.csv; \
	done
	awk -F, 'NR == 1000 {print $$1 "," $$2 "," $$3; next} {print}' $(CD_CASE_RUN)/ir/VDD.current.csv \
	  > $(CD_CASE)/cut/ir/VDD.current.csv
	head -1 $(CD_CASE_RUN)/ir/VDD.current.csv > $(CD_CASE)/empty/ir/VDD.current.csv
	printf '%s\n' \
	  "good $(CD_CASE_RUN) $(CD_TECH_LEF) pass CURRENT DENSITY PASS" \
	  "lowered $(CD_CASE_RUN) $(CD_CASE)/lowered.lef fail FAIL  worst ratio .* on Metal1," \
	  "unlimited $(CD_CASE_RUN) $(CD_CASE)/unlimited.lef fail FAIL  Via1: limit not stated" \
	  "cut $(CD_CASE)/cut $(CD_TECH_LEF) fail FAIL  VDD: 1 lines not read, first line 1000" \
	  "empty $(CD_CASE)/empty $(CD_TECH_LEF) fail FAIL  VDD: 0 segments and vias" \
	  > $(CD_CASE)/cases.txt
	while read name run lef expected message; do \
	  if $(call current_density_check,$$run,$$lef,$(N2_FINAL_DEF),$(CD_CASE)/$$name.txt); \
	  then outcome=pass; else outcome=fail; fi; \
	  grep -q "^$$message" $(CD_CASE)/$$name.txt && seen=seen || seen="not seen"; \
	  echo "$$name: $$outcome, expected $$expected; '$$message' $$seen"; \
	  [ $$outcome = $$expected ] && [ "$$seen" = seen ] || exit 1; \
	done < $(CD_CASE)/cases.txt

include context/bench.mk
include context/context.mk
include context/flat.mk
include context/checks.mk
include context/signoff.mk
