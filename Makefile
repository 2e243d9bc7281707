B ?= build/flow
THREADS ?= 8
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
.PHONY: all synth floorplan place cts groute route eco shift-eco final clocks picture model bench check early signoff ci clean FORCE
.PHONY: ir ir-bad routed routed-bad route-markers route-markers-bad power-density power-breakdown project-checks final-clocks hold-cells floorplan-picture

all: place

cts: $(B)/6_cts.odb
groute: $(B)/7_1_groute.odb
route: $(B)/7_2_route.odb
eco: $(B)/7_3_eco.odb
shift-eco: $(B)/7_4_shift.odb
final: $(B)/8_final.gds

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
$(B)/2_floorplan.sig: flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON) $(B)/1_synth.v tools/tools.mk FORCE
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
$(B)/5_3_place.sig: flow/place_detail.tcl flow/ports.tcl $(LAYOUT_COMMON) $(B)/5_2_scan.odb $(SDC_FUNC) tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/5_3_place.odb $(B)/5_3_place.def &: $(B)/5_3_place.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/place_detail.tcl,5_3_place)

# CLOCK TREES AND REPAIR
$(B)/6_cts.sig: flow/cts.tcl flow/clock_tree.tcl flow/scan_reorder.tcl flow/ports.tcl $(LAYOUT_COMMON) $(B)/5_3_place.odb $(SDC_FUNC) tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/6_cts.odb: $(B)/6_cts.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/cts.tcl,6_cts)

# GLOBAL ROUTE AND REPAIR
$(B)/7_1_groute.sig: flow/route_global.tcl flow/ports.tcl $(LAYOUT_COMMON) $(B)/6_cts.odb $(SDC_FUNC) tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/7_1_groute.odb: $(B)/7_1_groute.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/route_global.tcl,7_1_groute)

# DETAILED ROUTE
$(B)/7_2_route.sig: flow/route_detail.tcl $(LAYOUT_COMMON) $(B)/7_1_groute.odb tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/7_2_route.odb: $(B)/7_2_route.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/route_detail.tcl,7_2_route)

# ROUTED REPAIR
$(B)/7_3_eco.sig: flow/eco.tcl flow/ports.tcl $(LAYOUT_COMMON) $(B)/7_2_route.odb $(SDC_FUNC) tools/tools.mk tools/pnr_hooks.tcl FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/7_3_eco.odb: $(B)/7_3_eco.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/eco.tcl,7_3_eco)

# SHIFT MODE REPAIR
$(B)/7_4_shift.sig: flow/eco_shift.tcl flow/ports.tcl $(LAYOUT_COMMON) $(B)/7_3_eco.odb $(SDC_SHIFT) tools/tools.mk tools/pnr_hooks.tcl FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/7_4_shift.odb: $(B)/7_4_shift.sig
	$(call logged,$(STAGE_ENV) SDC_SHIFT=$(SDC_SHIFT) $(PNR) flow/eco_shift.tcl,7_4_shift)

# FILL AND FINAL VIEWS
$(B)/8_final.sig: flow/finish.tcl flow/ports.tcl $(LAYOUT_COMMON) $(B)/7_4_shift.odb tools/tools.mk FORCE
	@$(SIGNATURE) $@ $(filter-out FORCE,$^)

$(B)/8_final.odb $(B)/8_final.def $(B)/8_final.v &: $(B)/8_final.sig
	$(call logged,$(STAGE_ENV) $(PNR) flow/finish.tcl,8_final)

