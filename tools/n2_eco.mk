# Change order on the two-evaluator derivative: the patched copy at EVALUATORS = 2 synthesized
# by gatesyn with the base's script, and the proofs by eqcheck.
# Included from the project's Makefile after the variables of the derivative's change order.

N2_ECO_SYNTH_DIR := $(N2_ECO_WORK)/synth
N2_ECO_SYNTH_NETLIST := $(N2_ECO_SYNTH_DIR)/track_fitter.v
N2_ECO_THREADS := 8

.PHONY: n2-eco-synth n2-eco-equivalence n2-eco-equivalence-base

n2-eco-synth: $(N2_ECO_SYNTH_NETLIST)

# The outer make alone builds it, as for the derivative's netlist.
ifneq ($(SYNTH_NETLIST),$(N2_ECO_SYNTH_NETLIST))

$(N2_ECO_SYNTH_DIR)/synth.sha256: FORCE | $(N2_ECO_READY)
	$(call update_stamp,$(N2_ECO_SRC)/rtl/files.f $(N2_ECO_RTL_FILES) tools/synth.tcl tools/synth_report.tcl $(SYNTH_SDC))

# In the copy, so that the file list leads to its sources. The register lists are compared
# with the derivative's netlist afterwards: the change order adds only the cut's register.
$(N2_ECO_SYNTH_NETLIST): $(N2_ECO_SYNTH_DIR)/synth.sha256
	mkdir -p $(N2_ECO_SYNTH_DIR)
	rm -rf $(N2_ECO_SYNTH_DIR)/stages $@
	cd $(N2_ECO_SRC) && gatesyn --run-record $(CURDIR)/$(N2_ECO_SYNTH_DIR)/synth.run.json \
	  $(CURDIR)/tools/synth.tcl $(CURDIR)/$(N2_ECO_SYNTH_DIR) rtl/files.f $(CURDIR)/$(SYNTH_SDC) \
	  > $(CURDIR)/$(N2_ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(CURDIR)/$(N2_ECO_SYNTH_DIR)/synth.log; rm -f $(CURDIR)/$@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(N2_ECO_SYNTH_DIR)/synth.log || (rm -f $@; exit 1)
	gatesyn tools/synth_report.tcl $(N2_ECO_SYNTH_DIR) $(SYNTH_SDC) > $(N2_ECO_SYNTH_DIR)/report.log 2>&1 \
	  || (tail -20 $(N2_ECO_SYNTH_DIR)/report.log; rm -f $@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(N2_ECO_SYNTH_DIR)/report.log || (rm -f $@; exit 1)
	cat $(N2_ECO_SYNTH_DIR)/cells.rpt
	test -s $(N2_SYNTH_NETLIST) || { echo "n2-eco-synth: no derivative netlist $(N2_SYNTH_NETLIST) to compare with"; exit 1; }
	for revision in n2 n2_eco; do \
	  netlist=$(N2_SYNTH_NETLIST); [ $$revision = n2_eco ] && netlist=$@; \
	  sed -n 's/^ *sg13g2_s\?df[a-z0-9_]* \+\\\?\([^ ]*\) .*/\1/p' $$netlist | sort > $(N2_ECO_SYNTH_DIR)/$$revision.registers; \
	done
	comm -3 $(N2_ECO_SYNTH_DIR)/n2.registers $(N2_ECO_SYNTH_DIR)/n2_eco.registers > $(N2_ECO_SYNTH_DIR)/registers.diff
	@echo "registers only in the derivative's netlist: $$(awk -F'\t' '$$1 != ""' $(N2_ECO_SYNTH_DIR)/registers.diff | wc -l)"
	@echo "registers only in the ECO netlist: $$(awk -F'\t' '$$1 == ""' $(N2_ECO_SYNTH_DIR)/registers.diff | wc -l)"
	@cat $(N2_ECO_SYNTH_DIR)/registers.diff

endif

# The ECO netlist against the patched RTL at N = 2. Only a proof passes.
n2-eco-equivalence: $(N2_ECO_DEF) $(N2_ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -o $(N2_ECO_NETLIST) eqcheck EQ_NETLIST=$(N2_ECO_NETLIST) \
	  EQ_DIR=$(N2_ECO_WORK)/equivalence EQ_RTL="$(N2_ECO_RTL_FILES)" EQ_STAGES=$(N2_ECO_SYNTH_DIR)/stages \
	  EQ_THREADS=$(N2_ECO_THREADS)

# The derivative's released routed netlist against the same RTL must end NOT-EQUIVALENT, and
# every point that the proof finds different must be the change order's own (N2_ECO_OWN_POINTS,
# expressions on the netlist's names). N2_ECO_NEGATIVE_RTL gives another reference, to see the
# check fail.
N2_ECO_NEGATIVE_RTL ?= $(N2_ECO_RTL_FILES)
N2_ECO_NEGATIVE_DIR ?= $(N2_ECO_WORK)/equivalence_base

n2-eco-equivalence-base: $(N2_RESULTS)/6_final.v $(N2_ECO_SYNTH_NETLIST)
	sha256sum --check --strict $(N2_RELEASED)
	-$(MAKE) --no-print-directory -o $(N2_RESULTS)/6_final.v eqcheck EQ_NETLIST=$(N2_RESULTS)/6_final.v \
	  EQ_DIR=$(N2_ECO_NEGATIVE_DIR) EQ_RTL="$(N2_ECO_NEGATIVE_RTL)" EQ_STAGES=$(N2_ECO_SYNTH_DIR)/stages \
	  EQ_THREADS=$(N2_ECO_THREADS)
	grep 'Verdict' $(N2_ECO_NEGATIVE_DIR)/run.log; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(N2_ECO_NEGATIVE_DIR)/run.log
	$(PYTHON) tools/failing_points.py $(N2_ECO_NEGATIVE_DIR)/report.json $(N2_ECO_OWN_POINTS)
