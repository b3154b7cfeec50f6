# Synthesis with gatesyn, and the equivalence of its netlist with the RTL
# Included from the project's Makefile; run from the project's root.

SYNTH_DIR := build/synth
RTL_FILES := $(shell grep -v '^\#' rtl/files.f)
SYNTH_SDC := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/track_fitter.v

.PHONY: synth

synth: $(SYNTH_NETLIST)

# The run record turns a constraint that fails into a failing exit code. The rule serves the
# base's netlist alone: a make that names another revision's netlist in SYNTH_NETLIST (the
# derivative's checks, and the makes that they start in turn) must never rebuild it from the
# base's file list.
BASE_SYNTH_NETLIST := build/synth/track_fitter.v

ifeq ($(SYNTH_NETLIST),$(BASE_SYNTH_NETLIST))
$(SYNTH_NETLIST): tools/synth.tcl tools/synth_report.tcl rtl/files.f $(RTL_FILES) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $@
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) rtl/files.f $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(SYNTH_DIR)/synth.log || (rm -f $@; exit 1)
	gatesyn tools/synth_report.tcl $(SYNTH_DIR) $(SYNTH_SDC) > $(SYNTH_DIR)/report.log 2>&1 || (tail -20 $(SYNTH_DIR)/report.log; rm -f $@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(SYNTH_DIR)/report.log || (rm -f $@; exit 1)
	grep -h 'FLOW-040\|scan swap' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.rpt
endif

include tools/eqcheck.mk
