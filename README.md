# Periconia-SFR

Periconia-SFR is the SAS 24G SSP frame reassembler and retry tracker of a storage protocol analyzer.
Four 128-bit ingress ports deliver one packet a cycle each. The block realigns and CRC-checks every
frame of every stream, stores it in a 64 KB buffer of 32 `fakeram_256x64` macros, tracks ACK, NAK,
RRDY credit and retransmissions for every lane direction, and sends each finished frame with a
64-bit record on one of four valid/ready drain ports, through record queues in four
`fakeregfile_128x64` macros. Configuration and counters sit behind AXI4-Lite at half the core clock.
It is one flat level, `periconia_sfr`, on ASAP7 at 1.41 GHz, built here with `LANES = 4`. Because
the block is a single level, its flat timing is the level's own timing, and no partition views
are involved.

| Routed layout | Floorplan by unit |
|---|---|
| ![Final layout](doc/layout.png) | ![Floorplan by unit](doc/floorplan.png) |

Both pictures are the layout with chunk lending (run `chunk_lending`, the layout of commit
e36bbbc). The routed one is the GDS drawn on M4 to M7. The floorplan picture (`make
floorplan-picture`) colours the placed standard cells by unit, names the bank macros (B bank, H
half) and the record queues (Q), and marks the clock trunk's root, quadrant, tap and local
buffers: the 4 x 4 bank field with its mirrored macro pairs and the middle channel that holds the
bank registers and the return select, the record queues and drain engines on the east side, the
unpackers and reassembly units on the west and along the north and east edges, and the tracker
and control registers on the south.

## Port repairs after release 1.2

The tree holds release 1.2 with RTL repairs at the ports, laid out again from synthesis in
release 1.2's outline (run `chunk_lending`, the layout of commit e36bbbc), and its whole sign-off
with `--record` passed (SIGNOFF PASS). It is not a new release: no release run with the release
bars has been made of it. Each repair has a run of its own that fails on the RTL before it and
passes now (runs/port_defects.rst, runs/pool_reset_repairs.rst, runs/chunk_lending.rst):

| defect | repair | run |
|---|---|---|
| a reserved-type packet with an invalid stream ID counted as INVALID_STREAM | every reserved-type packet counts as INVALID_TYPE, and only DATA and CONTROL packets are checked for their stream | `invalid_ids` |
| one port could not use the whole buffer | once every map is empty, ports hand the chunks that they hold ahead to each other | `one_port_buffer`, `one_port_borrowed` |
| the hand-over gave away a busy port's only chunk just before its next frame took it | a port lends only the chunks beyond its own take in the cycle and its forecast need in the next (next row) | `pool_four_ports_fill`, `pool_one_port_after_fill`, `pool_random_draws` |
| a port that opened frames on both streams at the last free chunks lost one | each unpacker forecasts a cycle ahead the words that start a chunk, and a port that will need one and holds none borrows it from a port that holds more than its own takes | `pool_two_streams`, `pool_random_fill` |
| at power-up with both resets held, the control domain could stay unreset | the divider stops only once every control register holds its reset value, or once both resets have lasted 8 cycles; the stretched control reset forces the AXI outputs and the configuration that the core sees to their reset values | `make powerup` (20 random start states, three release orders), `make xcheck-netlist` |
| expired frames of one stream retired one every two cycles | each window entry registers its own expiry, so a cascade retires one frame a cycle | `timeout_cascade`, `make model` |
| a one-cycle core reset left a frame open | the unpacker's stage 2 stream select is cleared by the reset; no other unit loads state from a register taken at the reset edge | `reset_pulse` |
| packed frames lost words inside the load rule | consecutive chunks of a map start four banks apart, and each map on its own bank modulo 4 | `aligned_runs`, tests/throughput.py rows |

The bank mapping is an architecture change, reviewed by reading before layout (doc/design_review.rst,
B1 to B8). The runs outside sign-off's twelve run in CI as the step `own_runs`, and CI judges the
routed layout again: the router's markers of the detailed route and of the final wiring, and
sign-off's slack in both modes at every corner (step `routed`, runs/ci_routed.rst).

