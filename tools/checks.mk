# Scan shift and four-state runs in Poppy, and the equivalence of the placed netlist by eqcheck
# Included from the project's Makefile after the layout's variables; run from the project's root.

SIM_THREADS := 4
SIM := poppy sim -f tb/cell_models.f --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR ?= build/scan
XPROP_DIR ?= build/xprop
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-scan check-xprop equivalence

# Each chain shifts for its own length, counted from the chain list. Only a run that reaches
# its summary line passes.
check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/tb_scan_shift.sv tb/cell_models.f
	mkdir -p $(SCAN_DIR)
	$(SIM) $(SCAN_NETLIST) tb/tb_scan_shift.sv --top tb_scan_shift -nospecify \
	  $$(awk '!/^#/ {count[$$1]++} END {for (k in count) printf "+length%d=%d ", k, count[k]}' $(SCAN_CHAINS)) \
	  > $(SCAN_DIR)/shift.log 2>&1; status=$$?; grep '^scan:\|ERROR' $(SCAN_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^scan: all 10 chains shift' $(SCAN_DIR)/shift.log

# the RTL, then the synthesized netlist with the kit's cell models
check-xprop: $(XPROP_RTL) $(XPROP_NETLIST) tb/tb_xprop.sv tb/cell_models.f
	mkdir -p $(XPROP_DIR)
	$(SIM) $(XPROP_RTL) tb/tb_xprop.sv --top tb_xprop > $(XPROP_DIR)/rtl.log 2>&1; status=$$?; \
	  grep '^xprop:\|ERROR' $(XPROP_DIR)/rtl.log; \
	  [ $$status -eq 0 ] && grep -q 'without an unknown output' $(XPROP_DIR)/rtl.log
	$(SIM) $(XPROP_NETLIST) tb/tb_xprop.sv --top tb_xprop -nospecify > $(XPROP_DIR)/netlist.log 2>&1; \
	  status=$$?; grep '^xprop:\|ERROR' $(XPROP_DIR)/netlist.log; \
	  [ $$status -eq 0 ] && grep -q 'without an unknown output' $(XPROP_DIR)/netlist.log

# The placed netlist, chains stitched, against the RTL. The job holds scan_en and test_mode
# at 0 and takes scan_out off both designs.
EQUIVALENCE_DIR ?= build/equivalence

equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=$(EQUIVALENCE_DIR) \
	  EQ_THREADS=$(SIM_THREADS)

# A dry run of every make target runs nothing, shown on a clean clone of DRY_RUN_REV; the four
# tools join the programs that may not start.
DRY_RUN_REV ?= HEAD

.PHONY: check-dry-run

check-dry-run:
	DRY_RUN_FORBIDDEN="gatesyn laypnr poppy eqcheck" $(PYTHON) scripts/check_dry_run.py --rev $(DRY_RUN_REV)