# GDS
# KLayout streams the DEF with the kit's cell layouts. The macros have no layout in the kit and
# stay as their LEF views.
PLATFORM = $(FLOW_HOME)/platforms/asap7
$(B)/8_final.gds: $(B)/8_final.def scripts/gds_merge.py
	$(call logged,$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM)/lef/fakeram_256x64.lef --lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
	    $(foreach vt,L R SL,--cells $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fake.*' $< $@,8_gds)

# CLOCK TARGETS
# Insertion, skew, port-register spread and the forwarded AXI clock, at each corner. It is meant
# for the checkpoint after the clock tree, and fails on a placed design that has none.
CLOCK_CHECKPOINT ?= 5_3_place

clocks: $(B)/$(CLOCK_CHECKPOINT).odb
	$(STAGE_ENV) CHECKPOINT=$(CLOCK_CHECKPOINT) $(PNR) scripts/clock_report.tcl > $(B)/reports/clocks.txt 2>&1 || { grep -E "^(PASS|FAIL|Error)" $(B)/reports/clocks.txt; exit 1; }
	grep -E "^(PASS|FAIL)" $(B)/reports/clocks.txt

# HOLD BUFFERS
# Standard cells, hold buffers and those on scan-in paths, with the design area, of a checkpoint.
HOLD_CHECKPOINT ?= 8_final
hold-cells: $(B)/$(HOLD_CHECKPOINT).odb
	$(STAGE_ENV) CHECKPOINT=$(HOLD_CHECKPOINT) $(PNR) scripts/hold_cells.tcl > $(B)/reports/hold_cells_$(HOLD_CHECKPOINT).txt 2>&1 \
	    || { tail -n 20 $(B)/reports/hold_cells_$(HOLD_CHECKPOINT).txt; exit 1; }
	grep -E "^INFO|^Design area" $(B)/reports/hold_cells_$(HOLD_CHECKPOINT).txt

# STATIC IR DROP
# The project's own figure on the final layout at the power of a whole sign-off run, which CI does
# not make; ir-bad feeds each rail from one corner bump (tests/cases/bumps_bad) and must fail.
IR_ENV = $(STAGE_ENV) CHECKPOINT=8_final POWER_TSV=$(POWER_RUN)/power/instances.tsv SIGNOFF_CONFIG=$(SIGNOFF_CONFIG)
ir: $(B)/8_final.odb
	$(IR_ENV) $(PNR) scripts/ir_report.tcl > $(B)/reports/ir.txt 2>&1 || { grep -E "^(PASS|FAIL|Error)" $(B)/reports/ir.txt; exit 1; }
	grep -E "drop:|^(INFO workload|PASS|FAIL)" $(B)/reports/ir.txt

ir-bad: $(B)/8_final.odb
	! $(IR_ENV) BUMPS=tests/cases/bumps_bad $(PNR) scripts/ir_report.tcl > $(B)/reports/ir_bad.txt 2>&1
	grep -E "^FAIL worst static drop" $(B)/reports/ir_bad.txt

# LAYOUT PICTURES
# The router writes no picture, so OpenROAD draws the placed DEF.
$(B)/reports/place.png: $(B)/5_3_place.def flow/picture.tcl
	$(call logged,$(STAGE_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ CONGESTION_PNG=$(B)/reports/place_congestion.png openroad -no_init -no_splash -exit flow/picture.tcl,place_picture)

# KLayout draws the final GDS, M4 to M7 only, since the rails and the grid hide the rest.
$(B)/reports/final.png: $(B)/8_final.gds scripts/layout_picture.py
	$(call logged,$(PYTHON_EXE) scripts/layout_picture.py $< $@,final_picture)

# The README's picture is a small copy of the final layout (ImageMagick).
picture: $(B)/reports/final.png
	convert $< -resize 800x -colors 64 -strip doc/layout.png

# The floorplan picture colours the final placement by unit from the DEF's instance names and
# marks the macros and the clock trunk. The README keeps a 64-colour copy (ImageMagick).
$(B)/reports/floorplan.png: $(B)/8_final.def scripts/floorplan_picture.py scripts/unit_counts.py
	$(call logged,$(PYTHON_EXE) scripts/floorplan_picture.py \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM)/lef/fakeram_256x64.lef --lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
	    $< $@,floorplan_picture)
	cat $(B)/logs/floorplan_picture.log

floorplan-picture: $(B)/reports/floorplan.png
	convert $< -colors 64 -strip doc/floorplan.png

# MODELS AND TESTBENCH
model:
	bash model/run.sh

bench:
	bash tests/run_bench.sh

# PROJECT CHECKS
# Each check also runs on a small bad input, and must reject it with its own verdict line
# rather than by crashing.
check: $(B)/1_synth.v $(B)/5_3_place.def $(B)/4_pdn.odb
	python3 scripts/cell_counts.py $(B)/1_synth.v --max-slvt-pct 35
	python3 scripts/cell_counts.py tests/cases/slvt_heavy.v --max-slvt-pct 35 | grep "^FAIL: SLVT share"
	python3 scripts/check_floorplan.py $(B)/5_3_place.def
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v | grep "^FAILED:"
	python3 scripts/check_power_sources.py $(SIGNOFF_CONFIG) $(B)/reports/power_sources.toml
	! python3 scripts/check_power_sources.py tests/cases/power_sources_bad.toml $(B)/reports/power_sources.toml
	python3 scripts/unit_counts.py $(B)/1_synth.v > $(B)/reports/unit_counts.txt
	! python3 scripts/unit_counts.py tests/cases/unit_counts_bad.v 2> $(B)/reports/unit_counts_bad.txt
	grep "^unit_counts: cannot read" $(B)/reports/unit_counts_bad.txt

# SIGN-OFF
early: $(B)/5_3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(B)/5_3_place.def

# The whole sign-off, on the hand-off views too, and then the project's own checks of the final
# layout. The project checks run even when sign-off fails, and either failure fails the target.
# SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_FLAGS ?=
signoff: $(B)/8_final.gds
	$(MAKE) --no-print-directory handoff
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

project-checks: final-clocks route-markers route-markers-bad scan-shift scan-shift-bad xcheck-netlist equiv-final equiv-final-bad ir ir-bad power-density power-breakdown check

final-clocks: $(B)/8_final.gds
	$(MAKE) --no-print-directory clocks CLOCK_CHECKPOINT=8_final

# The routed layout's placement, macros, supplies, wiring and slack, without the long decks. The
# constraint checks (sdc, constrained, exceptions) run on the placed DEF in make early, because on
# the routed design their audit took over an hour.
ROUTED_CHECKS = lock,placement,macros,grid,routing,parasitics,slack
# CI and routed-bad take sign-off's slack check alone. Its routing check runs its strips one after
# another and took most of an hour, so CI judges the final wiring by the router's markers instead,
# and the placement, macro, grid and routing checks stay with make routed and the whole sign-off.
CI_ROUTED_CHECKS = slack

routed: $(B)/8_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(ROUTED_CHECKS) --out build/signoff/ci_routed

# CI's routed checks on a copy of the final layout with a setup path slowed by threshold flavour,
# the capture side of a hold path made late, and a VSS strip across signal wires on M3
# (scripts/routed_bad.tcl). The router's markers and sign-off's slack must fail on them. It runs
# by hand.
ROUTED_BAD = $(B)/routed_bad
routed-bad: $(B)/8_final.odb
	$(call logged,$(STAGE_ENV) BAD_DEF=$(ROUTED_BAD)/8_final.def $(PNR) scripts/routed_bad.tcl,routed_bad)
	grep -E "^(setup|hold|stray wire)" $(B)/logs/routed_bad.log
	$(call logged,$(STAGE_ENV) CHECK_DB=$(ROUTED_BAD)/8_final.odb CHECK_REPORT=$(ROUTED_BAD)/final_drc.rpt \
	    $(PNR) flow/route_check.tcl,route_check_bad)
	! python3 scripts/route_markers.py $(ROUTED_BAD)/final_drc.rpt > $(B)/reports/routed_bad.txt
	! signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_ROUTED_CHECKS) -D final_def=$(ROUTED_BAD)/8_final.def \
	    --out build/signoff/routed_bad >> $(B)/reports/routed_bad.txt 2>&1
	grep -E "^(PASS|FAIL|ERROR)|^ +[0-9]+ |fail |^SIGNOFF" $(B)/reports/routed_bad.txt
	grep -q "^ *[0-9]* *Short on M3" $(B)/reports/routed_bad.txt
	grep -q " fail setup/func/SS: -" $(B)/reports/routed_bad.txt
	grep -q " fail hold/func/FF: -" $(B)/reports/routed_bad.txt