The repaired RTL synthesizes to 133,943 cells, 2,633 more than release 1.2, most of them the
tracker's per-entry expiry and the unpackers' chunk forecast. Sized by the 63% rule from its own cells the die would grow past the locked
86,900 um2 (87,340 um2 at the first six repairs), so the die is sized from release 1.2's cell area
and keeps release 1.2's outline. The block then starts at 63.5%, inside the floorplan check's one
point. The pins stay on their sides and layers, and the AXI pins on the south edge stand up to
2.2 um further east, beside the control registers. These flow changes close the layout
(runs/port_defects.rst, runs/pool_reset_repairs.rst):

- each drain's port registers are placed in a band 40 um deep at the east edge beside its pins
  (taken off in the finish stage), where they had spread up to 170 um west under the early taps
  of the middle channel and missed setup from `drain<p>_ready` by up to 41 ps in the flow;
- the clock tree's leaf balance keeps the round with the narrowest spread rather than the last,
  and steps a driver down only while its loads stay under the slew cap;
- a local buffer that drives ten leaf drivers or more is a BUFx24, and taps that run ahead of the
  latest one are stepped down to as small as a BUFx8;
- the drivers of the port registers are stepped towards the mean arrival of all registers, from
  which the port budgets count, and a local buffer is stepped down where its leaf driver can go
  no lower. Held to their own mean, drain 2's port registers had arrived 59 ps before that mean,
  and `drain2_ready` missed setup by 9.3 ps at sign-off.
- every switching port keeps its buffer: the nets between ports and their buffers are dont_touch
  from the placement stage on, a buffer is put back after each repair before routing where one is
  missing, an input port's buffer is moved to the weighted median of its port and loads where the
  repairs left it off the path, and every stage from placement to the final one stops if a port
  has no buffer (flow/ports.tcl, run `port_buffers`). The tree stage's repair had taken out the
  buffer of `drain2_ready`, and sign-off's electrical check had failed on it.

No ECO script or metal patch was written: the layout is a new run from synthesis.

| figure | release 1.2 (7b84b5b) | port repairs (87fed10) | pool and reset repairs, port buffers kept (c599fd0) | chunk lending (e36bbbc) |
|---|---|---|---|---|
| power on the workload at SS (sign-off); clock and its share | 136.3 mW; 26.8 mW, 19.7% | 134.7 mW; 25.2 mW, 18.7% | 137.7 mW; 27.5 mW, 20.0% | 138.7 mW; 28.1 mW, 20.3% |
| synthesized cells / flops | 131,310 / 45,370 (sign-off) | 133,481 / 45,396 (sign-off) | 132,659 / 45,420 (sign-off) | 133,943 / 45,404 (sign-off) |
| standard cells after layout / hold buffers / on scan-in paths | 159,166 / 5,088 / 793 | 160,642 / 5,060 / 851 | 160,362 / 4,966 / 812 | 161,283 / 4,924 / 859 |
| design area with the macros | 53,563 um2 | 53,659 um2 | 53,709 um2 (`make hold-cells`) | 53,815 um2 (`make hold-cells`) |
| die; starting utilization | 336.10 x 258.39 um, 86,844 um2; 63.2% | the same; 63.5% | the same | the same |
| setup WNS at SS (sign-off) | +5.4 ps | +9.7 ps | +11.2 ps (a bank read grant to a bank macro) | +7.7 ps (`drain1_ready` to its port registers) |
| hold WNS at FF, functional and shift (sign-off) | +5.67 ps | +7.97 ps and +7.42 ps | +7.2 ps and +7.2 ps | +6.7 ps and +7.6 ps |
| core_clk insertion SS / FF; skew SS | 345.7 / 248.4 ps; 49.4 ps | 345.8 / 243.2 ps; 50.6 ps | 358.9 / 250.4 ps; 56.6 ps | 364.9 / 254.4 ps; 56.6 ps |
| port registers from their mean, SS / FF | 15.5 / 14.9 ps | 21.3 / 15.9 ps | 23.6 / 16.4 ps | 16.3 / 16.0 ps |
| axi_clk insertion SS / FF; `axi_clk_out` SS / FF | 373.9 / 258.3 ps; 94.8 / 48.4 ps | 363.1 / 248.8 ps; 88.4 / 43.8 ps | 375.5 / 254.0 ps; 108.7 / 54.7 ps | 368.4 / 246.4 ps; 130.8 / 66.6 ps |
| static IR drop, worst rail (sign-off) | 1.59% | 1.87% (11.8 mV) | 1.48% | 1.86% (11.7 mV) |
| wire | 1.91 m | 1.92 m | 1.95 m | 1.95 m |
| coverage, lines / branches | 98.8% / 97.5% | 98.8% / 97.5% | 98.8% / 97.8% | 98.5% / 97.3% |
| mutants caught, all / control | 28 of 30 / 18 of 20 | 26 of 30 / 18 of 20 (a new draw on the new RTL) | 26 of 30 / 18 of 20 | 27 of 30 / 18 of 20 |
| longest lossless busy run, packed 9-dword frames, next chunks of all four ports at one place in their maps | 51 cycles | 160 cycles | 160 cycles | 160 cycles |

