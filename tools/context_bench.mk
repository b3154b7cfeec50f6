# The block's benches on the chip context in Poppy. Included from context/bench.mk, after
# tools/checks.mk, whose SIM, SCAN_* and XPROP_* variables it reads.

CONTEXT_BENCH_THREADS := 4
CONTEXT_BENCH_SIM := poppy sim -f tb/cell_models.f --threads $(CONTEXT_BENCH_THREADS) \
  --build-threads $(CONTEXT_BENCH_THREADS)

# one run: ARGUMENTS PLUSARGS LOG. It passes on exit 0 with BENCH PASS as its last line and no
# BENCH FAIL, as in sign-off.
define context_bench_run
$(CONTEXT_BENCH_SIM) -f $(1) $(2) > $(3) 2>&1 && tail -n 1 $(3) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(3)
endef

$(CONTEXT_BENCHES):
	rm -rf $(CONTEXT_BENCH_WORK)/$@
	mkdir -p $(CONTEXT_BENCH_WORK)/$@
	$(PYTHON) scripts/context_design.py files --design $(context_bench_design_$@) > $(CONTEXT_BENCH_WORK)/$@/files.f
	$(PYTHON) scripts/context_design.py runs --design $(context_bench_design_$@) > $(CONTEXT_BENCH_WORK)/$@/runs.txt
	@work=$(CONTEXT_BENCH_WORK)/$@; run=0; failed=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); start=$$(date +%s.%N); \
	  if $(call context_bench_run,$$work/files.f,$$plusargs,$$work/run$$run.log); \
	  then outcome=pass; else outcome=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%s %s: %s, %.1f s\n' $@ "$$plusargs" $$outcome $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {print end - start}'); \
	done < $$work/runs.txt; \
	echo "$@: $$((run - failed)) of $$run runs passed"; \
	[ $$run -gt 0 ] && [ $$failed -eq 0 ]

context-bench-case: context-design
	rm -rf $(CONTEXT_BENCH_CASE)
	mkdir -p $(CONTEXT_BENCH_CASE)
	sed -e 's/^\(  sg13g2_buf_4 u_out_result_data_0 (.A(result_data_block\)\[0\]/\1[1]/' \
	  -e 's/^\(  sg13g2_buf_4 u_out_result_data_1 (.A(result_data_block\)\[1\]/\1[0]/' \
	  context/track_fitter_context.sv > $(CONTEXT_BENCH_CASE)/crossed.sv
	[ $$(diff context/track_fitter_context.sv $(CONTEXT_BENCH_CASE)/crossed.sv | grep -c '^>') -eq 2 ]
	$(PYTHON) scripts/context_design.py files --design context/design.json \
	  | sed 's#^context/track_fitter_context.sv$$#$(CONTEXT_BENCH_CASE)/crossed.sv#' > $(CONTEXT_BENCH_CASE)/files.f
	grep -qx '$(CONTEXT_BENCH_CASE)/crossed.sv' $(CONTEXT_BENCH_CASE)/files.f
	! { $(call context_bench_run,$(CONTEXT_BENCH_CASE)/files.f,+test=workload +period_ns=7.142,$(CONTEXT_BENCH_CASE)/workload.log); }
	grep -m 1 -A 2 '^ERROR' $(CONTEXT_BENCH_CASE)/workload.log
	grep -q 'BENCH FAIL' $(CONTEXT_BENCH_CASE)/workload.log

# Scan shift and four-state runs as check-scan and check-xprop run them, with the context top
# around the netlist or RTL
context-check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/tb_scan_shift.sv tb/cell_models.f context/track_fitter_context.sv
	mkdir -p $(CONTEXT_SCAN_DIR)
	$(SIM) +define+TRACK_FITTER_CONTEXT $(SCAN_NETLIST) context/track_fitter_context.sv tb/tb_scan_shift.sv \
	  --top tb_scan_shift -nospecify \
	  $$(awk '!/^#/ {count[$$1]++} END {for (k in count) printf "+length%d=%d ", k, count[k]}' $(SCAN_CHAINS)) \
	  > $(CONTEXT_SCAN_DIR)/shift.log 2>&1; status=$$?; grep '^scan:\|ERROR' $(CONTEXT_SCAN_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^scan: all 10 chains shift' $(CONTEXT_SCAN_DIR)/shift.log

context-check-xprop: $(XPROP_RTL) $(XPROP_NETLIST) tb/tb_xprop.sv tb/cell_models.f context/track_fitter_context.sv
	mkdir -p $(CONTEXT_XPROP_DIR)
	$(SIM) +define+TRACK_FITTER_CONTEXT $(XPROP_RTL) context/track_fitter_context.sv tb/tb_xprop.sv \
	  --top tb_xprop > $(CONTEXT_XPROP_DIR)/rtl.log 2>&1; status=$$?; \
	  grep '^xprop:\|ERROR' $(CONTEXT_XPROP_DIR)/rtl.log; \
	  [ $$status -eq 0 ] && grep -q 'without an unknown output' $(CONTEXT_XPROP_DIR)/rtl.log
	$(SIM) +define+TRACK_FITTER_CONTEXT $(XPROP_NETLIST) context/track_fitter_context.sv tb/tb_xprop.sv \
	  --top tb_xprop -nospecify > $(CONTEXT_XPROP_DIR)/netlist.log 2>&1; status=$$?; \
	  grep '^xprop:\|ERROR' $(CONTEXT_XPROP_DIR)/netlist.log; \
	  [ $$status -eq 0 ] && grep -q 'without an unknown output' $(CONTEXT_XPROP_DIR)/netlist.log
