# Chip context layouts: the block's hand-off views placed in a ring of port buffers, with the
# chip's TopMetal2 straps. Included at the end of the project's Makefile.
#
# make context (base), context-eco, context-n2 and context-n2-eco. The base's and the
# derivative's outlines get a layout each; an ECO revision's abstract equals its parent's, so
# its context takes the parent's layout and only the GDS merge differs.

CONTEXT_ROOT := build/context
CONTEXT_THREADS := 8
CONTEXT_NETLIST := $(CONTEXT_ROOT)/track_fitter_context.v
CONTEXT_TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
CONTEXT_CELL_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
CONTEXT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CONTEXT_CELL_GDS := $(CONTEXT_PLATFORM)/gds/sg13g2_stdcell.gds
CONTEXT_STAGES := 1_floorplan 2_supply 3_place 4_route 5_fill

# The kit's SRAM layouts hold a few empty cells, which the platform allows in its GDS merge.
CONTEXT_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

context_layout_base := base
context_layout_eco := base
context_layout_n2 := n2
context_layout_n2_eco := n2

# The same netlist serves every revision, since the block's ports are the same.
$(CONTEXT_NETLIST): context/make_top.py rtl/track_fitter.sv
	mkdir -p $(@D)
	$(PYTHON) context/make_top.py --netlist $@

# A layout stage: $(1) layout, $(2) script, $(3) stage read, $(4) stage written.
context_stage = CONTEXT_TECH_LEF=$(CONTEXT_TECH_LEF) CONTEXT_CELL_LEF=$(CONTEXT_CELL_LEF) \
  CONTEXT_BLOCK_LEF=$(HANDOFF_ROOT)/$(1)/track_fitter.lef CONTEXT_NETLIST=$(CONTEXT_NETLIST) \
  CONTEXT_IN=$(CONTEXT_ROOT)/$(1)/$(3) CONTEXT_OUT=$(CONTEXT_ROOT)/$(1)/$(4) \
  $(LAYOUT_EXE) -threads $(CONTEXT_THREADS) -exit context/$(2).tcl > $(CONTEXT_ROOT)/$(1)/$(4).log 2>&1 \
  || { tail -20 $(CONTEXT_ROOT)/$(1)/$(4).log; rm -f $(CONTEXT_ROOT)/$(1)/$(4).odb; exit 1; }; \
  grep -h '^floorplan:\|^supply:\|^place:\|ERROR' $(CONTEXT_ROOT)/$(1)/$(4).log || true

# The hand-off views are read as they stand and never remade from here: a stamp of their
# content starts the layout again when another task rewrites them.
define context_layout_rules
$(CONTEXT_ROOT)/$(1)/abstract.sha256: FORCE
	@test -s $(HANDOFF_ROOT)/$(1)/track_fitter.lef || { echo "$(HANDOFF_ROOT)/$(1)/track_fitter.lef missing: make handoff-$(1)"; exit 1; }
	$$(call update_stamp,$(HANDOFF_ROOT)/$(1)/track_fitter.lef)

$(CONTEXT_ROOT)/$(1)/1_floorplan.odb: $(CONTEXT_ROOT)/$(1)/abstract.sha256 $(CONTEXT_NETLIST) context/floorplan.tcl
	$$(call context_stage,$(1),floorplan,,1_floorplan)

$(CONTEXT_ROOT)/$(1)/2_supply.odb: $(CONTEXT_ROOT)/$(1)/1_floorplan.odb context/supply.tcl
	$$(call context_stage,$(1),supply,1_floorplan,2_supply)

$(CONTEXT_ROOT)/$(1)/3_place.odb: $(CONTEXT_ROOT)/$(1)/2_supply.odb context/place.tcl
	$$(call context_stage,$(1),place,2_supply,3_place)

# The router's own check must find nothing left.
$(CONTEXT_ROOT)/$(1)/4_route.odb: $(CONTEXT_ROOT)/$(1)/3_place.odb context/route.tcl
	$$(call context_stage,$(1),route,3_place,4_route)
	@grep -h 'Number of violations\|GRT-0012\|overflow' $(CONTEXT_ROOT)/$(1)/4_route.log | tail -4
	@test -f $(CONTEXT_ROOT)/$(1)/4_route_drc.rpt || { echo "no router report"; rm -f $$@; exit 1; }
	@markers=$$$$(grep -c 'violation type' $(CONTEXT_ROOT)/$(1)/4_route_drc.rpt); \
	  echo "router violations: $$$$markers"; [ $$$$markers -eq 0 ] || { rm -f $$@; exit 1; }