Figures of the port repairs come from run `port_repairs_record`: the layout of commit 87fed10,
built with `make final THREADS=4`, and `make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`
on commit 05b98a5 (SIGNOFF PASS, 29 passed; 4,061 s).

Figures of the pool and reset repairs come from run `port_buffers` on the layout of commit
c599fd0 (`make final THREADS=8`; the views of commit c624d03) and its whole sign-off with
`--record` on commit c624d03 (SIGNOFF PASS, 29 passed). The layout of commit 0617479 before it
(run `pool_reset_check`, runs/pool_reset_repairs.rst) failed sign-off's electrical check on
`drain2_ready` and was not signed off.

Figures of the chunk lending come from run `chunk_lending` on the layout of commit e36bbbc (`make
final THREADS=8`; the views of commit f9f8938): the flow's own reports, the project's clock
report and `make hold-cells`, and `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`
on commit 1531055 (SIGNOFF PASS, 29 passed; frozen, antenna, levels, faults and record not
applicable; about 70 minutes), which wrote runs/signoff.csv. Its project checks passed but `make
equiv-final`, whose layout step gave no answer on gate copies left on the enable logic as
synthesized; with that step split in two (tools/equiv.mk), `make equiv-final equiv-final-bad`
passed on the same layout (runs/chunk_lending.rst). The worst setup path runs from `drain1_ready`
to its port registers, and the worst hold path, in both modes, from the `timebase[22]` input to
its register.

## Release 1.2

Release 1.2 is the layout of commit 1a4f5f4, recorded at commit 7b84b5b. It recovers power at the same function and lays the block out
again from synthesis at the specification's 63% starting utilization. What changed from release
1.1 (commit 63268cf):

