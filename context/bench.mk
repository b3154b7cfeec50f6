# Chip context: design descriptions of the four revisions, and the block's benches run on the
# context top. Included at the end of the project's Makefile.

CONTEXT_DESIGN_ROOT := build/context
CONTEXT_DESIGN_INPUTS := scripts/context_design.py context/track_fitter_context.sv
CONTEXT_DESIGN := $(PYTHON) scripts/context_design.py write

# The base's description is committed, and must be what the script writes from design.json.
# Each other revision's is written from its block description, after that revision's sources.
CONTEXT_DESIGN_ECO := $(CONTEXT_DESIGN_ROOT)/eco/design.json
CONTEXT_DESIGN_N2 := $(CONTEXT_DESIGN_ROOT)/n2/design.json
CONTEXT_DESIGN_N2_ECO := $(CONTEXT_DESIGN_ROOT)/n2_eco/design.json

.PHONY: context-design context-design-eco context-design-n2 context-design-n2-eco context-designs

context-design:
	$(CONTEXT_DESIGN) --design design.json --out context/design.json --check

$(CONTEXT_DESIGN_ECO): eco/design.json $(CONTEXT_DESIGN_INPUTS)
	$(CONTEXT_DESIGN) --design eco/design.json --out $@

$(CONTEXT_DESIGN_N2): $(N2_RTL_READY) $(CONTEXT_DESIGN_INPUTS)
	$(CONTEXT_DESIGN) --design $(N2_SRC)/design.json --out $@

$(CONTEXT_DESIGN_N2_ECO): $(N2_ECO_READY) $(CONTEXT_DESIGN_INPUTS)
	$(CONTEXT_DESIGN) --design $(N2_ECO_SRC)/design.json --out $@

context-design-eco: eco-sources $(CONTEXT_DESIGN_ECO)
context-design-n2: $(CONTEXT_DESIGN_N2)
context-design-n2-eco: $(CONTEXT_DESIGN_N2_ECO)
context-designs: context-design context-design-eco context-design-n2 context-design-n2-eco

# The bench's runs with the simulator, one folder each in build/context_bench: on each revision's
# context, and on the block's own description for comparison.
CONTEXT_BENCH_WORK := build/context_bench
CONTEXT_BENCHES := context-bench context-bench-eco context-bench-n2 context-bench-n2-eco context-bench-block
context_bench_design_context-bench := context/design.json
context_bench_design_context-bench-eco := $(CONTEXT_DESIGN_ECO)
context_bench_design_context-bench-n2 := $(CONTEXT_DESIGN_N2)
context_bench_design_context-bench-n2-eco := $(CONTEXT_DESIGN_N2_ECO)
context_bench_design_context-bench-block := design.json

.PHONY: $(CONTEXT_BENCHES) context-bench-case context-benches

context-bench: context-design
context-bench-eco: context-design-eco
context-bench-n2: context-design-n2
context-bench-n2-eco: context-design-n2-eco

context-benches: $(CONTEXT_BENCHES)

# The case: a copy of the context top with the output buffers of result_data bits 0 and 1
# crossed, which the workload run must fail.
CONTEXT_BENCH_CASE := $(CONTEXT_BENCH_WORK)/context-bench-case

# the scan shift and four-state runs through the context's port buffers, on the base's netlists
# and, by the derivative's make, on the derivative's
CONTEXT_SCAN_DIR ?= $(CONTEXT_BENCH_WORK)/scan
CONTEXT_XPROP_DIR ?= $(CONTEXT_BENCH_WORK)/xprop

.PHONY: context-check-scan context-check-xprop context-check-scan-n2 context-check-xprop-n2

context-check-scan-n2 context-check-xprop-n2: context-%-n2: $(N2_SYNTH_NETLIST) $(N2_RTL_READY)
	$(MAKE) $(N2_CHECK_MAKE_ARGS) CONTEXT_SCAN_DIR=$(CONTEXT_BENCH_WORK)/scan_n2 \
	  CONTEXT_XPROP_DIR=$(CONTEXT_BENCH_WORK)/xprop_n2 context-$*

include tools/context_bench.mk
