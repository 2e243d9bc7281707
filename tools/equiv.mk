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
