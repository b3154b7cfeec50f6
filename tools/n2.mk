# Two-evaluator derivative: its copy of the RTL synthesized by gatesyn with the base's script,
# constraints and options, and its netlists' equivalence by eqcheck.
# Included from the project's Makefile after the derivative's variables; run from the project's root.

N2_SYNTH_DIR := $(N2_WORK)/synth
N2_SYNTH_NETLIST := $(N2_SYNTH_DIR)/track_fitter.v

.PHONY: n2-synth

n2-synth: $(N2_SYNTH_NETLIST)

# The derivative's layout runs the base's rules in a make of its own, in which SYNTH_NETLIST
# names this netlist; the rule is made only in the outer make.
ifneq ($(SYNTH_NETLIST),$(N2_SYNTH_NETLIST))

# Run in the copy, so that the file list's paths lead to its sources. It runs again when the
# content of the sources, the scripts or the constraints changes.
$(N2_SYNTH_DIR)/synth.sha256: FORCE | $(N2_RTL_READY)
	$(call update_stamp,$(N2_SRC)/rtl/files.f $(N2_RTL_FILES) tools/synth.tcl tools/synth_report.tcl $(SYNTH_SDC))

$(N2_SYNTH_NETLIST): $(N2_SYNTH_DIR)/synth.sha256
	mkdir -p $(N2_SYNTH_DIR)
	rm -rf $(N2_SYNTH_DIR)/stages $@
	cd $(N2_SRC) && gatesyn --run-record $(CURDIR)/$(N2_SYNTH_DIR)/synth.run.json \
	  $(CURDIR)/tools/synth.tcl $(CURDIR)/$(N2_SYNTH_DIR) rtl/files.f $(CURDIR)/$(SYNTH_SDC) \
	  > $(CURDIR)/$(N2_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(CURDIR)/$(N2_SYNTH_DIR)/synth.log; rm -f $(CURDIR)/$@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(N2_SYNTH_DIR)/synth.log || (rm -f $@; exit 1)
	gatesyn tools/synth_report.tcl $(N2_SYNTH_DIR) $(SYNTH_SDC) > $(N2_SYNTH_DIR)/report.log 2>&1 \
	  || (tail -20 $(N2_SYNTH_DIR)/report.log; rm -f $@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(N2_SYNTH_DIR)/report.log || (rm -f $@; exit 1)
	grep -h 'FLOW-040\|FLOW-046\|scan swap' $(N2_SYNTH_DIR)/synth.log
	cat $(N2_SYNTH_DIR)/cells.rpt

endif
