# Equivalence of a netlist with the RTL, by eqcheck
# make eqcheck proves the synthesized netlist; EQ_NETLIST=FILE EQ_DIR=DIR proves another, such
# as the placed one, and EQ_RTL and EQ_STAGES give another revision's RTL and hints. Only a
# proof passes: a difference, no answer or a refused input fails.

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eq
EQ_RTL ?= $(RTL_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_THREADS ?= 8
EQ_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := \
  $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eqcheck

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs copied one level below. scan_out carries no function and is taken
# off both designs.
eqcheck: $(EQ_NETLIST) $(EQ_RTL) tools/eqcheck.yaml tools/drop_output.tcl
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(word 1,$(EQ_LIBS)) $(EQ_DIR)/in/cells.lib
	cp $(word 2,$(EQ_LIBS)) $(EQ_DIR)/in/sram_256x16.lib
	cp $(word 3,$(EQ_LIBS)) $(EQ_DIR)/in/sram_256x64.lib
	cp $(word 4,$(EQ_LIBS)) $(EQ_DIR)/in/sram_64x64.lib
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	gatesyn ref --top track_fitter --names slang $(foreach lib,cells sram_256x16 sram_256x64 sram_64x64,--lib $(EQ_DIR)/in/$(lib).lib) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 || (cat $(EQ_DIR)/ref.log; exit 1)
	tclsh tools/drop_output.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	sed 's/^threads: .*/threads: $(EQ_THREADS)/' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
