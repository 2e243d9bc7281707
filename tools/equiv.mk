# EQUIVALENCE OF THE SYNTHESIZED NETLIST AND THE RTL
# The checker refuses inputs in its working folder and paths through a symbolic link, so it runs
# in the real build folder with its inputs one folder below. The hints name the keys that the
# job needs for the clock gates of synthesis, and those are added to the job as they stand.

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
        $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(foreach group,SIMPLE AO OA,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
    $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib
EQUIV_DIR = $(B)/equiv
comma = ,

.PHONY: equiv

equiv: $(B)/1_synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top periconia_sfr -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(B)/1_synth.v $(EQUIV_DIR)/in/net.v
	cp -r $(B)/synth_hints $(EQUIV_DIR)/in/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'periconia_sfr'" \
	    "verilog_design2_top: 'periconia_sfr'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" > $(EQUIV_DIR)/job.yaml
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/in/hints/hints.lec >> $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
	tail -n 1 $(EQUIV_DIR)/run.log

# EQUIVALENCE OF THE LAYOUT NETLIST AND THE RTL
# Proved in three steps, whose verdicts chain:
# - rtl: the placed netlist (5_3_place) against the RTL, registers free (mode replace), guided by
#   the hints of the synthesis run that the layout started from. The checker believes nothing in
#   them, so hints of another run can cost time but never pass a wrong netlist.
# - layout: the final netlist with every clock gate copy moved onto its original's enable net,
#   against the placed one, register by register (mode strict). The clock tree copies each clock
#   gate once for each local group of its registers, so paired registers may take copies of a
#   gate (cloned_gates: allow, which the verdict line names).
# - gates: the final netlist as it is against that edited copy, register by register, so that
#   each copy is paired by its own name and its own enable is proved to act as the original's.
# Timing repair after the tree can rebuild the enable logic of an original gate alone, and the
# checker then finds no partner for the copies left on the old logic.
# Taken in one step, from the RTL to the final netlist with its 1,346 gate copies, the checker
# found no relation between the registers and gave no answer (Tools, section Equivalence).
# The layout adds scan flops, chains and test pins on the clock gates, and the chains are ordered
# again after the tree, so every job holds scan_en and test_mode at 0, and scan_out leaves the
# reference and a copy of each netlist.
NETLIST ?= $(B)/8_final.v
PLACED_NETLIST ?= $(B)/5_3_place.v
EQUIV_FINAL_HINTS ?= $(B)/synth_hints
EQUIV_FINAL_DIR ?= build/equiv_final
EQUIV_FINAL_BUDGET ?= 3600
EQUIV_BAD_BUDGET ?= 600
EQUIV_BAD_EDIT ?= --change-cell BUFx2=INVx2 --flops 0
NETLIST_EDIT = python3 scripts/netlist_edit.py --top periconia_sfr --drop-output scan_out
EQUIV_LIB_LIST = [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

$(B)/5_3_place.v: $(B)/5_3_place.odb scripts/write_netlist.tcl
	$(STAGE_ENV) CHECKPOINT=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(B)/logs/5_3_place_netlist.log 2>&1 \
	    || { tail -n 20 $(B)/logs/5_3_place_netlist.log; exit 1; }

# Runs the job in folder $(1) and keeps its verdict, wall time and exit code in run.log.
define equiv_run
	cd $$(realpath $(1)) && { /usr/bin/time -f 'wall %e s, peak %M kB' $(EQUIV) job.yaml > run.log 2>&1; echo "exit $$?" >> run.log; }
	grep -E 'Verdict|^(wall|exit) ' $(1)/run.log || tail -n 20 $(1)/run.log
endef

# Step rtl in folder $(1) with budget $(2), the placed netlist copy already in $(1)/in
define equiv_rtl_job
	cp $(EQUIV_FINAL_DIR)/ref/ref.v $(EQUIV_FINAL_DIR)/ref/ref.v.boxes $(1)/in/
	cp -r $(EQUIV_FINAL_HINTS) $(1)/in/hints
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
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(2)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" > $(1)/job.yaml
	sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec >> $(1)/job.yaml
	$(call equiv_run,$(1))
endef

# Step layout in folder $(1) with budget $(2), both netlist copies already in $(1)/in
define equiv_layout_job
	cp $(EQUIV_FINAL_DIR)/ref/ref.v.boxes $(1)/in/
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/placed.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'periconia_sfr'" \
	    "verilog_design2_top: 'periconia_sfr'" \
	    "liberty_files: $(EQUIV_LIB_LIST)" \
	    "mode: strict" \
	    "registers: paired" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "clock_gates: as_enables" \
	    "cloned_gates: allow" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(2)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" > $(1)/job.yaml
	$(call equiv_run,$(1))
endef

.PHONY: equiv-final-ref equiv-final equiv-final-bad

equiv-final-ref:
	rm -rf $(EQUIV_FINAL_DIR)/ref
	mkdir -p $(EQUIV_FINAL_DIR)/ref
	gatesyn ref --top periconia_sfr -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --threads $(THREADS) --findings $(EQUIV_FINAL_DIR)/ref/ref.findings -o $(EQUIV_FINAL_DIR)/ref/ref.v $(RTL) \
	    > $(EQUIV_FINAL_DIR)/ref/ref.log 2>&1 || { tail -n 20 $(EQUIV_FINAL_DIR)/ref/ref.log; exit 1; }

equiv-final: $(NETLIST) $(PLACED_NETLIST) equiv-final-ref
	rm -rf $(EQUIV_FINAL_DIR)/rtl $(EQUIV_FINAL_DIR)/layout $(EQUIV_FINAL_DIR)/gates
	mkdir -p $(EQUIV_FINAL_DIR)/rtl/in $(EQUIV_FINAL_DIR)/layout/in $(EQUIV_FINAL_DIR)/gates/in
	$(NETLIST_EDIT) $(PLACED_NETLIST) $(EQUIV_FINAL_DIR)/rtl/in/net.v
	cp $(EQUIV_FINAL_DIR)/rtl/in/net.v $(EQUIV_FINAL_DIR)/layout/in/placed.v
	$(NETLIST_EDIT) --tie-gate-copies $(NETLIST) $(EQUIV_FINAL_DIR)/layout/in/net.v
	cp $(EQUIV_FINAL_DIR)/layout/in/net.v $(EQUIV_FINAL_DIR)/gates/in/placed.v
	$(NETLIST_EDIT) $(NETLIST) $(EQUIV_FINAL_DIR)/gates/in/net.v
	$(call equiv_rtl_job,$(EQUIV_FINAL_DIR)/rtl,$(EQUIV_FINAL_BUDGET))
	$(call equiv_layout_job,$(EQUIV_FINAL_DIR)/layout,$(EQUIV_FINAL_BUDGET))
	$(call equiv_layout_job,$(EQUIV_FINAL_DIR)/gates,$(EQUIV_FINAL_BUDGET))
	grep -q '^exit 0$$' $(EQUIV_FINAL_DIR)/rtl/run.log
	grep -q '^exit 0$$' $(EQUIV_FINAL_DIR)/layout/run.log
	grep -q '^exit 0$$' $(EQUIV_FINAL_DIR)/gates/run.log

# BAD NETLIST
# One buffer in front of an output port of the final netlist becomes an inverter, and the gate
# copies are moved as in the layout step. The layout step has to fail on it, and name the edited
# port: either a proven difference (exit 1), or no answer (exit 2) whose points that differ hold
# the port. Any other end, a budget run out included, fails.
equiv-final-bad: $(NETLIST) $(PLACED_NETLIST) equiv-final-ref
	rm -rf $(EQUIV_FINAL_DIR)/bad
	mkdir -p $(EQUIV_FINAL_DIR)/bad/in
	$(NETLIST_EDIT) $(PLACED_NETLIST) $(EQUIV_FINAL_DIR)/bad/in/placed.v
	$(NETLIST_EDIT) $(EQUIV_BAD_EDIT) --tie-gate-copies $(NETLIST) $(EQUIV_FINAL_DIR)/bad/in/net.v | tee $(EQUIV_FINAL_DIR)/bad/edit.txt
	$(call equiv_layout_job,$(EQUIV_FINAL_DIR)/bad,$(EQUIV_BAD_BUDGET))
	port=$$(sed -n 's/.* before port \([^ ]*\)$$/\1/p' $(EQUIV_FINAL_DIR)/bad/edit.txt); test -n "$$port" && \
	{ grep -q '^exit 1$$' $(EQUIV_FINAL_DIR)/bad/run.log || { grep -q '^exit 2$$' $(EQUIV_FINAL_DIR)/bad/run.log && \
	  grep 'diagnosis: points that differ' $(EQUIV_FINAL_DIR)/bad/run.log | grep -qF " $$port"; }; } && \
	echo "equiv-final-bad: the layout step rejected the netlist with an inverter before $$port"
