# The chip contexts' part of make signoff, after the four revisions are built and signed off in
# the same checkout with their hand-off views: the four context layouts, the base's and the
# derivative's context sign-offs side by side, the ECO contexts' power and drop runs, the base's
# and the derivative's fast-corner supply currents side by side, and the project's checks on
# them. The two sign-offs share the machine, CONTEXT_SIGNOFF_JOBS each. As
# in make signoff, every step runs, and the target fails if any did.
CONTEXT_SIGNOFF_JOBS := 6
CONTEXT_PASSED := build/signoff/context_passed
CONTEXT_CHECKS := check-stripe-joins-base check-stripe-joins-eco check-stripe-joins-n2 \
  check-stripe-joins-n2-eco check-stripe-joins-case check-clock-arrivals \
  check-clock-arrivals-case \
  check-drop-sum check-drop-sum-case flat-base flat-eco flat-n2 flat-n2-eco flat-case-faster \
  flat-case-removed check-current-density-context-base check-current-density-context-n2
CONTEXT_RUNS := track_fitter_context track_fitter_context_n2
CONTEXT_POWER_RUNS := track_fitter_context_eco track_fitter_context_n2_eco
# the fast-corner supply currents that check-current-density-context-* reads
CONTEXT_CURRENT_RUNS := current-density-currents-context-base current-density-currents-context-n2

.PHONY: context-signoff context-signoff-runs $(addprefix context-run-,$(CONTEXT_RUNS)) \
  $(addprefix context-power-,$(CONTEXT_POWER_RUNS)) \
  $(addprefix context-step-,$(CONTEXT_CURRENT_RUNS) $(CONTEXT_CHECKS))

context-signoff:
	@rm -rf $(CONTEXT_PASSED)
	@mkdir -p $(CONTEXT_PASSED)
	$(MAKE) --no-print-directory context-designs context-base context-eco context-n2 context-n2-eco
	@touch $(CONTEXT_PASSED)/layouts
	-@$(MAKE) --no-print-directory -j 2 $(addprefix context-run-,$(CONTEXT_RUNS))
	-@$(MAKE) --no-print-directory $(addprefix context-power-,$(CONTEXT_POWER_RUNS))
	-@$(MAKE) --no-print-directory -j 2 -k CD_JOBS=$(CONTEXT_SIGNOFF_JOBS) $(addprefix context-step-,$(CONTEXT_CURRENT_RUNS))
	-@$(MAKE) --no-print-directory -k $(addprefix context-step-,$(CONTEXT_CHECKS))
	@failed=""; \
	for mark in layouts $(CONTEXT_RUNS) $(CONTEXT_POWER_RUNS) $(CONTEXT_CURRENT_RUNS) $(CONTEXT_CHECKS); do \
	  [ -e $(CONTEXT_PASSED)/$$mark ] || failed="$$failed $$mark"; \
	done; \
	if [ -n "$$failed" ]; then echo "context-signoff: failed:$$failed"; exit 1; fi; \
	echo "context-signoff: every step passed"; \
	mkdir -p $(SIGNOFF_PASSED); touch $(SIGNOFF_PASSED)/context-signoff

$(addprefix context-run-,$(CONTEXT_RUNS)): context-run-%:
	@signoff run signoff/$*.toml $(SIGNOFF_ARGS) -j $(CONTEXT_SIGNOFF_JOBS) > build/signoff/$*.log 2>&1; \
	status=$$?; verdict=$$(grep '^SIGNOFF ' build/signoff/$*.log | tail -1); \
	echo "$*: $${verdict:-no verdict line in build/signoff/$*.log} (exit $$status)"; \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then touch $(CONTEXT_PASSED)/$*; fi

# The ECO contexts have their parents' layout; the command runs only their power and drop.
$(addprefix context-power-,$(CONTEXT_POWER_RUNS)): context-power-%:
	@signoff run signoff/$*.toml --only power,ir -j $(CONTEXT_SIGNOFF_JOBS) --out build/signoff/$* \
	  > build/signoff/$*.log 2>&1; \
	status=$$?; verdict=$$(grep '^SIGNOFF ' build/signoff/$*.log | tail -1); \
	echo "$*: $${verdict:-no verdict line in build/signoff/$*.log} (exit $$status)"; \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then touch $(CONTEXT_PASSED)/$*; fi

$(addprefix context-step-,$(CONTEXT_CURRENT_RUNS) $(CONTEXT_CHECKS)): context-step-%:
	$(MAKE) --no-print-directory $*
	@mkdir -p $(CONTEXT_PASSED); touch $(CONTEXT_PASSED)/$*
