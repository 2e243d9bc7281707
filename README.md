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

![Final layout](doc/layout.png)

The picture is the final GDS of run `first_full_pass` (commit 549a72f), drawn on M4 to M7: the
4 x 4 bank field with its mirrored macro pairs and the middle channel, the record queues on the
east side, the drain engines beside them and the ingress logic on the west.

## Targets and results

Layout and sign-off figures come from run `first_full_pass` (runs/first_full_pass.rst): `make
final THREADS=4` from an empty build folder on the flow of commit 549a72f, whose layout inputs
later commits keep, then the whole `signoff run signoff/periconia_sfr.toml`. That run used the
configuration of commit f32cede and was stopped by the machine's out-of-memory killer before its
last checks. The checks that later configuration changes touch (power, IR drop, crossings,
structure, slack, clocks and electrical) ran again with the configuration of commit b8a4d3f, DRC
ran alone with it, and sdc, constrained and exceptions ran on the placed DEF with the
configuration of this README's commit. Testbench figures are from the whole run, and the mutant figure from the function checks
of CI.

| target | specification | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V, 5% OCV, 21 ps setup uncertainty | 709 ps | setup WNS +10.1 ps at SS after routing, extracted | met |
| AXI4-Lite clock, divided in the block | 1,418 ps | setup WNS +59.1 ps at SS | met |
| scan shift clock | 10 ns | setup WNS +7.59 ns at SS, hold WNS +8.3 ps at FF | met |
| hold, 8 ps uncertainty | met at every corner | functional hold WNS +8.8 ps at FF, +17.2 ps at TT, +21.4 ps at SS | met |
| port budgets (ingress 285, drain 390, time base 320, AXI 700 ps) | from the mean clock arrival | counted from the mean arrival by the SDC; all port paths meet | met |
| clock insertion, core / control | 380 / 450 ps, macro pins included | 253.9 / 253.1 ps at SS by the project's clock report; sign-off reads 359.6 ps of latency (see below) | met |
| skew; port registers from their mean | 60 ps; 25 ps | 49.4 ps; 17.0 ps at SS | met |
| `axi_clk_out` arrival | 150 ps at every corner | 46.3 ps SS, 25.8 ps FF | met |
| sign-off clocks check (tree, clock-pin slew, port registers) | clock-pin slew at most 60 ps at TT; port registers within 5% of the period or 30 ps of their mean | 25.2 ps of slew; port registers within 13.9 ps (SS), 10.6 ps (TT) and 9.0 ps (FF) of their mean; latency 359.6 ps, skew 46.1 ps by sign-off | met |
| routing | signals M1-M7, grid to M9, no DRC marker | 0 router markers, 1.65 m of wire, 1.80 M vias; sign-off routing check passes | met |
| layout DRC (the flow's KLayout deck) | no marker beyond the stock ones | passes on 165 of the die's 825 windows: 146,550 markers, all in 15 rules that stock blocks break too | met |
| LVS | clean | passes (metal traced to every pin, macros as black boxes) | met |
| static IR drop | 3% per rail at SS | 1.50% on VDD, 1.55% on VSS (sign-off ir, bumps on a 40 um pitch) | met |
| power on the workload, SS | estimate 126 mW | 134.9 mW by sign-off, with the requirements' macro figures added (121.4 mW from Liberty alone); clock 15.4 mW, macros 56.7 mW, leakage 7.1 mW | reported |
| macro field power density (R8) | reported | 2.06 W/mm2 over the field, 1.70 W/mm2 over the die (`make power-density`) | reported |
| SLVT share | at most 35% | 9.4% of placed cells | met |
| outline | 1.3:1, 63% starting utilization | 320.98 x 246.78 um (1.301), 70% after routing | met |
| ingress load | at least 85% busy | 85% (`bench_ingress_busy_pct`) | met |
| frames delivered intact | 100% | 100% (`bench_delivered_pct`) | met |
| farthest-bank read | at most 5 cycles | 5 (`bench_read_latency_cycles`) | met |
| coverage | 90% of lines and branches | 98.8% of lines, 97.3% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | met |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass; `make equiv-final` EQUIVALENT in 124 s | met |
| size | about 85,000 cells | 116,304 synthesized cells; 173,515 standard cells after layout, 37,793 of them hold buffers | over; see below |

The lane count was chosen after trial synthesis: 144,146 cells at LANES = 16, 120,509 at 8 and
106,287 at 4 (before the timing fixes). LANES = 4 is nearest the planned 85,000 cells. Most of the
state is per port and not per lane, so the lane count moves the size less than the plan assumed.
After layout, 25,661 of the hold buffers sit on scan-in paths (runs/first_full_pass.rst).

The project's clock report reads the tree lighter than sign-off does. It extracts with the
router's own rules and puts the mean `core_clk` arrival at SS at 204 ps, where sign-off's
extraction puts it at 353 ps. Both are within the caps on this layout, but the project's figures
are not yet correlated with sign-off's, and the clock report needs sign-off's parasitics before its
margins can be trusted.

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 820e3f0, the last change to `rtl/` (the forwarded clock's
own gate, for the clock report's `axi_clk_out` miss). Any later RTL change needs a reason from a
report, a review or a failing test, and names it in its commit.

Closed at commit 549a72f:

- the specification, the interface, integration notes and the review table (doc/);
- the Murphi models of the retry protocol and of the tracker pipeline (`make model`, outside CI);
- the full RTL at `LANES = 4`, frozen; the self-checking testbench with twelve runs, all passing
  in Verilator and in the four-state simulator, at 98.8% line and 97.3% branch coverage, with
  27 of 30 mutants caught (18 of 20 in control logic);
- the flow from synthesis to GDS at full size: clock trees for `core_clk` and `axi_clk`, global
  and detailed routing on M2 to M7 with no router marker, a routed repair stage, fill, and the
  final DEF, netlist and GDS;
- the project's own layout checks: the clock report (insertion, skew, port-register spread,
  `axi_clk_out`), the scan shift through all 16 chains, the four-state reset check of the final
  netlist, and the equivalence of the synthesized and of the final netlist with the RTL;
- sign-off on this layout: design, size, bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, lvs, parasitics, corners, electrical,
  slack, clocks, power, IR drop and DRC pass, and sdc, constrained and exceptions pass on the
  placed DEF (runs/first_full_pass.rst says which run gave each verdict).

Open, each listed in signoff/pending:

- the goals and record checks, which no finished whole run judged (levels and faults do not
  apply: no hardened block, no listed fault);
- the size: 116,304 synthesized cells against the specification's 85,000, and 173,515 standard
  cells after layout;
- the locked limits give a planned size of 170,000 cells, twice the specification's 85,000.

Not signed off: no run has given SIGNOFF PASS.

Weaknesses found and not yet mended:

- 37,793 hold buffers, 25,661 of them on scan-in paths, cost about 5% of the area.
- The clock tree is the builder's, not the planned trunk of the plan (R9). It meets every clock
  limit on this layout.
- The runs never hold all four write slots of every requester, and no run reaches the
  scheduler's second round with two writers on one bank (doc/design_review.rst).
- Lossless traffic holds at 85% busy only with at most 17 busy cycles in a row.
- Capture mode is not simulated, and no simulation of the layout has delays.
- The equivalence check of a deliberately broken final netlist ends without an answer rather than
  with a trace, so the layout equivalence rejects a bad netlist only by not proving it.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. Its steps are the sign-off function
checks (lock, design, bench, mutants and coverage), the four-state reset check of the RTL, the
flow at full size to GDS, sign-off's constraint checks (sdc, constrained, exceptions) on the placed
DEF, its routed checks (placement, macros, grid, routing, parasitics and slack) on the final
layout, the project's clock report on the final layout, the scan shift through
every chain and the four-state reset check of the final netlist, the floorplan, SLVT and
power-source checks, and both equivalence checks. Its last line is `N passed, N failed`, and a
step that fails but is listed in signoff/pending is counted as open.

| command | what it does |
|---|---|
| `make final` | synthesis and every layout stage to `build/flow/8_final.{def,v,gds}` |
| `make place`, `make cts`, `make route`, `make eco` | the flow up to one stage |
| `make bench` | the twelve testbench runs in Verilator (`--four-state` through tests/run_bench.sh) |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make check` | floorplan, SLVT and power-source checks, each also shown failing on a bad input |
| `make clocks CLOCK_CHECKPOINT=8_final` | insertion, skew, port-register spread and `axi_clk_out` |
| `make scan-shift scan-shift-bad xcheck-netlist` | scan shift and four-state checks of the final netlist |
| `make equiv equiv-final` | the synthesized and the final netlist against the RTL |
| `make routed`, `make signoff` | sign-off's routed checks, or the whole sign-off |
| `make power-density` | the macro field's power density from a whole sign-off run |
| `make picture` | the layout picture above, from the final GDS |

Each stage is redone only when the content of its inputs changes. `build/` is the only output
folder and may be a link. A whole sign-off run did not finish here: at `-j 6`, with a CI run beside it, its main process was stopped by the out-of-memory killer after 1 hour 47 minutes, and the rest ran in smaller runs (runs/first_full_pass.rst).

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
| tools/ | everything that names the team's tools |
| doc/, runs/ | documents and run records |
