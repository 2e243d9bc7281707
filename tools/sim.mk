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
