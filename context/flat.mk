# Flat against view: each context timed flat and by the block's Liberty view. Included at the
# end of the project's Makefile.

# The context is the routed netlist and extraction of a context sign-off run. The ECO revisions'
# contexts have their parents' abstract and SDC byte for byte, so their layout too, and take the
# parents' runs. A missing run stops the check.
FLAT_CONTEXT_RUN_base ?= build/signoff/track_fitter_context
FLAT_CONTEXT_RUN_eco ?= $(FLAT_CONTEXT_RUN_base)
FLAT_CONTEXT_RUN_n2 ?= build/signoff/track_fitter_context_n2
FLAT_CONTEXT_RUN_n2_eco ?= $(FLAT_CONTEXT_RUN_n2)
FLAT_ROOT := build/flat
FLAT_THREADS := 4
FLAT_MODES := func shift
FLAT_CORNERS := $(HANDOFF_CORNERS)
FLAT_NETLIST := $(FLAT_ROOT)/track_fitter_context.v
FLAT_REVISIONS := base eco n2 n2_eco

flat_config_base := track_fitter
flat_config_eco := track_fitter_eco
flat_config_n2 := track_fitter_n2
flat_config_n2_eco := track_fitter_n2_eco

$(FLAT_NETLIST): context/make_top.py rtl/track_fitter.sv
	mkdir -p $(@D)
	$(PYTHON) context/make_top.py --netlist $@

# the block's own sign-off extraction and the context run's netlist and extraction
flat_block_spef = build/signoff/$(flat_config_$(1))/parasitics/$(2).spef
flat_context_netlist = $(FLAT_CONTEXT_RUN_$(1))/layout/final.v
flat_context_spef = $(FLAT_CONTEXT_RUN_$(1))/parasitics/$(2).spef

# A timing run: $(1) revision, $(2) corner, $(3) mode, $(4) flat or model, $(5) view, $(6) table.
flat_run = FLAT_LIBS="$(if $(filter flat,$(4)),$(call corner_libs,$(2)),$(word 1,$(call corner_libs,$(2))))" \
  FLAT_VIEW=$(5) FLAT_BLOCK_NETLIST=$(HANDOFF_ROOT)/$(1)/track_fitter.v \
  FLAT_BLOCK_SPEF=$(call flat_block_spef,$(1),$(2)) FLAT_PORT_SPEF=$(FLAT_ROOT)/$(1)/port_nets_$(2).spef \
  FLAT_CONTEXT_NETLIST=$(call flat_context_netlist,$(1)) FLAT_CONTEXT_SPEF=$(call flat_context_spef,$(1),$(2)) \
  FLAT_SDC=context/$(3).sdc FLAT_MODE=$(3) SIGNOFF_CORNER=$(2) CONTEXT_REVISION=$(1) FLAT_OUT=$(6) \
  $(LAYOUT_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(6:.tsv=.log) 2>&1 \
  || { tail -20 $(6:.tsv=.log); rm -f $(6); exit 1; }

# The inputs from other targets are read as they stand and never remade from here: a stamp of
# their content starts the timing again when another task rewrites them.
flat_inputs = $(HANDOFF_ROOT)/$(1)/track_fitter_$(2).lib $(HANDOFF_ROOT)/$(1)/track_fitter.v \
  $(call flat_block_spef,$(1),$(2)) $(call flat_context_netlist,$(1)) $(call flat_context_spef,$(1),$(2))

define flat_corner_rules
$(FLAT_ROOT)/$(1)/inputs_$(2).sha256: FORCE | $(FLAT_NETLIST)
	@for file in $(call flat_inputs,$(1),$(2)); do \
	  test -s $$$$file || { echo "$$$$file missing"; exit 1; }; done
	$$(call update_stamp,$(call flat_inputs,$(1),$(2)))

$(FLAT_ROOT)/$(1)/port_nets_$(2).spef: $(FLAT_ROOT)/$(1)/inputs_$(2).sha256 scripts/flat_port_nets.py
	$(PYTHON) scripts/flat_port_nets.py --block-spef $(call flat_block_spef,$(1),$(2)) \
	  --context-netlist $(call flat_context_netlist,$(1)) \
	  --context-spef $(call flat_context_spef,$(1),$(2)) --out $$@
endef

define flat_mode_rules
$(FLAT_ROOT)/$(1)/$(3)_$(2)_flat.tsv: $(FLAT_ROOT)/$(1)/inputs_$(2).sha256 $(FLAT_ROOT)/$(1)/port_nets_$(2).spef \
    context/$(3).sdc context/clock_arrivals.tcl scripts/flat_timing.tcl
	$$(call flat_run,$(1),$(2),$(3),flat,,$$@)

$(FLAT_ROOT)/$(1)/$(3)_$(2)_model.tsv: $(FLAT_ROOT)/$(1)/inputs_$(2).sha256 \
    context/$(3).sdc context/clock_arrivals.tcl scripts/flat_timing.tcl
	$$(call flat_run,$(1),$(2),$(3),model,$(HANDOFF_ROOT)/$(1)/track_fitter_$(2).lib,$$@)
endef

$(foreach revision,$(FLAT_REVISIONS),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_corner_rules,$(revision),$(corner))) \
  $(foreach mode,$(FLAT_MODES),$(eval $(call flat_mode_rules,$(revision),$(corner),$(mode))))))

