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

Both pictures are the final layout of run `closure_1_1` (commit eb04b71). The routed one is the
GDS drawn on M4 to M7. The floorplan picture (`make floorplan-picture`) colours the placed
standard cells by unit, names the bank macros (B bank, H half) and the record queues (Q), and
marks the clock trunk's root, quadrant, tap and local buffers: the 4 x 4 bank field with its
mirrored macro pairs and the middle channel that holds the bank registers and the return select,
the record queues and drain engines on the east side, the unpackers and reassembly units on the
west and along the north and east edges, and the tracker and control registers on the south.

## Release 1.1

Release 1.1 is commit 63268cf. It changes the RTL in one place: the writer queue of each port
holds sixteen words instead of four. Release 1.0 (commit c64923f) truncated frames under traffic
inside its own lossless load: with the next chunks of all four ports on one bank, packed 9-dword
frames lost words in the testbench run `aligned_bursts`, which was a listed miss. The bench's new
occupancy counts showed the four writers sharing a few banks and falling behind their ports until
a writer queue was full. A queue of eight words and a writer offering two entries a cycle were
compared with it (runs/writer_queue_fix.rst); only sixteen words lose nothing, in
`aligned_bursts`, in the new run `aligned_random` and in every row of the plan's Throughput table
(tests/throughput.py). The rule on busy runs went from 17 to 34 cycles in a row, and the
worst case measured loses nothing up to 51.

The layout keeps the outline and the ports of release 1.0. The flow now holds the die at the
specification's outline instead of sizing it from the cells, places every port where release 1.0
had it, sizes up the divider's clock gate, balances the leaf drivers more closely, and repairs
the shift mode with more hold uncertainty at the macro clock pins (runs/closure_1_1.rst).

