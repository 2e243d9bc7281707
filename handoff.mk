# HAND-OFF VIEWS
# The views for chip integration, written from the final layout into $(HANDOFF). Each is read back
# by the tool that takes it in, and handoff fails on any read-back that does not pass.
HANDOFF = $(B)/../handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_ENV = $(STAGE_ENV) HANDOFF=$(HANDOFF)
HANDOFF_BAD = tests/cases/handoff_bad
HANDOFF_ABSTRACTS = fakeram_256x64 fakeregfile_128x64

HANDOFF_VIEWS = $(HANDOFF)/periconia_sfr.v $(HANDOFF)/periconia_sfr.physical.v $(HANDOFF)/periconia_sfr.spef \
    $(HANDOFF)/periconia_sfr.lef $(HANDOFF)/periconia_sfr.floorplan.def
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/periconia_sfr_$(corner).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/periconia_sfr.$(mode).sdc)
HANDOFF_CHECKS = $(HANDOFF)/checks/gds.txt $(HANDOFF)/checks/views.txt $(HANDOFF)/checks/netlist.txt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/checks/timing_$(mode).txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/budgets_$(corner).txt)

.PHONY: handoff handoff-bad
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/work/timing_$(mode).txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/arrival_$(corner).txt)

handoff: $(HANDOFF)/periconia_sfr.gds $(HANDOFF)/gds_manifest.txt $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) \
    $(HANDOFF)/pin_table.rst $(HANDOFF_CHECKS)
	@echo "hand-off views in $(HANDOFF), every read-back passed"

# Runs a writer into its log, and shows the end of the log when it fails.
handoff_logged = mkdir -p $(HANDOFF)/logs $(HANDOFF)/work && $(1) > $(HANDOFF)/logs/$(2).log 2>&1 || { tail -n 40 $(HANDOFF)/logs/$(2).log; exit 1; }

# Runs a read-back into its log and keeps its verdict lines in checks/NAME.txt. It passes only on
# its closing PASSED line and exit code 0, so that a check that stops early fails.
handoff_check = mkdir -p $(HANDOFF)/logs $(HANDOFF)/checks; log=$(HANDOFF)/logs/check_$(2).log; \
    if $(1) > $$log 2>&1 && grep -q '^PASSED' $$log; then ok=1; else ok=0; fi; \
    grep -E '^(PASS|FAIL|INFO) ' $$log > $(HANDOFF)/checks/$(2).txt; \
    grep -E '^(FAIL |PASSED|FAILED)' $$log | sed 's/^/$(2): /'; \
    test $$ok -eq 1 || { tail -n 20 $$log; exit 1; }

# FINAL LAYOUT
# The views follow the final layout by content. handoff does not go through the layout's stage
# rules: their signatures name the build folder, so a copy of it in another folder would be laid
# out again.
$(HANDOFF)/work/final.sig: FORCE
	@mkdir -p $(HANDOFF)/work
	@$(SIGNATURE) $@ $(B)/8_final.odb $(B)/8_final.gds

# GDS
$(HANDOFF)/periconia_sfr.gds: $(HANDOFF)/work/final.sig
	cp $(B)/8_final.gds $@

$(HANDOFF)/gds_manifest.txt $(HANDOFF)/checks/gds.txt &: $(HANDOFF)/periconia_sfr.gds $(HANDOFF)/periconia_sfr.floorplan.def scripts/handoff_gds.py scripts/pin_table.py
	@$(call handoff_check,$(PYTHON_EXE) scripts/handoff_gds.py --def $(HANDOFF)/periconia_sfr.floorplan.def \
	    $(foreach macro,$(HANDOFF_ABSTRACTS),--abstract $(macro)) --manifest $(HANDOFF)/gds_manifest.txt $<,gds)

# NETLISTS, PARASITICS, ABSTRACT AND FLOORPLAN
$(HANDOFF_VIEWS) $(HANDOFF)/work/counts.txt $(HANDOFF)/work/unread.txt &: $(HANDOFF)/work/final.sig flow/handoff_views.tcl $(LAYOUT_COMMON) scripts/view_header.py
	$(call handoff_logged,$(HANDOFF_ENV) $(PNR) flow/handoff_views.tcl,views)
	python3 scripts/view_header.py $(HANDOFF)/work/periconia_sfr.lef $(HANDOFF)/periconia_sfr.lef \
	    --comment "periconia_sfr abstract, written by make handoff (flow/handoff_views.tcl) from the final layout"

# CONSTRAINTS
$(HANDOFF)/periconia_sfr.%.sdc $(HANDOFF)/work/timing_%.txt: constraints/%.sdc $(HANDOFF)/periconia_sfr.spef flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	$(call handoff_logged,$(HANDOFF_ENV) MODE=$* SDC=$< $(PNR) flow/handoff_sdc.tcl,sdc_$*)

