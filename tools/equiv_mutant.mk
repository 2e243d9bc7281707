# EQUIVALENCE OF A MUTATED RTL AND THE RTL
# A mutant is a copy of the RTL with one edit, made here and never in rtl/. The checker takes only
# a netlist as its candidate, so the copy is synthesized by tools/synth.tcl, run in the mutant's
# folder so that its rtl/ is the edited one. Two proofs are made, and both must exit 0:
# - mutant: the mutated netlist against the original RTL, every output port compared;
# - self: the same netlist against a reference of the mutated copy, which ties the first proof to
#   the mutated RTL rather than to the synthesis run.
# No reset is named, so both designs may start in any state. The mutant proofs of both edits ended
# with no answer ("no relation between the registers was found"), and so did mutant 13 with both
# resets held for eight ticks, whose search used up its share of a 900 s budget.

EQUIV_MUTANT_DIR ?= build/equiv_mutant
EQUIV_MUTANT_BUDGET ?= 1800

# Mutant 13 of sign-off, rd_grant_valid[3] stuck at 1 in the bank match of the return select
MUTANT_FILE = sfr_return_select.sv
MUTANT_MATCH = rd_grant_valid[r] && rd_grant_bank[r] ==
MUTANT13_EDIT = (r == 3 || rd_grant_valid[r]) && rd_grant_bank[r] ==

# Bad mutant, the same bit stuck at 0
# Port 3 then never selects a bank, so every word that it reads returns as zero and leaves on
# drain3_data.
MUTANT_BAD_EDIT = (r != 3 && rd_grant_valid[r]) && rd_grant_bank[r] ==

# Copies rtl/ into $(1)/rtl with $(MUTANT_MATCH) in $(MUTANT_FILE) replaced by $(2), and
# synthesizes it into $(1)/synth. The edit must match exactly once.
define mutant_netlist
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/synth
	cp rtl/*.sv $(1)/rtl/
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); count = text.count(old); \
	    count == 1 or sys.exit(f"{path}: {count} matches of {old!r}, expected one"); \
	    open(path, "w").write(text.replace(old, new))' \
	    $(1)/rtl/$(MUTANT_FILE) '$(MUTANT_MATCH)' '$(2)'
	diff rtl/$(MUTANT_FILE) $(1)/rtl/$(MUTANT_FILE) > $(1)/edit.diff; test $$? -eq 1
	cat $(1)/edit.diff
	cd $(1) && RESULTS=$$(realpath synth) THREADS=$(THREADS) LANES=$(LANES) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	    gatesyn $(CURDIR)/tools/synth.tcl > synth/synth.log 2>&1 || { tail -n 20 synth/synth.log; exit 1; }
endef

# Writes the reference of the sources $(2) into folder $(1)
define mutant_ref
	mkdir -p $(1)
	gatesyn ref --top periconia_sfr -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
	    --findings $(1)/ref.findings -o $(1)/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
endef

# Proves the netlist of mutant folder $(1) against the reference in folder $(2), in $(1)/$(3)
define mutant_job
	rm -rf $(1)/$(3)
	mkdir -p $(1)/$(3)/in
	cp $(2)/ref.v $(2)/ref.v.boxes $(1)/$(3)/in/
	cp $(1)/synth/1_synth.v $(1)/$(3)/in/net.v
	cp -r $(1)/synth/synth_hints $(1)/$(3)/in/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'periconia_sfr'" \
	    "verilog_design2_top: 'periconia_sfr'" \
	    "liberty_files: $(EQUIV_LIB_LIST)" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_MUTANT_BUDGET)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" > $(1)/$(3)/job.yaml
	sed -n 's/^# the job needs //p' $(1)/$(3)/in/hints/hints.lec >> $(1)/$(3)/job.yaml
	$(call equiv_run,$(1)/$(3))
endef

.PHONY: equiv-mutant-ref equiv-mutant13 equiv-mutant-bad

equiv-mutant-ref:
	rm -rf $(EQUIV_MUTANT_DIR)/ref
	$(call mutant_ref,$(EQUIV_MUTANT_DIR)/ref,$(RTL))

equiv-mutant13: equiv-mutant-ref
	$(call mutant_netlist,$(EQUIV_MUTANT_DIR)/13,$(MUTANT13_EDIT))
	$(call mutant_ref,$(EQUIV_MUTANT_DIR)/13/self_ref,$(addprefix $(EQUIV_MUTANT_DIR)/13/,$(RTL)))
	$(call mutant_job,$(EQUIV_MUTANT_DIR)/13,$(EQUIV_MUTANT_DIR)/ref,mutant)
	$(call mutant_job,$(EQUIV_MUTANT_DIR)/13,$(EQUIV_MUTANT_DIR)/13/self_ref,self)
	grep -q '^exit 0$$' $(EQUIV_MUTANT_DIR)/13/self/run.log
	grep -q '^exit 0$$' $(EQUIV_MUTANT_DIR)/13/mutant/run.log
	@echo "equiv-mutant13: mutant 13 is equivalent to the RTL at every output port"

# BAD MUTANT
# The mutant proof has to end in a proven difference (exit 1) that names a drain3 port. No answer
# or a budget run out fails the target.
equiv-mutant-bad: equiv-mutant-ref
	$(call mutant_netlist,$(EQUIV_MUTANT_DIR)/bad,$(MUTANT_BAD_EDIT))
	$(call mutant_job,$(EQUIV_MUTANT_DIR)/bad,$(EQUIV_MUTANT_DIR)/ref,mutant)
	grep -q '^exit 1$$' $(EQUIV_MUTANT_DIR)/bad/mutant/run.log
	grep -E 'drain3_' $(EQUIV_MUTANT_DIR)/bad/mutant/run.log | head -n 5 | grep -q . && \
	echo "equiv-mutant-bad: the checker rejected rd_grant_valid[3] stuck at 0 at a drain3 port"