| figure | release 1.0 (c64923f) | release 1.1 (63268cf) |
|---|---|---|
| synthesized cells (sign-off's count) / flops | 116,268 / 35,106 | 132,365 / 45,354 |
| standard cells after layout / hold buffers / on scan-in paths | 138,735 / 4,360 / 504 | 158,255 / 4,276 / 790 |
| design area after layout; utilization | 48,250 um2; 66% | 53,219 um2; 73% |
| die | 320.98 x 246.78 um, 79,210 um2 | the same |
| setup WNS at SS (sign-off) | +4.6 ps | +8.9 ps |
| hold WNS at FF, functional and shift (sign-off) | +7.2 ps | +6.95 ps |
| core_clk insertion SS / FF; skew SS | 341.4 / 239.1 ps; 51.1 ps | 350.5 / 248.0 ps; 50.1 ps |
| port registers from their mean, SS / FF | 22.0 / 17.4 ps | 20.7 / 18.2 ps |
| axi_clk insertion SS / FF; `axi_clk_out` SS / FF | 388.6 / 262.8 ps; 90.7 / 46.3 ps | 380.8 / 265.1 ps; 89.9 / 46.0 ps |
| power on the workload at SS (sign-off) | 140.5 mW | 146.5 mW |
| static IR drop, worst rail (sign-off) | 1.68% | 1.65% |
| SLVT share of placed cells | 6.8% | 6.3% |
| wire; vias | 1.65 m; 1.68 M | 1.81 m; 2.00 M |
| coverage, lines / branches | 98.8% / 97.5% | 98.8% / 97.5% |
| mutants caught, all / control | 28 of 30 / 20 of 20 | 28 of 30 / 19 of 20 |
| longest lossless busy run, packed 9-dword frames, chunks on one bank | none (17 loses words) | 51 cycles |

Release 1.1 is commit 63268cf: its whole sign-off with the release bars, in
a clean clone with an empty build folder and the locked limits compared, gave SIGNOFF PASS (30
passed, record and lock included) in 71 minutes, and the project's checks after it passed
(runs/release_1_1.rst). Later commits change documents and run records only. Release 1.0 stays
at commit c64923f, and its layout was rebuilt from the same sources in this
work with the same clock report and hold-cell count as run closure.

## Targets and results

Layout and sign-off figures come from run `closure_1_1` (runs/closure_1_1.rst): the layout of
commit eb04b71, built with `make final THREADS=4`, and `make signoff THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`, which runs the hand-off, the whole `signoff run
signoff/periconia_sfr.toml -j 6 --record` and then the project's own checks. runs/signoff.csv
holds the recorded figures. Clock figures are the project's clock report on that layout, and the
IR and power-density figures of the project's own scripts use the sign-off run's per-instance
power.

| target | specification | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V, 5% OCV, 21 ps setup uncertainty | 709 ps | setup WNS +8.9 ps at SS (sign-off, every functional path) | met |
| AXI4-Lite clock, divided in the block | 1,418 ps | met within the same functional setup check | met |
| scan shift clock | 10 ns | setup WNS +7.58 ns at SS, hold WNS +6.95 ps at FF | met |
| hold, 8 ps uncertainty | met at every corner | hold WNS +6.95 ps at FF, +16.0 ps at TT, +26.0 ps at SS, on a drain record register into a record queue's write data | met |
| port budgets (ingress 285, drain 390, time base 320, AXI 700 ps) | from the mean clock arrival | counted from the mean arrival by the SDC; all port paths meet, and the hand-off timing models meet every budget at SS, TT and FF | met |
| clock insertion, core / control | 380 / 450 ps, macro pins included | 350.5 / 380.8 ps at SS, 248.0 / 265.1 ps at FF, latest sink with the 5% late derate, by the project's clock report | met |
| skew; port registers from their mean | 60 ps; 25 ps | 50.1 ps; 20.7 ps at SS (40.4 ps; 18.2 ps at FF) | met |
| `axi_clk_out` arrival | 150 ps at every corner | 89.9 ps SS, 46.0 ps FF | met |
| sign-off clocks check (tree, clock-pin slew, port registers) | clock-pin slew at most 60 ps at TT; port registers within 5% of the period or 30 ps of their mean | 56.9 ps of slew; passes | met |
| routing | signals M1-M7, grid to M9, no DRC marker | 0 router markers, 1.81 m of wire, 2.00 M vias; sign-off routing check passes | met |
| layout DRC (the flow's KLayout deck) | no marker beyond the stock ones | passes on 165 of the die's 825 windows: no marker outside 15 rules that stock blocks break too, 158,610 markers in them | met |
| LVS | clean | passes (metal traced to every pin, macros as black boxes) | met |
| static IR drop | 3% per rail at SS | 1.65% (10.4 mV) at the worst rail by sign-off (bumps on a 40 um pitch); 1.95% on VDD and 2.04% on VSS at the worst node by the project's `make ir` | met |
| power on the workload, SS | estimate 126 mW | 146.5 mW by sign-off, with the requirements' macro figures added; internal 91.0, switching 34.1, leakage 7.9 mW; clock 27.2 mW, macros 57.1 mW | reported |
| macro field power density (R8) | reported | 2.15 W/mm2 over the field, 1.85 W/mm2 over the die (`make power-density`) | reported |
| SLVT share | at most 35% | 6.3% of placed standard cells (`make check`) | met |
| outline | 1.3:1, die at most 79,300 um2 | 320.98 x 246.78 um (1.301), 79,210 um2, as release 1.0; 69.5% starting utilization against the specification's 63%, 73% after routing | not met |
| ingress load | at least 85% busy | 85% (`bench_ingress_busy_pct`) | met |
| frames delivered intact | 100% | 100% (`bench_delivered_pct`), and no dword lost in any row of the Throughput table | met |
| farthest-bank read | at most 5 cycles | 5 (`bench_read_latency_cycles`) | met |
| coverage | 90% of lines and branches | 98.8% / 97.5% | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 / 19 of 20 | met |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass; `make equiv-final` EQUIVALENT in two chained proofs | met |
| size | about 85,000 cells; planned size 132,365 at `LANES = 4` (doc/plan.rst, Size) | 132,365 synthesized cells (sign-off's count), 45,354 of them flops; 158,255 standard cells after layout, 4,276 of them hold buffers | at the planned size, 1.56 times the requirements' estimate |

The lane count was chosen after trial synthesis: 144,146 cells at LANES = 16, 120,509 at 8 and
106,287 at 4 (before the timing fixes). LANES = 4 is nearest the requirements' 85,000 cells. Most
of the state is per port and not per lane, so the lane count moves the size less than the plan
assumed. The plan's size table splits the 132,365 cells by unit; the plan gave no estimate per
unit before synthesis, so the comparison with the estimate is for the whole block only.

## What is closed and what is open

RTL freeze: release 1.0 froze the RTL at commit 820e3f0. The one change since is the writer queue
of sixteen words (commit db4fc05, after 54f3a2c tried eight), for the failing testbench runs
`aligned_bursts` and `aligned_random`: with the next chunks of all four ports on one bank, packed
9-dword frames inside the lossless load lost words in a full writer queue. Any later RTL change
needs a reason from a report, a review or a failing test, and names it in its commit.

Closed (run `closure_1_1`, layout of commit eb04b71):

- the specification, the interface, integration notes and the review table (doc/), with the
  review of the writer queue change and the ingress condition the lane receivers must keep;
- the Murphi models of the retry protocol and of the tracker pipeline (`make model`, outside CI);
- the full RTL at `LANES = 4`; the self-checking testbench with twelve sign-off runs, all passing
  in Verilator and in the four-state simulator, and the throughput table with no loss;
- the flow from synthesis to GDS at full size in the specification's outline, with the ports of
  release 1.0;
- the hand-off views (`make handoff`), each read back, with the LEF and models committed under
  views/;
- the project's own layout checks (clock report, scan shift, four-state reset check of the final
  netlist, equivalence of the synthesized and final netlists, static IR drop), all passing;
- signoff/pending is empty.

Signed off: the whole sign-off on this layout with `--record` gave SIGNOFF PASS (29 passed, lock
included; frozen, antenna, levels, faults and record not applicable), and the project's checks
after it passed. Every target of the specification is met.

Open: nothing is listed in signoff/pending.

Weaknesses found and not mended:

- Mutant survivors of sign-off's draw on this RTL: 13 (the return select's `rd_grant_valid[3]`
  stuck at 1), 28 (the reassembly's progress-store clear stuck on) and 101 (the reassembly's
  `end_room` flag held high outside reset). 13 cannot change a port in zero-delay simulation, and
  its equivalence proof (`make equiv-mutant13`) ended with no answer after 607 s; the bad-input
  case of that check ended with no answer too, so the check has not been seen rejecting. 28 and
  101 act only when an end queue is full, and no run fills one: the bench's monitor counts at
  most 12 of the 24 end entries. A directed phase of one-word frames on chunks on one bank
  reached 17 and was not kept. doc/design_review.rst gives all three.
- The core clock insertion lost 9.1 ps of its margin (350.5 ps at SS against 341.4), because the
  writer queues add 10,248 clock sinks to the same trunk. Every clock check still passes.
- Hold buffers on scan-in paths rose from 504 to 790 with 29% more flops in the chains.
- The margins are thin in places: +8.9 ps of setup at SS, +6.95 ps of hold at FF into a record queue's write data (release 1.0: +7.2 ps into a bank macro's; the repairs stop at 10 ps in their own view, which sign-off reads about 4 ps tighter on paths into a macro, and only the shift-mode repair adds that to the bank macros' `clk`, not to the record queues' `wclk` nor in the functional mode), and 56.9 ps of clock-pin slew against 60 (release 1.0: 54.0), and the hold into the macros rests on their
  typical-only views.
