# Change order: the patched RTL synthesized by gatesyn, and the ECO netlist's equivalence by eqcheck
# Included from the project's Makefile after the ECO's variables; run from the project's root.

ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/track_fitter.v

# synth.tcl asks for 8 threads, as for the base. The ECO's runs are held to 4 cores by
# affinity, so that the script and its options stay exactly those of the base.
ECO_CPUS ?= 0-3
ECO_THREADS := $(ECO_CORES)

.PHONY: eco-synth eco-equivalence eco-equivalence-base

eco-synth: $(ECO_SYNTH_NETLIST)

# Same script, constraints and options as make synth, run in the patched copy so that the file
# list's paths lead to the patched sources. It runs again when the content of the sources, the
# patch, the scripts or the constraints changes. The register lists of both netlists are
# compared afterwards: the change order adds only the drift-distance cut's register. The base
# netlist is read as it stands and not remade from here.
$(ECO_SYNTH_DIR)/synth.sha256: FORCE | $(ECO_RTL_READY)
	$(call update_stamp,$(ECO_RTL_DIR)/rtl/files.f $(ECO_RTL_FILES) tools/synth.tcl tools/synth_report.tcl $(SYNTH_SDC))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.sha256
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	cd $(ECO_RTL_DIR) && taskset -c $(ECO_CPUS) gatesyn --run-record $(CURDIR)/$(ECO_SYNTH_DIR)/synth.run.json \
	  $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) rtl/files.f $(CURDIR)/$(SYNTH_SDC) \
	  > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; rm -f $(CURDIR)/$@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(ECO_SYNTH_DIR)/synth.log || (rm -f $@; exit 1)
	taskset -c $(ECO_CPUS) gatesyn tools/synth_report.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) > $(ECO_SYNTH_DIR)/report.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/report.log; rm -f $@; exit 1)
	! grep -n 'SDC-002\|ERROR' $(ECO_SYNTH_DIR)/report.log || (rm -f $@; exit 1)
	cat $(ECO_SYNTH_DIR)/cells.rpt
	test -s $(SYNTH_NETLIST) || { echo "eco-synth: no base netlist $(SYNTH_NETLIST) to compare with"; exit 1; }
	for revision in base eco; do \
	  netlist=$(SYNTH_NETLIST); [ $$revision = eco ] && netlist=$@; \
	  sed -n 's/^ *sg13g2_s\?df[a-z0-9_]* \+\\\?\([^ ]*\) .*/\1/p' $$netlist | sort > $(ECO_SYNTH_DIR)/$$revision.registers; \
	done
	comm -3 $(ECO_SYNTH_DIR)/base.registers $(ECO_SYNTH_DIR)/eco.registers > $(ECO_SYNTH_DIR)/registers.diff
	@echo "registers only in the base netlist: $$(awk -F'\t' '$$1 != ""' $(ECO_SYNTH_DIR)/registers.diff | wc -l)"
	@echo "registers only in the ECO netlist: $$(awk -F'\t' '$$1 == ""' $(ECO_SYNTH_DIR)/registers.diff | wc -l)"
	@cat $(ECO_SYNTH_DIR)/registers.diff

# The ECO netlist against the patched RTL, with the job of the base's proof and the resynthesized
# netlist's stages as hints. Only a proof passes. The netlists are up to date by then, and -o
# keeps the inner make from walking their chains again.
eco-equivalence: $(ECO_DEF) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -o $(ECO_NETLIST) eqcheck EQ_NETLIST=$(ECO_NETLIST) EQ_DIR=$(ECO_WORK)/equivalence \
	  EQ_RTL="$(ECO_RTL_FILES)" EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_THREADS=$(ECO_THREADS)

# The same proof of the routed base netlist against the patched RTL must end NOT-EQUIVALENT
# (exit 1). Any other end, a proof or no answer, fails this target. The inner make's failure is
# let pass, and the verdict line, which carries eqcheck's exit code, decides.
eco-equivalence-base: $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	-$(MAKE) --no-print-directory -o $(FINAL_NETLIST) eqcheck EQ_NETLIST=$(FINAL_NETLIST) EQ_DIR=$(ECO_WORK)/equivalence_base \
	  EQ_RTL="$(ECO_RTL_FILES)" EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_THREADS=$(ECO_THREADS)
	grep 'Verdict' $(ECO_WORK)/equivalence_base/run.log; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_WORK)/equivalence_base/run.log
