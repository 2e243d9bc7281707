B ?= build/flow
THREADS ?= 4
LANES ?= 4
# Sign-off runs one timing session for each mode and corner, so CI may give it more cores
# than the flow without changing any result.
SIGNOFF_JOBS ?= $(THREADS)

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

RTL = rtl/sfr_pkg.sv $(filter-out rtl/sfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
LAYOUT_COMMON = flow/common.tcl flow/settings.tcl
SIGNOFF_CONFIG = signoff/periconia_sfr.toml

SIGNATURE = python3 scripts/signature.py
STAGE_ENV = RESULTS=$(B) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC)

# Run a stage into its log, and show the end of the log when it fails.
logged = mkdir -p $(B)/logs && $(1) > $(B)/logs/$(2).log 2>&1 || { tail -n 40 $(B)/logs/$(2).log; exit 1; }

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place clocks picture model bench check early signoff ci clean FORCE
.PHONY: ci-function ci-xcheck ci-place ci-early ci-check ci-equiv

all: place

synth: $(B)/1_synth.v $(B)/reports/synth_counts.txt
floorplan: $(B)/2_floorplan.odb
place: $(B)/5_3_place.def $(B)/reports/place.png

# SYNTHESIS
$(B)/1_synth.sig: $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC) FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^) --value LANES=$(LANES)

$(B)/1_synth.v: $(B)/1_synth.sig
	$(call logged,$(STAGE_ENV) LANES=$(LANES) $(SYNTH),1_synth)

$(B)/reports/synth_counts.txt: $(B)/1_synth.v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< > $@
	cat $@

# FLOORPLAN
$(B)/2_floorplan.sig: flow/floorplan.tcl $(LAYOUT_COMMON) $(B)/1_synth.v tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/2_floorplan.odb: $(B)/2_floorplan.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/floorplan.tcl,2_floorplan)

# SCAN FLOP SWAP
$(B)/3_scan_swap.sig: flow/scan_swap.tcl $(LAYOUT_COMMON) $(B)/2_floorplan.odb tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/3_scan_swap.odb: $(B)/3_scan_swap.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/scan_swap.tcl,3_scan_swap)

# POWER GRID
$(B)/4_pdn.sig: flow/pdn.tcl $(LAYOUT_COMMON) $(B)/3_scan_swap.odb tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/4_pdn.odb: $(B)/4_pdn.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/pdn.tcl,4_pdn)

# GLOBAL PLACEMENT
$(B)/5_1_global_place.sig: flow/place_global.tcl $(LAYOUT_COMMON) $(B)/4_pdn.odb $(SDC_FUNC) tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/5_1_global_place.odb: $(B)/5_1_global_place.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/place_global.tcl,5_1_global_place)

# SCAN STITCHING
$(B)/5_2_scan.sig: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(B)/5_1_global_place.odb tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/5_2_scan.odb: $(B)/5_2_scan.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/scan_stitch.tcl,5_2_scan)

# DETAILED PLACEMENT AND REPAIR
$(B)/5_3_place.sig: flow/place_detail.tcl $(LAYOUT_COMMON) $(B)/5_2_scan.odb $(SDC_FUNC) tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/5_3_place.odb $(B)/5_3_place.def &: $(B)/5_3_place.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/place_detail.tcl,5_3_place)

# CLOCK TARGETS
# Insertion, skew, port-register spread and the forwarded AXI clock, at each corner. It is meant
# for the checkpoint after the clock tree, and fails on a placed design that has none.
CLOCK_CHECKPOINT ?= 5_3_place

clocks: $(B)/$(CLOCK_CHECKPOINT).odb
	$(STAGE_ENV) CHECKPOINT=$(CLOCK_CHECKPOINT) $(PNR) scripts/clock_report.tcl > $(B)/reports/clocks.txt 2>&1 || { grep -E "^(PASS|FAIL|Error)" $(B)/reports/clocks.txt; exit 1; }
	grep -E "^(PASS|FAIL)" $(B)/reports/clocks.txt

# LAYOUT PICTURES
# The router writes no picture, so OpenROAD draws the placed DEF.
$(B)/reports/place.png: $(B)/5_3_place.def flow/picture.tcl
	$(call logged,$(STAGE_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ CONGESTION_PNG=$(B)/reports/place_congestion.png openroad -no_init -no_splash -exit flow/picture.tcl,place_picture)

# The README's picture is a small copy of the placed layout (ImageMagick).
picture: $(B)/reports/place.png
	convert $< -resize 640x -colors 32 -strip doc/layout.png

# MODELS AND TESTBENCH
model:
	bash model/run.sh

bench:
	bash tests/run_bench.sh

# PROJECT CHECKS
# Each check also runs on a small bad input, and must reject it with its own verdict line
# rather than by crashing.
check: $(B)/1_synth.v $(B)/5_3_place.def
	python3 scripts/cell_counts.py $(B)/1_synth.v --max-slvt-pct 35
	python3 scripts/cell_counts.py tests/cases/slvt_heavy.v --max-slvt-pct 35 | grep "^FAIL: SLVT share"
	python3 scripts/check_floorplan.py $(B)/5_3_place.def
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v | grep "^FAILED:"

# SIGN-OFF
early: $(B)/5_3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(B)/5_3_place.def

signoff: $(B)/5_3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the last line counts them. A failing step
# whose name stands as a key in signoff/pending is reported as open and fails nothing.
CI_STEPS = function xcheck place early check equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_function

ci-place: place
ci-early: early
ci-check: check
ci-equiv: equiv
ci-xcheck: xcheck

ci:
	@mkdir -p $(B); rm -f $(B)/ci_summary.txt; passed=0; failed=0; listed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	    elif grep -q "^$$step[[:space:]]" signoff/pending; then listed="$$listed $$step"; echo "=== $$step open"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	if [ -n "$$listed" ]; then echo "open in signoff/pending:$$listed"; fi; \
	echo "$$passed passed, $$failed failed" | tee $(B)/ci_summary.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(B) $(XCHECK_DIR) build/signoff/periconia_sfr build/signoff/periconia_sfr.early build/signoff/ci_function