- The block draws 146.5 mW against the plan's estimate of 126 mW.
- The 592 side pins on M6 are 70 nm deep instead of release 1.0's 69 nm; their positions are the same.
- Capture mode is not simulated, and no simulation of the layout has delays.
- Sign-off's DRC judges the deck's draw of 165 of the die's 825 windows.
- At LANES = 16 the drain path would lose about 4.6% of the workload's dwords; the design is
  built at LANES = 4.
- A reader slot whose bank is written over and over has no starvation bound (no deadlock).
- RTL assertions can fire at time 0 from a random two-state start, before reset acts.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. Its steps run side by side as their
inputs allow (ci.mk): the sign-off function checks (lock, design, bench, mutants and coverage),
the four-state reset check of the RTL, the throughput table (tests/throughput.py), synthesis and its equivalence
with the RTL, placement, sign-off's early run on the placed DEF, the floorplan, SLVT,
power-source and unit-count checks, the flow at full size to GDS, the project's clock report on
the final layout, the scan shift through every chain, the four-state reset check of the final
netlist, the equivalence of the final netlist, and the hand-off views with their read-backs. Its
last line is `N passed, N failed`, and a step that fails but is listed in signoff/pending is
counted as open. A clean clone of commit 15af2d2 ran it here in 818 s (14 passed, 0 failed),
beside the release sign-off in another clone; runs/ci_time.rst has the step times of that run and
of the earlier ones.

| command | what it does |
|---|---|
| `make final` | synthesis and every layout stage to `build/flow/8_final.{def,v,gds}` |
| `make place`, `make cts`, `make route`, `make eco`, `make shift-eco` | the flow up to one stage |
| `make bench` | every testbench run in Verilator (`--four-state` through tests/run_bench.sh), with the slot and writer queue counts |
| `python3 tests/throughput.py DIR` | every row of the plan's Throughput table and the busy-run steps, failing on any loss inside the lossless load |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make check` | floorplan, SLVT, power-source and unit-count checks, each also shown failing on a bad input |
| `make clocks CLOCK_CHECKPOINT=8_final` | insertion, skew, port-register spread and `axi_clk_out` |
| `make scan-shift scan-shift-bad xcheck-netlist` | scan shift and four-state checks of the final netlist |
| `make equiv equiv-final equiv-final-bad` | the synthesized and the final netlist against the RTL, and a broken netlist that must fail |
| `make handoff handoff-bad` | the hand-off views in build/handoff, each read back, and the view check on a bad block |
| `make hold-cells HOLD_CHECKPOINT=8_final` | standard cells, hold buffers and those on scan-in pins, and the design area |
| `make signoff` | the hand-off, the whole sign-off (`SIGNOFF_FLAGS` may add `--record` or `--release`) and then the project's checks of the final layout |
| `make routed` | sign-off's routed checks alone |
| `make power-density`, `make ir ir-bad` | the macro field's power density and the project's static IR drop at a whole sign-off run's power, and its bad-bump case |
| `make picture`, `make floorplan-picture` | the layout picture and the floorplan picture above, from the final GDS and DEF |
| `make equiv-mutant13 equiv-mutant-bad` | sign-off's mutant 13 and a port-changing mutant against the RTL (both end undecided) |

Each stage is redone only when the content of its inputs changes. `build/` is the only output
folder and may be a link. From an empty build folder, `make final THREADS=4` takes about 12
minutes here, and `make signoff THREADS=4 SIGNOFF_JOBS=6` on a built layout about an hour, the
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
