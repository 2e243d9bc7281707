# FOUR-STATE CHECK
# Poppy starts every register at X. The testbench fails on any unknown control output after
# reset, and a second run with both resets left released must fail, which shows that X is seen.
SIM ?= poppy sim
XCHECK_DIR = build/xcheck
XCHECK_RTL = rtl/sfr_pkg.sv $(filter-out rtl/sfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_SOURCES = $(sort $(wildcard models/*.v)) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv
XCHECK_SIM = $(SIM) --top xcheck_tb --seed 1 --timescale 1ns/1ps $(XCHECK_SOURCES)

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) > $(XCHECK_DIR)/reset.log 2>&1 || { tail -n 30 $(XCHECK_DIR)/reset.log; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_DIR)/reset.log
	! $(XCHECK_SIM) +skip_reset > $(XCHECK_DIR)/no_reset.log 2>&1
	grep -m 1 '^XCHECK unknown' $(XCHECK_DIR)/no_reset.log

# POWER-UP CHECK
# Poppy starts every register, latch and memory of the design at a value drawn from the seed,
# and the testbench holds both resets from power-up and then releases them in each order. Seeds
# 146, 361, 375 and 566 draw both reset synchronizers already in reset with the AXI outputs
# high, a start state in which axi_clk can stop before any edge has applied the control reset.
# A run without a PASS line fails, also when the simulator could not start.
POWERUP_DIR = build/powerup
POWERUP_SEEDS ?= $(shell seq 1 16) 146 361 375 566
POWERUP_ORDERS = together core_first control_first
POWERUP_SIM = $(SIM) --top powerup_tb --seed 1 --timescale 1ns/1ps --two-state-module periconia_sfr \
    $(sort $(wildcard models/*.v)) $(XCHECK_RTL) tests/powerup/powerup_tb.sv

.PHONY: powerup
powerup:
	mkdir -p $(POWERUP_DIR)
	@failed=0; runs=0; \
	for seed in $(POWERUP_SEEDS); do \
	    for order in $(POWERUP_ORDERS); do \
	        runs=$$((runs + 1)); log=$(POWERUP_DIR)/$$order.$$seed.log; \
	        if $(POWERUP_SIM) --two-state=random:$$seed +order=$$order > $$log 2>&1 \
	            && grep -q '^POWERUP PASS' $$log; then \
	            echo "seed $$seed $$order PASS"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "seed $$seed $$order FAIL: $$(grep -m 1 'POWERUP FAIL' $$log || tail -n 1 $$log)"; \
	        fi; \
	    done; \
	done; \
	echo "POWERUP $$failed of $$runs runs failed"; \
	test $$failed -eq 0

# SCAN SHIFT
# NETLIST is the routed netlist unless it names another. The rule for $(SCAN_DIR)/checkpoint.v
# writes the netlist of an earlier checkpoint (SCAN_CHECKPOINT). Every chain of CHAINS is loaded
# and unloaded in shift mode, and each scan flop is compared with the chains file.
# scan-shift-bad breaks chains 3, 4, 5, 9 and 10 and needs exactly those to fail.
SCAN_DIR = build/scan
NETLIST ?= $(B)/8_final.v
CHAINS ?= $(B)/reports/scan_chains.txt
SCAN_CHECKPOINT ?= $(B)/5_3_place.odb
SIM_THREADS ?= 3
SCAN_SIM = $(SIM) --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS)

# Prepare, simulate and check netlist $(1) with chains file $(2) in folder $(3).
scan_run = python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(2) --out $(3) \
    && { $(SCAN_SIM) -f $(3)/files.f > $(3)/sim.log 2>&1 || tail -n 20 $(3)/sim.log; } \
    && python3 scripts/scan_shift.py check --out $(3)

.PHONY: scan-shift scan-shift-bad xcheck-netlist

$(SCAN_DIR)/checkpoint.v: $(SCAN_CHECKPOINT) scripts/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	RESULTS=$(SCAN_DIR) THREADS=$(THREADS) CHECKPOINT=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }

scan-shift: $(NETLIST)
	$(call scan_run,$(NETLIST),$(CHAINS),$(SCAN_DIR)/shift)

scan-shift-bad: $(NETLIST)
	python3 scripts/scan_shift.py prepare --netlist $(NETLIST) --chains tests/cases/scan_bad/chains_unreadable.txt \
	    --out $(SCAN_DIR)/unreadable | grep '^SCAN SHIFT FAIL: .*cannot read'
	python3 tests/cases/scan_bad/derive.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_DIR)/bad_inputs
	mkdir -p $(SCAN_DIR)/bad
	! { $(call scan_run,$(SCAN_DIR)/bad_inputs/netlist.v,$(SCAN_DIR)/bad_inputs/scan_chains.txt,$(SCAN_DIR)/bad); } \
	    > $(SCAN_DIR)/bad/verdict.txt
	grep '^FAIL chain' $(SCAN_DIR)/bad/verdict.txt | cut -d' ' -f3 | tr -d : | paste -sd' ' \
	    | diff - $(SCAN_DIR)/bad_inputs/failing_chains.txt
	grep -E '^(FAIL|SCAN SHIFT FAIL)' $(SCAN_DIR)/bad/verdict.txt
	@echo "SCAN SHIFT BAD INPUTS REJECTED: chains $$(cat $(SCAN_DIR)/bad_inputs/failing_chains.txt)"

# FOUR-STATE CHECK OF THE NETLIST
# scan_out is not checked here, because each one is the last flop of a chain.
XCHECK_NETLIST_DIR = $(SCAN_DIR)/xcheck
XCHECK_NETLIST_SIM = $(SIM) -f $(XCHECK_NETLIST_DIR)/cells.f tests/xcheck/xcheck_netlist_tb.sv \
    --top xcheck_netlist_tb --seed 1 --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS)

xcheck-netlist: $(NETLIST)
	python3 scripts/sim_netlist.py $(NETLIST) --out $(XCHECK_NETLIST_DIR)
	$(XCHECK_NETLIST_SIM) > $(XCHECK_NETLIST_DIR)/reset.log 2>&1 || { tail -n 30 $(XCHECK_NETLIST_DIR)/reset.log; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_NETLIST_DIR)/reset.log
	! $(XCHECK_NETLIST_SIM) +skip_reset > $(XCHECK_NETLIST_DIR)/no_reset.log 2>&1
	grep -m 1 '^XCHECK unknown' $(XCHECK_NETLIST_DIR)/no_reset.log