# TIMING MODELS
# Written from the functional SDC without its driving cells, one corner a session.
$(HANDOFF)/work/model.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF)/work
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(HANDOFF)/periconia_sfr_%.lib $(HANDOFF)/work/arrival_%.txt: $(HANDOFF)/work/model.sdc $(HANDOFF)/periconia_sfr.spef flow/handoff_model.tcl flow/settings.tcl scripts/view_header.py
	$(call handoff_logged,$(HANDOFF_ENV) CORNER=$* $(PNR) flow/handoff_model.tcl,model_$*)
	python3 scripts/view_header.py $(HANDOFF)/work/periconia_sfr_$*.lib $(HANDOFF)/periconia_sfr_$*.lib \
	    --comment "periconia_sfr timing model at $*, written by make handoff (flow/handoff_model.tcl) from the final layout"

# PIN TABLE
# Written once the floorplan has passed its check, also into its section of the integration notes.
$(HANDOFF)/pin_table.rst: $(HANDOFF)/periconia_sfr.floorplan.def $(HANDOFF)/checks/views.txt scripts/pin_table.py
	python3 scripts/pin_table.py $< --out $@ --doc doc/integration.rst

# READ-BACK
$(HANDOFF)/checks/views.txt: $(HANDOFF)/periconia_sfr.floorplan.def $(HANDOFF)/periconia_sfr.lef $(HANDOFF_LIBS) \
    $(HANDOFF)/work/unread.txt flow/handoff_check_views.tcl flow/handoff_read.tcl $(LAYOUT_COMMON)
	@$(call handoff_check,$(HANDOFF_ENV) VIEWS_DEF=$(HANDOFF)/periconia_sfr.floorplan.def VIEWS_LEF=$(HANDOFF)/periconia_sfr.lef \
	    VIEWS_LIBS="$(HANDOFF_LIBS)" VIEWS_UNREAD=$(HANDOFF)/work/unread.txt $(PNR) flow/handoff_check_views.tcl,views)

$(HANDOFF)/checks/netlist.txt: $(HANDOFF)/periconia_sfr.physical.v $(HANDOFF)/work/counts.txt flow/handoff_check_netlist.tcl flow/handoff_read.tcl $(LAYOUT_COMMON)
	@$(call handoff_check,$(HANDOFF_ENV) $(PNR) flow/handoff_check_netlist.tcl,netlist)

$(HANDOFF)/checks/timing_%.txt: $(HANDOFF)/periconia_sfr.%.sdc $(HANDOFF)/work/timing_%.txt $(HANDOFF)/periconia_sfr.v \
    $(HANDOFF)/periconia_sfr.spef $(HANDOFF)/work/counts.txt flow/handoff_check_timing.tcl flow/handoff_read.tcl $(LAYOUT_COMMON)
	@$(call handoff_check,$(HANDOFF_ENV) MODE=$* $(PNR) flow/handoff_check_timing.tcl,timing_$*)

$(HANDOFF)/work/periconia_sfr_top.v: $(HANDOFF)/periconia_sfr.floorplan.def scripts/model_wrapper.py scripts/pin_table.py
	python3 scripts/model_wrapper.py $< --top periconia_sfr_top --out $@

$(HANDOFF)/checks/budgets_%.txt: $(HANDOFF)/periconia_sfr_%.lib $(HANDOFF)/work/arrival_%.txt $(HANDOFF)/periconia_sfr.lef \
    $(HANDOFF)/periconia_sfr.func.sdc $(HANDOFF)/work/periconia_sfr_top.v $(HANDOFF)/work/unread.txt flow/handoff_check_budgets.tcl flow/handoff_read.tcl flow/settings.tcl
	@$(call handoff_check,$(HANDOFF_ENV) CORNER=$* $(PNR) flow/handoff_check_budgets.tcl,budgets_$*)

# BAD VIEWS
# A four-pin floorplan, abstract and model with three faults: the abstract is shorter than the
# outline and lacks drain0_ready, and the model has no arc at ingress0_valid.
handoff-bad:
	mkdir -p $(HANDOFF)/logs
	! $(HANDOFF_ENV) VIEWS_DEF=$(HANDOFF_BAD)/floorplan.def VIEWS_LEF=$(HANDOFF_BAD)/periconia_sfr.lef \
	    VIEWS_LIBS=$(HANDOFF_BAD)/periconia_sfr_SS.lib VIEWS_UNREAD=$(HANDOFF_BAD)/unread.txt \
	    $(PNR) flow/handoff_check_views.tcl > $(HANDOFF)/logs/views_bad.log 2>&1
	grep -E '^(FAIL|FAILED)' $(HANDOFF)/logs/views_bad.log
	grep -q '^FAIL abstract is .* um, the floorplan' $(HANDOFF)/logs/views_bad.log
	grep -q '^FAIL every floorplan pin is in the abstract (1 missing: drain0_ready)' $(HANDOFF)/logs/views_bad.log
	grep -q '^FAIL periconia_sfr_SS has a setup or hold arc .*(1 without: ingress0_valid)' $(HANDOFF)/logs/views_bad.log
	test $$(grep -c '^FAIL ' $(HANDOFF)/logs/views_bad.log) -eq 3