flat_tables = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(FLAT_ROOT)/$(1)/$(mode)_$(corner)_flat.tsv $(FLAT_ROOT)/$(1)/$(mode)_$(corner)_model.tsv))

.PHONY: flat flat-base flat-eco flat-n2 flat-n2-eco

flat: $(addprefix flat-,base eco n2 n2-eco)

flat-base flat-eco flat-n2 flat-n2-eco: flat-%: $(FLAT_NETLIST)
	$(MAKE) --no-print-directory $(call flat_tables,$(subst -,_,$*))
	$(PYTHON) scripts/compare_flat.py --dir $(FLAT_ROOT)/$(subst -,_,$*) --revision $(subst -,_,$*) \
	  --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) --table $(FLAT_ROOT)/$(subst -,_,$*)/comparison.tsv \
	  | tee $(FLAT_ROOT)/$(subst -,_,$*)/comparison.txt; exit $${PIPESTATUS[0]}

# Planted faults on the base's view at the slow corner in the functional mode: one arc made
# 0.3 ns faster, and one arc removed. The comparison must fail on each, with its own message.
FLAT_CASE_ROOT := $(FLAT_ROOT)/cases
FLAT_CASE_CORNER := slow_1p08V_125C

.PHONY: flat-case-faster flat-case-removed

flat-case-faster flat-case-removed: flat-case-%: $(FLAT_ROOT)/base/func_$(FLAT_CASE_CORNER)_flat.tsv \
    $(FLAT_NETLIST) tests/cases/flat_view_case.py
	mkdir -p $(FLAT_CASE_ROOT)/$*
	$(PYTHON) tests/cases/flat_view_case.py --case $* --view $(HANDOFF_ROOT)/base/track_fitter_$(FLAT_CASE_CORNER).lib \
	  --out $(FLAT_CASE_ROOT)/$*/track_fitter_$(FLAT_CASE_CORNER).lib
	cp $< $(FLAT_CASE_ROOT)/$*/func_$(FLAT_CASE_CORNER)_flat.tsv
	$(call flat_run,base,$(FLAT_CASE_CORNER),func,model,$(FLAT_CASE_ROOT)/$*/track_fitter_$(FLAT_CASE_CORNER).lib,$(FLAT_CASE_ROOT)/$*/func_$(FLAT_CASE_CORNER)_model.tsv)
	$(PYTHON) scripts/compare_flat.py --dir $(FLAT_CASE_ROOT)/$* --revision base --corners $(FLAT_CASE_CORNER) \
	  --modes func --table $(FLAT_CASE_ROOT)/$*/comparison.tsv > $(FLAT_CASE_ROOT)/$*/comparison.txt; \
	  status=$$?; grep '^FAIL' $(FLAT_CASE_ROOT)/$*/comparison.txt; \
	  [ $$status -eq 1 ] && grep -q "$(flat_case_message_$*)" $(FLAT_CASE_ROOT)/$*/comparison.txt

flat_case_message_faster := FAIL func $(FLAT_CASE_CORNER): result_valid setup: view +
flat_case_message_removed := FAIL func $(FLAT_CASE_CORNER): ahb_rst_n hold: flat removal .* has no view counterpart
