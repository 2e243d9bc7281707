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

The picture is the final GDS of run `routed_sdc` (layout of commit b244245), drawn on M4 to M7:
the 4 x 4 bank field with its mirrored macro pairs and the middle channel, the record queues on
the east side, the drain engines beside them and the ingress logic on the west.

## Targets and results

Layout and sign-off figures come from run `routed_sdc` (runs/routed_sdc.rst): the layout of
commit b244245, built with `make final THREADS=4` (its final DEF is byte for byte the one that a
second build gave), and the whole `signoff run signoff/periconia_sfr.toml -j 4 --record` with
the configuration of commit 3e46a0f, in a second work tree of that commit. Clock figures are the project's clock
report on that layout, and the IR and power-density figures of the project's own scripts use that
run's per-instance power.

| target | specification | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V, 5% OCV, 21 ps setup uncertainty | 709 ps | setup WNS +8.0 ps at SS after routing, sign-off's extraction | met |
| AXI4-Lite clock, divided in the block | 1,418 ps | setup WNS +24.2 ps at SS | met |
| scan shift clock | 10 ns | setup WNS +7.58 ns at SS, hold WNS +5.6 ps at FF | met |
| hold, 8 ps uncertainty | met at every corner | functional hold WNS +5.8 ps at FF, +6.4 ps at TT, +14.7 ps at SS | met |
| port budgets (ingress 285, drain 390, time base 320, AXI 700 ps) | from the mean clock arrival | counted from the mean arrival by the SDC; all port paths meet | met |
| clock insertion, core / control | 380 / 450 ps, macro pins included | 409.8 / 395.2 ps at SS, 263.2 / 248.1 ps at FF, latest sink with the 5% late derate, by the project's clock report | core missed; listed |
| skew; port registers from their mean | 60 ps; 25 ps | 50.4 ps; 17.2 ps at SS (48.3 ps; 8.9 ps at FF) | met |
| `axi_clk_out` arrival | 150 ps at every corner | 66.8 ps SS, 37.2 ps FF | met |
| sign-off clocks check (tree, clock-pin slew, port registers) | clock-pin slew at most 60 ps at TT; port registers within 5% of the period or 30 ps of their mean | 25.8 ps of slew; port registers within 15.9 ps of the mean core_clk arrival; latency 358.9 ps, skew 47.8 ps by sign-off | met |
| routing | signals M1-M7, grid to M9, no DRC marker | 0 router markers, 1.63 m of wire, 1.77 M vias; sign-off routing check passes | met |
| layout DRC (the flow's KLayout deck) | no marker beyond the stock ones | passes on 165 of the die's 825 windows: no marker outside 14 rules that stock blocks break too, 148,949 markers in them | met |
| LVS | clean | passes (metal traced to every pin, macros as black boxes) | met |
| static IR drop | 3% per rail at SS | 1.53% (9.63 mV) at the worst rail by sign-off (bumps on a 40 um pitch); 1.63% on VDD and 1.72% on VSS at the worst node by the project's `make ir` | met |
| power on the workload, SS | estimate 126 mW | 131.9 mW by sign-off, with the requirements' macro figures added (13.5 mW of it); internal 81.7, switching 29.8, leakage 6.9 mW; clock 15.4 mW, macros 56.7 mW | reported |
| macro field power density (R8) | reported | 2.03 W/mm2 over the field, 1.67 W/mm2 over the die (`make power-density`) | reported |
| SLVT share | at most 35% | 9.4% of placed standard cells | met |
| outline | 1.3:1, 63% starting utilization | 320.98 x 246.78 um (1.301), 68% after routing | met |
| ingress load | at least 85% busy | 85% (`bench_ingress_busy_pct`) | met |
| frames delivered intact | 100% | 100% (`bench_delivered_pct`) | met |
| farthest-bank read | at most 5 cycles | 5 (`bench_read_latency_cycles`) | met |
| coverage | 90% of lines and branches | 98.8% of lines, 97.3% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in control logic | met |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass (rtl: 638 of 109,165 compare points rest on 20,000 random cycles, not a proof); `make equiv-final` EQUIVALENT | met |
| size | about 85,000 cells | 116,268 synthesized cells (sign-off's count); 159,125 standard cells after layout, 23,469 of them hold buffers | over; see below |

The lane count was chosen after trial synthesis: 144,146 cells at LANES = 16, 120,509 at 8 and
106,287 at 4 (before the timing fixes). LANES = 4 is nearest the planned 85,000 cells. Most of the
state is per port and not per lane, so the lane count moves the size less than the plan assumed.
After layout, 18,598 of the hold buffers sit on scan-in paths; the kit's delay cells took the hold
buffers from 37,793 to 23,469 (runs/hold_cells.rst).

The clock insertion of `first_full_pass` (253.9 ps) was timed on estimated wires: the router's
extraction reaches the timer only through a SPEF file, which the clock report now writes and
reads back (tools/README.rst). Read so, the builder's tree reaches its latest sinks through nine
stages, and the core clock misses the 380 ps cap by 30 ps at SS.

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 820e3f0, the last change to `rtl/` (the forwarded clock's
own gate, for the clock report's `axi_clk_out` miss). Any later RTL change needs a reason from a
report, a review or a failing test, and names it in its commit. No later commit changed `rtl/`.

Closed (run `routed_sdc`: layout of commit b244245, sign-off with the configuration of commit
3e46a0f; later commits change only documents and records):

- the specification, the interface, integration notes and the review table (doc/);
- the Murphi models of the retry protocol and of the tracker pipeline (`make model`, outside CI);
- the full RTL at `LANES = 4`, frozen; the self-checking testbench with twelve runs, all passing
  in Verilator and in the four-state simulator, at 98.8% line and 97.3% branch coverage, with
  27 of 30, 18 of 20 in control logic mutants caught;
- the flow from synthesis to GDS at full size: clock trees for `core_clk` and `axi_clk`, global
  and detailed routing on M2 to M7 with no router marker, a routed repair stage that reads its
  constraints as sign-off does, fill, and the final DEF, netlist and GDS;
- the project's own layout checks: the clock report (insertion, skew, port-register spread,
  `axi_clk_out`), the scan shift through all 16 chains, the four-state reset check of the final
  netlist, the equivalence of the synthesized and of the final netlist with the RTL, and the
  static IR drop at sign-off's power;
- the whole sign-off on this layout, in both modes and at every corner: SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable: nothing frozen, no antenna rules in the kit, no rebuilt view, no hardened block, no listed fault, and the record written by this run).

Signed off: the whole run gave SIGNOFF PASS on this layout. The specification's clock insertion
cap, which sign-off's clocks check does not judge, is still missed (below), so the block does not
yet meet every target of the specification.

Open:

- `clock_report` (signoff/pending): core_clk insertion 409.8 ps at SS against the 380 ps cap.
  Non-default rules on the upper tree, clusters of 64 sinks and a 50 ps slew aim were tried and
  did not close it (runs/hold_cells.rst); the next fix is the planned trunk of R9;
- `limits_cells` (signoff/pending): the locked limits give a planned size of 170,000 cells, twice
  the specification's 85,000; the design is sized against 85,000 and is over it (116,268
  synthesized cells, 159,125 standard cells after layout).