$(CONTEXT_ROOT)/$(1)/5_fill.odb: $(CONTEXT_ROOT)/$(1)/4_route.odb context/fill.tcl
	$$(call context_stage,$(1),fill,4_route,5_fill)

$(CONTEXT_ROOT)/$(1)/final.def: $(CONTEXT_ROOT)/$(1)/5_fill.odb
	cp $(CONTEXT_ROOT)/$(1)/5_fill.def $$@

# KLayout finds the LEF files relative to the DEF's folder.
$(CONTEXT_ROOT)/$(1)/klayout.lyt: $(CONTEXT_ROOT)/$(1)/abstract.sha256
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CONTEXT_PLATFORM)/sg13g2.lyt \
	  --output $$@ --lef-files $(CONTEXT_TECH_LEF) $(CONTEXT_CELL_LEF) $(HANDOFF_ROOT)/$(1)/track_fitter.lef \
	  --reference-dir $(CONTEXT_ROOT)/$(1) --map-files $(CONTEXT_PLATFORM)/sg13g2.map
endef

# GDS of a revision: its layout's DEF merged with the kit's cells and the revision's own block
# GDS, which holds the SRAMs.
define context_gds_rules
$(CONTEXT_ROOT)/$(1)/block_gds.sha256: FORCE
	@test -s $(HANDOFF_ROOT)/$(1)/track_fitter.gds || { echo "$(HANDOFF_ROOT)/$(1)/track_fitter.gds missing: make handoff-$(1)"; exit 1; }
	$$(call update_stamp,$(HANDOFF_ROOT)/$(1)/track_fitter.gds)