# ROUTER MARKERS
# The detailed route's marker report and the router's check of the final wiring must both be
# empty. A report with one marker and a missing report must both fail.
$(B)/reports/final_drc.rpt: $(B)/8_final.odb flow/route_check.tcl tools/pnr_hooks.tcl
	$(call logged,$(STAGE_ENV) CHECK_DB=$< CHECK_REPORT=$@ $(PNR) flow/route_check.tcl,route_check)

route-markers: $(B)/7_2_route.odb $(B)/reports/final_drc.rpt
	python3 scripts/route_markers.py $(B)/reports/route_drc.rpt $(B)/reports/final_drc.rpt

route-markers-bad:
	mkdir -p $(B)/reports
	! python3 scripts/route_markers.py tests/cases/route_drc_bad.rpt > $(B)/reports/route_markers_bad.txt
	! python3 scripts/route_markers.py tests/cases/route_drc_missing.rpt >> $(B)/reports/route_markers_bad.txt
	cat $(B)/reports/route_markers_bad.txt
	grep -q "^FAIL: 1 router marker in tests/cases/route_drc_bad.rpt" $(B)/reports/route_markers_bad.txt
	grep -q "^FAIL: cannot read router markers: .*route_drc_missing.rpt" $(B)/reports/route_markers_bad.txt

# MACRO FIELD POWER DENSITY
# From the per-instance power of a whole sign-off run, which CI does not make.
POWER_RUN ?= build/signoff/periconia_sfr
power-density: $(B)/8_final.def
	python3 scripts/power_density.py $(POWER_RUN)/power/instances.tsv $< --config $(SIGNOFF_CONFIG)
	python3 scripts/power_density.py tests/cases/power_instances_bad.tsv $< | grep "^FAIL: .*cannot read"

# POWER BREAKDOWN
# The same run's power by unit and class, which must add up to sign-off's summary within 0.5%.
# The netlist is read by name rather than made, so that another build's layout can be judged.
POWER_NETLIST ?= $(B)/8_final.v
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --summary $(POWER_RUN)/report.json \
    --activity $(POWER_RUN)/activity/activity.tcl --config $(SIGNOFF_CONFIG) --lef-dir $(PLATFORM)/lef
power-breakdown:
	mkdir -p $(B)/reports
	$(POWER_BREAKDOWN) $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) > $(B)/reports/power_breakdown.txt \
	    || { cat $(B)/reports/power_breakdown.txt; exit 1; }
	cat $(B)/reports/power_breakdown.txt
	! $(POWER_BREAKDOWN) tests/cases/power_breakdown_bad.tsv $(POWER_NETLIST) 2> $(B)/reports/power_breakdown_bad.txt
	grep "^power_breakdown: cannot read input: .*power_breakdown_bad.tsv:4:" $(B)/reports/power_breakdown_bad.txt

include ci.mk
include handoff.mk

clean:
	rm -rf $(B) $(HANDOFF) $(XCHECK_DIR) build/signoff/periconia_sfr build/signoff/periconia_sfr.early build/signoff/ci_function build/signoff/ci_routed build/signoff/routed_bad build/scan build/equiv_final