Weaknesses found and not yet mended:

- 23,469 hold buffers, 18,598 of them on scan-in paths, where a flop's QN drives the next flop's
  SI directly.
- The clock tree is the builder's, not the planned trunk of the plan (R9).
- The routed repair ends at +3.9 ps of hold in its own view, under its 10 ps margin, on the drain
  ready paths whose setup binds; sign-off reads +5.8 ps.
- The runs never hold all four write slots of every requester, and no run reaches the
  scheduler's second round with two writers on one bank (doc/design_review.rst); mutants survive
  there and in the return select, a clock-gate inversion, the reassembly progress store and its
  end-room reset.
- Lossless traffic holds at 85% busy only with at most 17 busy cycles in a row.
- Capture mode is not simulated, and no simulation of the layout has delays.
- The equivalence check of a deliberately broken final netlist ends without an answer rather than
  with a trace, so the layout equivalence rejects a bad netlist only by not proving it.
- Sign-off's DRC judges the deck's draw of 165 of the die's 825 windows.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. Its steps are the sign-off function
checks (lock, design, bench, mutants and coverage), the four-state reset check of the RTL, the
flow at full size to GDS, sign-off's constraint checks (sdc, constrained, exceptions) on the placed
DEF, its routed checks (placement, macros, grid, routing, parasitics and slack) on the final
layout, the project's clock report on the final layout (step `clock_report`, open: it fails on
the listed insertion miss), the scan shift through every chain and the four-state reset check of
the final netlist, the floorplan, SLVT and power-source checks, and both equivalence checks. Its
last line is `N passed, N failed`, and a step that fails but is listed in signoff/pending is
counted as open. A clean clone of commit 286548e ran it here in 71 minutes (10 passed, 0 failed);
the steps from `clock_report` on ran again on the layout of this README's figures (4 passed, 0
failed, `clock_report` open).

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
| `make ir ir-bad` | the project's static IR drop on the final layout at a whole sign-off run's power, and its bad-bump case |
| `make picture` | the layout picture above, from the final GDS |

Each stage is redone only when the content of its inputs changes. `build/` is the only output
folder and may be a link. A whole sign-off run takes about two hours at `-j 4` and up to 18.3 GB
in its main process here; run it alone on the machine (a run beside a CI run was stopped by the
out-of-memory killer once, runs/first_full_pass.rst).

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