- RTL, for power (the plan's Power section names the report of each cause): the return select's
  column registers load only while selected and once after; each event counter has its own clock
  gate, and a register of its own block, so that the counter array is not one memory with 68
  write clocks; the unpackers' first two stages load only for a valid packet or during reset.
  Ports, registers and function are unchanged, and the locked testbench passes unchanged.
- Synthesis for area with high effort (tools/synth.tcl), so that the die sized from the cells
  fits the locked 86,900 um2.
- Outline: the die is sized from the cells again at 63% and 1.3:1, 336.10 x 258.39 um, and the
  floorplan check holds it at 63% again. The bank field and its bands are placed from the cell
  areas of the units around it, and the ports by a script that finds them by query
  (flow/pins.tcl) beside the unit that drives or takes them.
- Clock tree: taps of up to 24 local buffers, and the grid's column edges at the middle of the
  macro columns, so that no channel of registers is split between two taps (runs/outline_clock.rst).
- Hold: every macro clock pin (bank `clk`, record queue `wclk` and `rclk`) gets 5 ps more hold
  uncertainty in both routed repairs, where release 1.1 gave 4 ps to the bank pins in the
  shift-mode repair alone, because the repair's extraction reads more wire capacitance into the
  macros than sign-off's (runs/hold_macro_view.rst).
- Tests: the runs `end_queue_fill` and `stray_eof_ports`, outside sign-off's twelve, fill every
  end queue and send stray EOFs on every port, and fail sign-off's survivors 28, 101 and 108 when
  these are applied by hand. Both run in CI. The proof of mutant 13 was removed (see below).

| figure | release 1.0 (c64923f) | release 1.1 (63268cf) | release 1.2 (7b84b5b) |
|---|---|---|---|
| power on the workload at SS (sign-off); clock and its share | 140.5 mW; 24.1 mW, 17.1% | 146.5 mW; 27.2 mW, 18.6% | 136.3 mW; 26.8 mW, 19.7% |
| synthesized cells (sign-off's count) / flops | 116,268 / 35,106 | 132,365 / 45,354 | 131,310 / 45,370 |
| standard cells after layout / hold buffers / on scan-in paths | 138,735 / 4,360 / 504 | 158,255 / 4,276 / 790 | 159,166 / 5,088 / 793 |
| standard-cell area after layout (sign-off); design area with the macros | 24,320 um2; 48,250 um2 | 29,289 um2; 53,219 um2 | 29,612 um2; 53,563 um2 |
| die; starting utilization | 320.98 x 246.78 um, 79,210 um2; 63.2% | the same; 69.5% | 336.10 x 258.39 um, 86,844 um2; 63.2% |
| setup WNS at SS (sign-off) | +4.6 ps | +8.9 ps | +5.4 ps |
| hold WNS at FF, functional and shift (sign-off) | +7.2 ps | +6.95 ps | +5.67 ps |
| core_clk insertion SS / FF; skew SS | 341.4 / 239.1 ps; 51.1 ps | 350.5 / 248.0 ps; 50.1 ps | 345.7 / 248.4 ps; 49.4 ps |
| port registers from their mean, SS / FF | 22.0 / 17.4 ps | 20.7 / 18.2 ps | 15.5 / 14.9 ps |
| axi_clk insertion SS / FF; `axi_clk_out` SS / FF | 388.6 / 262.8 ps; 90.7 / 46.3 ps | 380.8 / 265.1 ps; 89.9 / 46.0 ps | 373.9 / 258.3 ps; 94.8 / 48.4 ps |
| static IR drop, worst rail (sign-off) | 1.68% | 1.65% | 1.59% |
| SLVT share of placed cells | 6.8% | 6.3% | not read; `make check` passes its 35% limit |
| wire | 1.65 m | 1.81 m | 1.91 m |
| coverage, lines / branches | 98.8% / 97.5% | 98.8% / 97.5% | 98.8% / 97.5% |
| mutants caught, all / control | 28 of 30 / 20 of 20 | 28 of 30 / 19 of 20 | 28 of 30 / 18 of 20 |
| longest lossless busy run, packed 9-dword frames, chunks on one bank | none (17 loses words) | 51 cycles | 51 cycles |

Release 1.2's figures come from run `release_1_2_record`: the final layout of commit 1a4f5f4,
built with `make final THREADS=4`, and `make signoff THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record` on commit 7b84b5b, which runs the hand-off, the whole `signoff run
signoff/periconia_sfr.toml -j 6 --record` (SIGNOFF PASS, 29 passed; frozen, antenna, levels, faults and record not applicable) and the project's own checks,
all passing. Clock and cell figures are the project's clock report and `make hold-cells` on that
layout; release 1.0's and 1.1's rows are their record runs, and rebuilding each from its commit
here gave the same clock report, hold-buffer count and design area. The clock's share is
sign-off's clock power (buffers and gates, not the flops' clock pins) over the total.

Against release 1.1: power is 10.4 mW lower, the die starts at 63.2% again, the clock tree is
slightly faster and tighter, and hold is better in the functional mode (+8.0 ps) but worse in the shift mode. Lost: 3.5 ps of setup margin (+5.4 against +8.9 ps) and 1.3 ps of hold margin in the shift mode (+5.67 against +6.95 ps, on an AXI input port); the design area is 344 um2
larger (53,563 against 53,219 um2), so this release's area target is not met; and there are 812
more hold buffers, with every macro clock pin now taking 5 ps more hold uncertainty in both routed
repairs, where release 1.1 gave 4 ps to the bank pins in the shift repair alone
(runs/hold_macro_view.rst). runs/power_recovery.rst gives every
power and area fix tried, and runs/outline_clock.rst and runs/closure_1_2.rst the clock and
sign-off fixes of the new outline.

No release run with the release bars was made of release 1.2, so it is signed off by its record
run only, and the port repairs above came before one. Release 1.1 stays at commit 63268cf and release 1.0 at commit c64923f; each was rebuilt here
with `make final THREADS=4` from its commit, and its clock report, hold-buffer count and design
area equalled its record run's.

Release 1.1 (commit 63268cf) gave each port's writer queue sixteen words instead of four, which
ended the truncation of packed 9-dword frames under the lossless load (runs/writer_queue_fix.rst);
the longest lossless busy run with the next chunks of all four ports on one bank went from none to
51 cycles, and release 1.2 kept that figure. With the bank mapping of the port repairs it is 160
cycles.

## Targets and results

Figures come from run `chunk_lending` on the layout of commit e36bbbc (see Port repairs above):
the whole sign-off with `--record` on commit 1531055, the project's clock report, `make
hold-cells`, the project's IR and power-density figures at the sign-off run's per-instance power,
and the hand-off's budget check.

| target | specification | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V, 5% OCV, 21 ps setup uncertainty | 709 ps | setup WNS +7.7 ps at SS (sign-off, every functional path; `drain1_ready` to its port registers) | met |
| AXI4-Lite clock, divided in the block | 1,418 ps | met within the same functional setup check | met |
| scan shift clock | 10 ns | setup WNS +7.58 ns at SS in the shift mode (sign-off) | met |
| hold, 8 ps uncertainty | met at every corner | hold WNS +6.7 ps (functional) and +7.6 ps (shift) at FF, the worst corner (sign-off) | met |
| port budgets (ingress 285, drain 390, time base 320, AXI 700 ps) | from the mean clock arrival | counted from the mean arrival by the SDC; all port paths meet, and the hand-off timing models meet every budget at SS, TT and FF (worst 7.9 ps setup, 13.0 ps hold) | met |
| clock insertion, core / control | 380 / 450 ps, macro pins included | 364.9 / 368.4 ps at SS, 254.4 / 246.4 ps at FF, latest sink with the 5% late derate, by the project's clock report | met |
| skew; port registers from their mean | 60 ps; 25 ps | 56.6 ps; 16.3 ps at SS (46.5 ps; 16.0 ps at FF) | met |
| `axi_clk_out` arrival | 150 ps at every corner | 130.8 ps SS, 66.6 ps FF | met |
| sign-off clocks check (tree, clock-pin slew, port registers) | clock-pin slew at most 60 ps at TT; port registers within 5% of the period or 30 ps of their mean | clock-pin slew 41.1 ps at TT; core port registers within 19.7 ps of their mean at SS (limit 35.45 ps), AXI port registers within 23.2 ps (sign-off's clocks check) | met |
| routing | signals M1-M7, grid to M9, no DRC marker | 0 router markers in the detailed route's report and in the router's check of the final wiring; sign-off's routing check passes (no open, short or rule violation; 1.95 m of wire, 2.11 million vias) | met |
| layout DRC (the flow's KLayout deck) | no marker beyond the stock ones | sign-off's DRC passes: no marker outside the 15 rules that stock blocks break too, on the 177 of the die's 884 windows that the deck ran on | met |
| LVS | clean | passes (metal traced to every pin, macros as black boxes) | met |
| static IR drop | 3% per rail at SS | 1.86% (11.7 mV, VSS) at the worst rail by sign-off (bumps on a 40 um pitch); 1.82% (11.5 mV, VSS) at the worst node by the project's `make ir` | met |
| power on the workload, SS | at most 140.5 mW (locked goal); estimate 126 mW | 138.7 mW by sign-off, with the requirements' macro figures added (internal 84.1, switching 32.9, leakage 8.1, macro additions 13.6 mW); macros 56.8 mW | goal met, estimate not |
| macro field power density (R8) | reported | 2.12 W/mm2 in the macro field (83.0 mW over 39,142 um2), 1.17 W/mm2 outside it, 1.60 W/mm2 over the die (`make power-density`) | reported |
| SLVT share | at most 35% | 6.7% of placed cells (10,172 of 151,525, `make check`) | met |
| outline | 1.3:1, 63% starting utilization, die at most 86,900 um2 (locked goal) | 336.10 x 258.39 um (1.301), 86,844 um2, 63.5% starting utilization (floorplan check, within its one point), the die sized from release 1.2's cells | met, see Open |
| design area after layout | below release 1.1's 53,219 um2 | 53,815 um2 | not met |
| ingress load | at least 85% busy | 85% (`bench_ingress_busy_pct`) | met |
| frames delivered intact | 100% | 100% (`bench_delivered_pct`), and no dword lost in any row of the Throughput table | met |
| farthest-bank read | at most 5 cycles | 5 (`bench_read_latency_cycles`) | met |
| coverage | 90% of lines and branches | 98.5% / 97.3% | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 / 18 of 20 | met |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass; `make equiv-final` EQUIVALENT in three chained proofs | met |
| size | about 85,000 cells; planned size at `LANES = 4` (doc/plan.rst, Size) | 133,943 synthesized cells (sign-off's count), 45,404 of them flops; 161,283 standard cells after layout, 4,924 of them hold buffers | 1.58 times the requirements' estimate |

The lane count was chosen after trial synthesis: 144,146 cells at LANES = 16, 120,509 at 8 and
106,287 at 4 (before the timing fixes). LANES = 4 is nearest the requirements' 85,000 cells. Most
of the state is per port and not per lane, so the lane count moves the size less than the plan
assumed. The plan's size table splits release 1.1's 132,365 cells by unit; the plan gave no
estimate per unit before synthesis, so the comparison with the estimate is for the whole block
only.

## What is closed and what is open

RTL freeze: release 1.0 froze the RTL at commit 820e3f0. Release 1.1 changed the writer queue
(commit db4fc05) for the failing runs `aligned_bursts` and `aligned_random`. Release 1.2 changed
the RTL for power only, each change naming the report that called for it. The port repairs change
it for defects shown by failing runs (runs/port_defects.rst, runs/pool_reset_repairs.rst). Any
later RTL change needs a reason from a report, a review or a failing test.

Closed (run `chunk_lending`, layout of commit e36bbbc, except where a bullet names another run):

- the specification, the interface, the integration notes with the outline, pin table and changes
  for the chip, and the review table (doc/);
- the Murphi models of the retry protocol and of the tracker pipeline (`make model`, outside CI),
  with the tracker's per-entry expiry;
- the full RTL at `LANES = 4` with the port repairs; the testbench with twelve sign-off runs, all
  passing in Verilator and in the four-state simulator; the runs `end_queue_fill`,
  `stray_eof_ports`, `one_port_buffer`, `one_port_borrowed`, `invalid_ids`, `reset_pulse`,
  `timeout_cascade`, `aligned_runs`, `bank_pairs`, `pool_handover_race`, `end_queue_entries`,
  `pool_four_ports_fill`, `pool_one_port_after_fill`, `pool_random_fill`, `pool_random_draws` and
  `pool_two_streams` outside them; the power-up check from random start states; the four-state
  reset checks of the RTL and of the final netlist; the throughput table with no loss;
- the flow from synthesis to GDS at full size in release 1.2's outline, with the ports placed by
  query;
- the hand-off views (`make handoff`), each read back, with the LEF and models committed under
  views/;
- the project's own layout checks (router markers, clock report, scan shift, four-state reset
  check, equivalence of the synthesized and final netlists, static IR drop, power breakdown and
  density, floorplan checks), all run by `make signoff` on this layout and passing;
- the whole sign-off with `--record`: SIGNOFF PASS, 29 passed, runs/signoff.csv written;
- every switching port keeps a buffer through the flow, checked at the end of every stage from
  placement on;
- the power goal of at most 140.5 mW and the die goal of at most 86,900 um2, both locked;
- CI judges the routed layout (step `routed`);
- signoff/pending is empty.

Signed off: run `chunk_lending` (the layout of commit e36bbbc, the whole sign-off on commit
1531055). No release run with the release bars was made of it.

Open and weaknesses found and not mended:

- Margins at sign-off are thin: setup +7.7 ps at SS (`drain1_ready` to its port registers) and
  hold +6.7 ps at FF in the functional mode and +7.6 ps in the shift mode (the `timebase[22]`
  input to its register); the drain ready inputs meet their budgets on the timing models by 7.9 ps
  at SS.
- The port buffers' rule in the flow (flow/ports.tcl) was run on two layouts (runs `port_buffers`
  and `chunk_lending`); the weighted median that it moves a buffer to is a wire estimate, not a
  timing one.
- Starting utilization: 63.5%, with the die sized from release 1.2's cells. Sized from its own
  cells by the same rule, the repaired RTL would need 87,340 um2, over the locked 86,900 um2.
- Design area after layout: 53,815 um2, above release 1.1's 53,219 um2, the target that release
  1.2 already missed (53,563 um2).
- Power: 138.7 mW against the plan's estimate of 126 mW (runs/power_recovery.rst), 1.0 mW above
  run `port_buffers`; under the locked goal of 140.5 mW by 1.8 mW.
- Hold buffers: 4,924 (859 on scan-in paths) against release 1.1's 4,276 (790).
- Mutant survivors of sign-off's draw in run `chunk_lending` (27 of 30 and 18 of 20 caught): 13
  (no port changes), 29 (the progress of one end entry, caught by `end_queue_entries`), 30 (one
  bit of the scheduler's second-round bank match, caught by `bank_pairs`), 98 and 105 (caught by
  `end_queue_fill` and `stray_eof_ports`). They are the same changes as survivors 13, 30, 31, 98
  and 105 of run `port_buffers`, whose failing runs were found on that draw's mutant netlists.
  Sign-off does not run the runs that catch them. doc/design_review.rst gives all five.
- None of sign-off's twelve runs lends a chunk, so sign-off's coverage lists the lines where a
  borrower takes a lent chunk as uncovered; the pool runs outside the twelve reach them.
- The defect of packed frames was reported on 9-dword frames in step on all four ports; on this
  testbench that input lost no word on the release 1.2 RTL, and `aligned_runs` uses the 11-dword
  input that a search found to lose words.
- The power-up check's failing seeds (146, 361, 375, 566) depend on the simulator's random draws,
  and a mutant that drops one term of the control registers' reset-state test is not caught by
  any run; the argument that the divider stops only on the reset state is in the plan.
- The runs outside sign-off's twelve (the whole-buffer, reset-pulse, cascade and aligned runs
  among them) are judged by CI, not by sign-off's mutant draw.
- `bank_pairs`, `pool_handover_race` and `end_queue_entries` reach their states (two writers on
  one bank in the second round, a lender's own take in the cycles in which another port starts
  to borrow, a full end queue on each entry) by exact timing, and the testbench does not count
  that the state was reached, so a change of the pipeline could move them off it while they
  still pass.
- Found by reasoning and not run: the chunk need counts a forecast word that a full writer queue
  or end storage then drops, and a word whose frame lost a word for that reason in the cycle
  before. In that overload a port can hold a chunk back for a cycle while another port's word
  that starts a chunk is refused. The reference model keeps no pool, so the pool runs judge it
  by STATUS and the counters, and no pool run was made at `LANES = 16`.
- With both resets held, the control registers keep their power-up state until the release in
  four-state simulation, and in two-state simulation from a power-up state whose 8-stage line of
  both resets already reads nearly all ones; the stretched control reset keeps every AXI output
  low meanwhile, and resets them after the release.
- CI judges the final wiring by the router's own check, not by sign-off's routing check, which
  also traces opens and runs only in the whole sign-off. `make routed-bad` runs by hand only.
- CI time is close to the 30-minute aim: a clean clone of commit 0f6d276 alone on this machine
  ran `bash .ci/run` in 1,693 s (18 passed, 0 failed), with the flow at 8 threads, and built a
  final DEF identical to the signed-off one. The chain of synthesis (82 s), placement (103 s),
  layout (399 s) and sign-off's routed slack (1,109 s) sets the time; the slack check runs its
  six timing sessions four at once whatever the job count, so it takes two rounds of about 7.5
  minutes (runs/ci_time.rst). A slower CI machine may go over.
- The clock pin `clk` is at the middle of the south edge, 2.4 um east of the root.
- The margins are thin in places, and the hold into the macros rests on their typical-only views.
- Capture mode is not simulated, and no simulation of the layout has delays.
- Sign-off's DRC judges the deck's draw of part of the die's windows.
- At LANES = 16 the drain path would lose about 4.6% of the workload's dwords; the design is
  built at LANES = 4.
- A reader slot whose bank is written over and over has no starvation bound (no deadlock).
- RTL assertions can fire at time 0 from a random two-state start, before reset acts.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. Its steps run side by side as their
inputs allow (ci.mk): the sign-off function checks (lock, design, bench, mutants and coverage),
the four-state reset check of the RTL, the power-up check of the RTL from random start states,
the throughput table (tests/throughput.py), the bench runs outside sign-off's twelve (step
`own_runs`), synthesis and its equivalence with the RTL, placement, sign-off's early run on the
placed DEF, the floorplan, SLVT, power-source and unit-count checks, the flow at full size to GDS,
the router's markers of the detailed route and of the final wiring with sign-off's slack on the
final layout (step `routed`), the project's clock report on the final
layout, the scan shift through every chain, the four-state reset check of the final netlist, the
equivalence of the final netlist, and the hand-off views with their read-backs. Its last line is
`N passed, N failed`, and a step that fails but is listed in signoff/pending is counted as open.
A clean clone of commit 0f6d276 ran `bash .ci/run` alone here in 1,693 s (layout 399 s, routed
step 1,109 s); runs/ci_time.rst has the step times. Run a whole sign-off alone, never beside a CI
run: the kernel once ended one that ran beside CI when memory ran out.

| command | what it does |
|---|---|
| `make final` | synthesis and every layout stage to `build/flow/8_final.{def,v,gds}` |
| `make place`, `make cts`, `make route`, `make eco`, `make shift-eco` | the flow up to one stage |
| `make bench` | every testbench run in Verilator (`--four-state` through tests/run_bench.sh), with the slot and writer queue counts and a check of every unpacker's chunk forecast against its next words |
| `python3 tests/throughput.py DIR` | every row of the plan's Throughput table and the busy-run steps, failing on any loss inside the lossless load |
| `make xcheck powerup` | the four-state reset check of the RTL, and the control outputs after power-up from random start states for each release order of the resets |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make check` | floorplan, SLVT, power-source and unit-count checks, each also shown failing on a bad input |
| `make clocks CLOCK_CHECKPOINT=8_final` | insertion, skew, port-register spread and `axi_clk_out` |
| `make scan-shift scan-shift-bad xcheck-netlist` | scan shift and four-state checks of the final netlist |
| `make equiv equiv-final equiv-final-bad` | the synthesized and the final netlist against the RTL, and a broken netlist that must fail |
| `make handoff handoff-bad` | the hand-off views in build/handoff, each read back, and the view check on a bad block |
| `make hold-cells HOLD_CHECKPOINT=8_final` | standard cells, hold buffers and those on scan-in pins, and the design area |
| `make signoff` | the hand-off, the whole sign-off (`SIGNOFF_FLAGS` may add `--record` or `--release`) and then the project's checks of the final layout |
| `make routed` | sign-off's routed checks alone: placement, macros, grid, routing, parasitics, and the slack check that CI runs |
| `make route-markers route-markers-bad` | the router's markers of the detailed route and of the final wiring, and a report with one marker and a missing one that must fail |
| `make routed-bad` | CI's routed checks on a copy of the final layout with a setup miss, a hold miss and a stray wire, which must fail |
| `make power-density`, `make ir ir-bad` | the macro field's power density and the project's static IR drop at a whole sign-off run's power, and its bad-bump case |
| `make picture`, `make floorplan-picture` | the layout picture and the floorplan picture above, from the final GDS and DEF |

Each stage is redone only when the content of its inputs changes. `build/` is the only output
folder and may be a link. The Makefile builds with 8 threads, which gave the same layout as 4 in
run `port_buffers`. From an empty build folder, `make final` takes about 12 minutes here, and
`make signoff SIGNOFF_JOBS=6` on a built layout about 80 minutes, the
whole sign-off run most of it. Run a whole sign-off alone or beside light work only: its main process has reached
18.3 GB, and one run beside a CI run was stopped by the out-of-memory killer
(runs/first_full_pass.rst).

The project needs the machine's `signoff` command, which is its sign-off, and the team's
synthesis, layout, simulation and equivalence tools with OpenROAD, KLayout, Verilator and the
ASAP7 kit; tools/README.rst names them, their versions and which step each runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `periconia_sfr` |
| models/ | behavioural models of the two macros and of the clock-gate cell |
| tb/, tests/ | testbench, generated cases (tests/cases/, with their generator tests/gen_cases.py), scan and four-state testbenches |
| model/ | Python reference model and the Murphi models |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | layout stage scripts and settings |
| scripts/ | project checks, signatures, clock report, GDS stream, pictures, netlist tools |
| signoff/ | sign-off configuration, locked limits, open items |
| views/ | the LEF abstract and the timing models handed off, written by `make handoff` |
| tools/ | everything that names the team's tools |
| doc/, runs/ | documents and run records |
