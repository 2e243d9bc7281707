# CONTINUOUS INTEGRATION
# Each step runs in its own make, with its log in $(CI_DIR), as soon as the steps that it needs
# have passed, and up to CI_JOBS steps run side by side. Every step runs even when an unrelated
# one failed, and the last line counts them. A failing step whose name stands as a key in
# signoff/pending is reported as open and fails nothing. The function checks, the four-state
# run and the power-up runs need no layout, so they run beside synthesis and placement.
# Make does not take free jobs in the order of CI_STEPS, so with fewer jobs than ready steps the
# longest chain (synthesis, placement, layout, routed slack) waited behind light steps. Six jobs
# leave it none to wait for, and the other steps run at a lower priority so that they do not slow
# it down. The GDS merge is a step of its own beside the routed slack, which reads the DEF.
CI_DIR = $(B)/ci
CI_JOBS ?= 6
CI_CHAIN = synth place layout routed
ci_priority = $(if $(filter $(1),$(CI_CHAIN)),,nice -n 10)

# A step name without a rule below must fail rather than pass as an empty phony target, so the
# list is written out.
.PHONY: ci-function ci-xcheck ci-synth ci-equiv ci-place ci-early ci-check ci-layout ci-clock_report
.PHONY: ci-scan ci-xnetlist ci-equiv_final ci-handoff ci-throughput ci-own_runs ci-powerup ci-routed
.PHONY: ci-gds

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
ci-xcheck: xcheck
ci-powerup: powerup
ci-throughput:
	python3 tests/throughput.py $(B)/throughput
# The runs outside sign-off's twelve, in one testbench build.
OWN_RUNS = end_queue_fill stray_eof_ports one_port_buffer one_port_borrowed invalid_ids reset_pulse \
    timeout_cascade aligned_runs bank_pairs end_queue_entries pool_handover_race \
    pool_four_ports_fill pool_one_port_after_fill pool_random_fill pool_random_draws pool_two_streams
ci-own_runs:
	tests/run_bench.sh --build $(B)/own_runs $(OWN_RUNS)
ci-synth: synth
ci-equiv: equiv
ci-place: place
ci-early: early
ci-check: check
ci-layout: $(B)/8_final.def
ci-gds: final
# The router's markers of the detailed route and of the final wiring, and sign-off's slack in both
# modes at every corner.
ci-routed: route-markers route-markers-bad
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_ROUTED_CHECKS) --out build/signoff/ci_routed
ci-clock_report:
	$(MAKE) --no-print-directory clocks CLOCK_CHECKPOINT=8_final
ci-scan: scan-shift scan-shift-bad
ci-xnetlist: xcheck-netlist
ci-equiv_final: equiv-final equiv-final-bad
ci-handoff: handoff handoff-bad

# STEPS AND WHAT EACH NEEDS
CI_NEEDS_function =
CI_NEEDS_xcheck =
CI_NEEDS_powerup =
CI_NEEDS_throughput =
CI_NEEDS_own_runs =
CI_NEEDS_synth =
CI_NEEDS_equiv = synth
CI_NEEDS_place = synth
CI_NEEDS_early = place
CI_NEEDS_check = place
CI_NEEDS_layout = place
CI_NEEDS_routed = layout
CI_NEEDS_gds = layout
CI_NEEDS_clock_report = layout
CI_NEEDS_scan = layout
CI_NEEDS_xnetlist = layout
CI_NEEDS_equiv_final = layout
CI_NEEDS_handoff = gds
CI_STEPS = synth place layout routed function xcheck powerup throughput own_runs equiv early check \
    gds clock_report scan xnetlist equiv_final handoff

# A step whose needs did not pass is not run, and counts as failed. A need left out of CI_STEPS
# is taken as met, so that make ci CI_STEPS=... reruns some steps on the build as it stands. Each
# result file holds the verdict and the step's wall time in seconds.
define ci_rule
$(CI_DIR)/$(1).result: $(foreach need,$(filter $(CI_STEPS),$(CI_NEEDS_$(1))),$(CI_DIR)/$(need).result)
	@mkdir -p $(CI_DIR); start=$$$$(date +%s); missing=""; \
	for need in $(filter $(CI_STEPS),$(CI_NEEDS_$(1))); do grep -qE '^(pass|open) ' $(CI_DIR)/$$$$need.result || missing="$$$$missing $$$$need"; done; \
	if [ -n "$$$$missing" ]; then echo "fail 0 not run, needs$$$$missing" > $$@; \
	else \
	    echo "=== $(1) started"; \
	    if $(call ci_priority,$(1)) $(MAKE) --no-print-directory -j1 ci-$(1) > $(CI_DIR)/$(1).log 2>&1; then verdict=pass; \
	    elif grep -q "^$(1)[[:space:]]" signoff/pending; then verdict=open; \
	    else verdict=fail; fi; \
	    echo "$$$$verdict $$$$(( $$$$(date +%s) - start ))" > $$@; \
	    echo "=== $(1) $$$$verdict after $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef
$(foreach step,$(CI_STEPS),$(eval $(call ci_rule,$(step))))

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).result)
	@passed=0; failed=0; listed=""; \
	for step in $(CI_STEPS); do \
	    read verdict seconds rest < $(CI_DIR)/$$step.result; \
	    printf '%-14s %-5s %6s s %s\n' $$step $$verdict $$seconds "$$rest"; \
	    case $$verdict in \
	        pass) passed=$$((passed + 1)) ;; \
	        open) listed="$$listed $$step" ;; \
	        *) failed=$$((failed + 1)); tail -n 20 $(CI_DIR)/$$step.log 2>/dev/null | sed "s/^/$$step: /" ;; \
	    esac; \
	done; \
	echo "wall time $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"; \
	if [ -n "$$listed" ]; then echo "open in signoff/pending:$$listed"; fi; \
	echo "$$passed passed, $$failed failed" | tee $(B)/ci_summary.txt; \
	test $$failed -eq 0