$(CONTEXT_ROOT)/$(1)/final.gds: $(CONTEXT_ROOT)/$(context_layout_$(1))/final.def \
    $(CONTEXT_ROOT)/$(context_layout_$(1))/klayout.lyt $(CONTEXT_ROOT)/$(1)/block_gds.sha256
	mkdir -p $$(@D)
	GDS_ALLOW_EMPTY='$(CONTEXT_EMPTY_CELLS)' klayout -zz -rd design_name=track_fitter_context \
	  -rd in_def=$(CONTEXT_ROOT)/$(context_layout_$(1))/final.def \
	  -rd in_files="$(CONTEXT_CELL_GDS) $(HANDOFF_ROOT)/$(1)/track_fitter.gds" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(CONTEXT_ROOT)/$(context_layout_$(1))/klayout.lyt \
	  -rd layer_map=$(CONTEXT_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $$(@D)/gds.log 2>&1 || { grep -v "^\[INFO\] '" $$(@D)/gds.log | tail -20; rm -f $$@; exit 1; }
	grep 'ERROR\|All LEF cells\|No orphan' $$(@D)/gds.log
endef

$(foreach layout,base n2,$(eval $(call context_layout_rules,$(layout))))
$(foreach revision,base eco n2 n2_eco,$(eval $(call context_gds_rules,$(revision))))

.PHONY: context context-base context-eco context-n2 context-n2-eco

context: context-base

context-base context-eco context-n2 context-n2-eco: context-%:
	$(MAKE) --no-print-directory $(CONTEXT_ROOT)/$(subst -,_,$*)/final.gds
	$(MAKE) --no-print-directory check-stripe-joins-$*

# Every block stripe must reach a strap of its own net by a TopVia2 array. The case takes one
# array out of the base's layout, and the check must fail on that missing array.
.PHONY: check-stripe-joins-base check-stripe-joins-n2 check-stripe-joins-eco check-stripe-joins-n2-eco \
  check-stripe-joins-case

check-stripe-joins-base check-stripe-joins-n2 check-stripe-joins-eco check-stripe-joins-n2-eco: check-stripe-joins-%:
	layout=$(context_layout_$(subst -,_,$*)); \
	$(PYTHON) scripts/check_stripe_joins.py --def $(CONTEXT_ROOT)/$$layout/final.def \
	  --lef $(HANDOFF_ROOT)/$(subst -,_,$*)/track_fitter.lef --instance u_fitter

CONTEXT_CASE := $(CONTEXT_ROOT)/stripe_joins_case

check-stripe-joins-case: $(CONTEXT_ROOT)/base/final.def
	mkdir -p $(CONTEXT_CASE)
	$(PYTHON) tests/cases/stripe_joins_case.py --def $< --lef $(HANDOFF_ROOT)/base/track_fitter.lef \
	  --out $(CONTEXT_CASE)/one_array_removed.def
	$(PYTHON) scripts/check_stripe_joins.py --def $(CONTEXT_CASE)/one_array_removed.def \
	  --lef $(HANDOFF_ROOT)/base/track_fitter.lef --instance u_fitter > $(CONTEXT_CASE)/check.log; \
	  status=$$?; cat $(CONTEXT_CASE)/check.log; \
	  [ $$status -eq 1 ] && grep -q '^FAIL  VDD: no TopVia2 array' $(CONTEXT_CASE)/check.log

# The picture of the base's context, routed
.PHONY: context-picture

context-picture: doc/layout_context.png

doc/layout_context.png: $(CONTEXT_ROOT)/base/final.def context/picture.py
	$(PYTHON) context/picture.py --def $< --lef $(CONTEXT_CELL_LEF) $(HANDOFF_ROOT)/base/track_fitter.lef \
	  --out $@ --width 640
	@echo "$@: $$(stat -c %s $@) bytes"

# DC current density of the context's supply: straps, TopVia2 arrays, ring stripes, via stacks
# and rails, with the block's stripes from its abstract. As for the blocks, a partial sign-off
# run writes the currents at the fast corner over the power window, and the project's check
# holds every segment and via to the kit's limits.
CONTEXT_CD_ROOT := $(CONTEXT_ROOT)/current_density
CD_CONTEXTS := context-base context-eco context-n2 context-n2-eco
cd_name_context-base := track_fitter_context
cd_name_context-eco := track_fitter_context_eco
cd_name_context-n2 := track_fitter_context_n2
cd_name_context-n2-eco := track_fitter_context_n2_eco
# The block's power at the fast corner over the same window, from the blocks' own runs of
# current-density-currents-REVISION, takes the place of the configuration's typical figure in a
# copy of it.
cd_block_mw_context-base := 61.14
cd_block_mw_context-eco := 47.74
cd_block_mw_context-n2 := 62.98
cd_block_mw_context-n2-eco := 47.88
cd_revision_context-base := base
cd_revision_context-eco := eco
cd_revision_context-n2 := n2
cd_revision_context-n2-eco := n2_eco

.PHONY: $(addprefix current-density-currents-,$(CD_CONTEXTS)) $(addprefix check-current-density-,$(CD_CONTEXTS))

$(addprefix current-density-currents-,$(CD_CONTEXTS)): current-density-currents-%:
	mkdir -p $(CONTEXT_CD_ROOT)
	sed 's/^macro_mw\.track_fitter = .*/macro_mw.track_fitter = $(cd_block_mw_$*)/' signoff/$(cd_name_$*).toml \
	  > $(CONTEXT_CD_ROOT)/$(cd_name_$*).toml
	grep -q '^macro_mw.track_fitter = $(cd_block_mw_$*)$$' $(CONTEXT_CD_ROOT)/$(cd_name_$*).toml
	signoff run $(CONTEXT_CD_ROOT)/$(cd_name_$*).toml --only power,ir -j $(CD_JOBS) -D power_corner=$(CD_CORNER) \
	  --out $(CONTEXT_CD_ROOT)/$(cd_name_$*) > $(CONTEXT_CD_ROOT)/$(cd_name_$*).log 2>&1 \
	  || { tail -20 $(CONTEXT_CD_ROOT)/$(cd_name_$*).log; exit 1; }
	grep '^SIGNOFF ' $(CONTEXT_CD_ROOT)/$(cd_name_$*).log

$(addprefix check-current-density-,$(CD_CONTEXTS)): check-current-density-%:
	mkdir -p $(CONTEXT_CD_ROOT)
	revision=$(cd_revision_$*); \
	$(PYTHON) scripts/check_current_density.py --run $(CONTEXT_CD_ROOT)/$(cd_name_$*) --tech-lef $(CD_TECH_LEF) \
	  --def $(CONTEXT_ROOT)/$(context_layout_$(cd_revision_$*))/final.def \
	  --lef $(CONTEXT_CELL_LEF) $(HANDOFF_ROOT)/$$revision/track_fitter.lef --corner $(CD_CORNER) \
	  > $(CONTEXT_CD_ROOT)/$*.txt || { cat $(CONTEXT_CD_ROOT)/$*.txt; exit 1; }
	cat $(CONTEXT_CD_ROOT)/$*.txt
