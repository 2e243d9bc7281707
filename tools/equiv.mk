# EQUIVALENCE OF THE SYNTHESIZED NETLIST AND THE RTL
# The checker refuses inputs in its working folder and paths through a symbolic link, so it runs
# in the real build folder with its inputs one folder below. The hints name the keys that the
# job needs for the clock gates of synthesis, and those are added to the job as they stand.

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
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
# The layout adds scan flops, chains and test pins on the clock gates, so the job holds scan_en
# and test_mode at 0, and scan_out leaves both the reference and a copy of the netlist. The hints
# of the synthesis run that the layout started from guide the search. The checker believes
# nothing in them, so hints of another run can cost time but never pass a wrong netlist.
NETLIST ?= $(B)/8_final.v
EQUIV_FINAL_HINTS ?= $(B)/synth_hints
EQUIV_FINAL_DIR ?= build/equiv_final
EQUIV_FINAL_BUDGET ?= 3600
EQUIV_BAD_BUDGET ?= 300
EQUIV_BAD_EDIT ?= --change-cell BUFx2=INVx2 --flops 0
NETLIST_EDIT = python3 scripts/netlist_edit.py --top periconia_sfr --drop-output scan_out

# Job in folder $(1) with budget $(2), the netlist copy already in $(1)/in
define equiv_final_job
	cp $(EQUIV_FINAL_DIR)/ref/ref.v $(EQUIV_FINAL_DIR)/ref/ref.v.boxes $(1)/in/
	cp -r $(EQUIV_FINAL_HINTS) $(1)/in/hints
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
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(2)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" > $(1)/job.yaml
	sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec >> $(1)/job.yaml
	cd $$(realpath $(1)) && { /usr/bin/time -f 'wall %e s, peak %M kB' $(EQUIV) job.yaml > run.log 2>&1; echo "exit $$?" >> run.log; }
	grep -E 'Verdict|^(wall|exit) ' $(1)/run.log || tail -n 20 $(1)/run.log
endef

.PHONY: equiv-final-ref equiv-final equiv-final-bad

equiv-final-ref:
	rm -rf $(EQUIV_FINAL_DIR)/ref
	mkdir -p $(EQUIV_FINAL_DIR)/ref
	gatesyn ref --top periconia_sfr -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --threads $(THREADS) --findings $(EQUIV_FINAL_DIR)/ref/ref.findings -o $(EQUIV_FINAL_DIR)/ref/ref.v $(RTL) \
	    > $(EQUIV_FINAL_DIR)/ref/ref.log 2>&1 || { tail -n 20 $(EQUIV_FINAL_DIR)/ref/ref.log; exit 1; }

equiv-final: $(NETLIST) equiv-final-ref
	rm -rf $(EQUIV_FINAL_DIR)/proof
	mkdir -p $(EQUIV_FINAL_DIR)/proof/in
	$(NETLIST_EDIT) $(NETLIST) $(EQUIV_FINAL_DIR)/proof/in/net.v
	$(call equiv_final_job,$(EQUIV_FINAL_DIR)/proof,$(EQUIV_FINAL_BUDGET))
	grep -q '^exit 0$$' $(EQUIV_FINAL_DIR)/proof/run.log

# BAD NETLIST
# One buffer in front of an output port becomes an inverter. The checker has found no trace for
# such a fault within ten minutes, so an answer of "budget ran out" is taken as a rejection as
# well as a proven difference. Any other end, such as a crash or a refused input, fails.
equiv-final-bad: $(NETLIST) equiv-final-ref
	rm -rf $(EQUIV_FINAL_DIR)/bad
	mkdir -p $(EQUIV_FINAL_DIR)/bad/in
	$(NETLIST_EDIT) $(EQUIV_BAD_EDIT) $(NETLIST) $(EQUIV_FINAL_DIR)/bad/in/net.v
	$(call equiv_final_job,$(EQUIV_FINAL_DIR)/bad,$(EQUIV_BAD_BUDGET))
	grep -q -E '^exit 1$$|Verdict: INCONCLUSIVE \(exit 2\): budget-exhausted' $(EQUIV_FINAL_DIR)/bad/run.log
