# The static drop shared between the levels, and the typed clock references, checked against
# the sign-off runs of each block and its context.

DROP_SUM_WORK := build/drop_sum
drop_block_base := build/signoff/track_fitter
drop_block_eco := build/signoff/track_fitter_eco
drop_block_n2 := build/signoff/track_fitter_n2
drop_block_n2_eco := build/signoff/track_fitter_n2_eco
drop_context_base := build/signoff/track_fitter_context
drop_context_eco := build/signoff/track_fitter_context_eco
drop_context_n2 := build/signoff/track_fitter_context_n2
drop_context_n2_eco := build/signoff/track_fitter_context_n2_eco
DROP_REVISIONS := base eco n2 n2_eco

.PHONY: check-drop-sum check-drop-sum-case $(addprefix check-drop-sum-,$(DROP_REVISIONS))

check-drop-sum: $(addprefix check-drop-sum-,$(DROP_REVISIONS))

$(addprefix check-drop-sum-,$(DROP_REVISIONS)): check-drop-sum-%:
	$(PYTHON) scripts/check_drop_sum.py --block $(drop_block_$*) --context $(drop_context_$*)

# The base's runs with the context's drop at the block raised to 2.95%, and then the block's
# own drop raised to 1.2%: each must fail.
check-drop-sum-case:
	rm -rf $(DROP_SUM_WORK)
	mkdir -p $(DROP_SUM_WORK)/context/ir $(DROP_SUM_WORK)/block
	cp $(drop_context_base)/report.json $(DROP_SUM_WORK)/context/
	cp $(drop_context_base)/ir/VSS.voltage.csv $(DROP_SUM_WORK)/context/ir/
	sed 's/^\(u_fitter,VDD,[^,]*,[^,]*,[^,]*\),.*/\1,1.16460/' $(drop_context_base)/ir/VDD.voltage.csv \
	  > $(DROP_SUM_WORK)/context/ir/VDD.voltage.csv
	grep -q '^u_fitter,VDD,.*,1.16460$$' $(DROP_SUM_WORK)/context/ir/VDD.voltage.csv
	! $(PYTHON) scripts/check_drop_sum.py --block $(drop_block_base) --context $(DROP_SUM_WORK)/context \
	  > $(DROP_SUM_WORK)/context.log
	cat $(DROP_SUM_WORK)/context.log
	grep -q '^VDD .*sum over 3.0%' $(DROP_SUM_WORK)/context.log
	$(PYTHON) tests/cases/drop_sum_case.py $(drop_block_base)/report.json $(DROP_SUM_WORK)/block/report.json VSS 1.2
	! $(PYTHON) scripts/check_drop_sum.py --block $(DROP_SUM_WORK)/block --context $(drop_context_base) \
	  > $(DROP_SUM_WORK)/block.log
	cat $(DROP_SUM_WORK)/block.log
	grep -q '^VSS .*block over 1.0%' $(DROP_SUM_WORK)/block.log

# The context's constraints hold each revision's mean port-register clock arrival as typed from
# its sign-off, less the clock port's own arrival in the same run's netlist and extraction; this
# compares them with the block runs' reports and those arrivals. The port timing is redone at each
# call, since it takes seconds and reads the runs as they stand. The configurations' modes all
# take constraints/MODE.sdc.
CLOCK_PORT_ROOT := build/clock_ports
CLOCK_PORT_RUN_base ?= build/signoff/track_fitter
CLOCK_PORT_RUN_eco ?= build/signoff/track_fitter_eco
CLOCK_PORT_RUN_n2 ?= build/signoff/track_fitter_n2
CLOCK_PORT_RUN_n2_eco ?= build/signoff/track_fitter_n2_eco
CLOCK_PORT_REVISIONS := base eco n2 n2_eco
CLOCK_PORT_MODES := func shift
clock_port_tables := $(foreach revision,$(CLOCK_PORT_REVISIONS),$(foreach mode,$(CLOCK_PORT_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_PORT_ROOT)/$(revision)/$(mode)_$(corner).tsv)))
clock_arrival_args = --ports $(CLOCK_PORT_ROOT) \
  $(foreach revision,$(CLOCK_PORT_REVISIONS),--report $(revision)=$(CLOCK_PORT_RUN_$(revision))/report.json)

# one table: $(1) revision, $(2) mode, $(3) corner
define clock_port_rules
$(CLOCK_PORT_ROOT)/$(1)/$(2)_$(3).tsv: FORCE flow/clock_port_arrival.tcl constraints/$(2).sdc
	@for file in $(CLOCK_PORT_RUN_$(1))/layout/final.v $(CLOCK_PORT_RUN_$(1))/parasitics/$(3).spef; do \
	  test -s $$$$file || { echo "$$$$file missing"; exit 1; }; done
	mkdir -p $$(@D)
	ARRIVAL_LIBS="$(call corner_libs,$(3))" ARRIVAL_NETLIST=$(CLOCK_PORT_RUN_$(1))/layout/final.v \
	  ARRIVAL_SPEF=$(CLOCK_PORT_RUN_$(1))/parasitics/$(3).spef ARRIVAL_SDC=constraints/$(2).sdc \
	  ARRIVAL_OUT=$$@ $$(LAYOUT_EXE) -threads 1 -exit flow/clock_port_arrival.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1; }
	test -s $$@
endef

$(foreach revision,$(CLOCK_PORT_REVISIONS),$(foreach mode,$(CLOCK_PORT_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_port_rules,$(revision),$(mode),$(corner))))))

.PHONY: check-clock-arrivals clock-port-arrivals clock-arrivals-typed

clock-port-arrivals: $(clock_port_tables)

check-clock-arrivals: clock-port-arrivals
	$(PYTHON) scripts/clock_arrivals.py --check $(clock_arrival_args)

# writes context/clock_arrivals.tcl from the runs as they stand
clock-arrivals-typed: clock-port-arrivals
	$(PYTHON) scripts/clock_arrivals.py $(clock_arrival_args)


# a copy of the typed references with the base's slow clk figure changed must fail
.PHONY: check-clock-arrivals-case

check-clock-arrivals-case: clock-port-arrivals
	mkdir -p build/clock_arrivals_case
	sed 's/^\(dict set clock_arrival base func slow_1p08V_125C clk\) [0-9.]*$$/\1 1.9999/' \
	  context/clock_arrivals.tcl > build/clock_arrivals_case/clock_arrivals.tcl
	! cmp -s context/clock_arrivals.tcl build/clock_arrivals_case/clock_arrivals.tcl
	! $(PYTHON) scripts/clock_arrivals.py --check $(clock_arrival_args) \
	  --out build/clock_arrivals_case/clock_arrivals.tcl \
	  > build/clock_arrivals_case/check.log
	cat build/clock_arrivals_case/check.log
	grep -q '^differs: base func slow_1p08V_125C clk' build/clock_arrivals_case/check.log
