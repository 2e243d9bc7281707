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

The picture is the final GDS of run `closure` (layout of commit 2df54a5), drawn on M4 to M7:
the 4 x 4 bank field with its mirrored macro pairs and the middle channel, the record queues on
the east side, the drain engines beside them and the ingress logic on the west.

## Targets and results

Layout and sign-off figures come from run `closure` (runs/closure.rst): the layout of commit
2df54a5, built with `make final THREADS=4` from an empty build folder, and `make signoff
THREADS=4 SIGNOFF_JOBS=4`, which runs the hand-off, the whole `signoff run
signoff/periconia_sfr.toml -j 4` and then the project's own checks. The whole sign-off with
`--record`, repeated in a clean clone of commit 1679918 with its own build, gave SIGNOFF PASS
with the same figures, and runs/signoff.csv holds them. Clock figures are the project's clock
report on that layout, and the IR and power-density figures of the project's own scripts use the
sign-off run's per-instance power.

| target | specification | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V, 5% OCV, 21 ps setup uncertainty | 709 ps | setup WNS +4.6 ps at SS, on `drain3_ready` into the drain engine (sign-off, every functional path) | met |
| AXI4-Lite clock, divided in the block | 1,418 ps | met within the same functional setup check | met |
| scan shift clock | 10 ns | setup WNS +7.56 ns at SS, hold WNS +7.2 ps at FF | met |
| hold, 8 ps uncertainty | met at every corner | functional hold WNS +7.2 ps at FF, +17.3 ps at TT, +30.2 ps at SS | met |
| port budgets (ingress 285, drain 390, time base 320, AXI 700 ps) | from the mean clock arrival | counted from the mean arrival by the SDC; all port paths meet, and the hand-off timing models meet every budget at SS, TT and FF | met |
| clock insertion, core / control | 380 / 450 ps, macro pins included | 341.4 / 388.6 ps at SS, 239.1 / 262.8 ps at FF, latest sink with the 5% late derate, by the project's clock report | met |
| skew; port registers from their mean | 60 ps; 25 ps | 51.1 ps; 22.0 ps at SS (39.6 ps; 17.4 ps at FF) | met |
| `axi_clk_out` arrival | 150 ps at every corner | 90.7 ps SS, 46.3 ps FF | met |
| sign-off clocks check (tree, clock-pin slew, port registers) | clock-pin slew at most 60 ps at TT; port registers within 5% of the period or 30 ps of their mean | 54.0 ps of slew; port registers within 21.6 ps of the mean core_clk arrival | met |
| routing | signals M1-M7, grid to M9, no DRC marker | 0 router markers, 1.65 m of wire, 1.68 M vias; sign-off routing check passes | met |
| layout DRC (the flow's KLayout deck) | no marker beyond the stock ones | passes on 165 of the die's 825 windows: no marker outside 14 rules that stock blocks break too, 147,958 markers in them | met |
| LVS | clean | passes (metal traced to every pin, macros as black boxes) | met |
| static IR drop | 3% per rail at SS | 1.68% (10.6 mV) at the worst rail by sign-off (bumps on a 40 um pitch); 1.71% on VDD and 1.85% on VSS at the worst node by the project's `make ir` | met |
| power on the workload, SS | estimate 126 mW | 140.5 mW by sign-off, with the requirements' macro figures added (13.5 mW of it); internal 87.8, switching 32.0, leakage 7.2 mW; clock 24.1 mW, macros 56.7 mW | reported, 12% over the estimate |
| macro field power density (R8) | reported | 2.11 W/mm2 over the field, 1.77 W/mm2 over the die (`make power-density`) | reported |
| SLVT share | at most 35% | 6.8% of placed standard cells (`make check`) | met |
| outline | 1.3:1, 63% starting utilization, die at most 79,300 um2 | 320.98 x 246.78 um (1.301), 79,210 um2; 66% after routing | met |
| ingress load | at least 85% busy | 85% (`bench_ingress_busy_pct`) | met |
| frames delivered intact | 100% | 100% (`bench_delivered_pct`) | met |
| farthest-bank read | at most 5 cycles | 5 (`bench_read_latency_cycles`) | met |
| coverage | 90% of lines and branches | 98.8% of lines, 97.5% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (2 others proved equivalent), 20 of 20 in control logic | met |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass (rtl: 706 of 109,483 compare points rest on 20,000 random cycles, not a proof); `make equiv-final` EQUIVALENT in two chained proofs | met |
| size | about 85,000 cells; planned size 116,268 at `LANES = 4` (doc/plan.rst, Size) | 116,268 synthesized cells (sign-off's count), 35,106 of them flops; 138,735 standard cells after layout, 4,360 of them hold buffers | at the planned size, 1.37 times the requirements' estimate |

The lane count was chosen after trial synthesis: 144,146 cells at LANES = 16, 120,509 at 8 and
106,287 at 4 (before the timing fixes). LANES = 4 is nearest the requirements' 85,000 cells. Most
of the state is per port and not per lane, so the lane count moves the size less than the plan
assumed. The plan's size table splits the 116,268 cells by unit; the plan gave no estimate per
unit before synthesis, so the comparison with the estimate is for the whole block only.

Closure took the core clock insertion from 409.8 ps to 341.4 ps with a clock trunk built by
script (runs/clock_trunk.rst), and the hold buffers on scan-in pins from 18,598 to 504 by
ordering the chains after the tree (runs/closure.rst).

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 820e3f0, the last change to `rtl/` (the forwarded clock's
own gate, for the clock report's `axi_clk_out` miss). Any later RTL change needs a reason from a
report, a review or a failing test, and names it in its commit. No later commit changed `rtl/`.

Closed (run `closure`, layout of commit 2df54a5):

- the specification, the interface, integration notes and the review table (doc/);
- the Murphi models of the retry protocol and of the tracker pipeline (`make model`, outside CI);
- the full RTL at `LANES = 4`, frozen; the self-checking testbench with twelve sign-off runs, all
  passing in Verilator and in the four-state simulator, at 98.8% line and 97.5% branch coverage,
  with 28 of 30 mutants and 20 of 20 in control logic caught;
- the flow from synthesis to GDS at full size: the core clock trunk and the `axi_clk` tree,
  scan chains ordered after the tree, global and detailed routing on M2 to M7 with no router
  marker, routed repair in the functional and the shift mode, fill, and the final DEF, netlist
  and GDS;
- the hand-off views (`make handoff`): GDS, netlists, SDC of each mode, SPEF, LEF abstract,
  timing models at SS, TT and FF, floorplan DEF and pin table, each read back by the tool that
  takes it in; the LEF and models are committed under views/;
- the project's own layout checks: the clock report (insertion, skew, port-register spread,
  `axi_clk_out`), the scan shift through all 16 chains, the four-state reset check of the final
  netlist, the equivalence of the synthesized and of the final netlist with the RTL, and the
  static IR drop at sign-off's power, all passing;
- signoff/pending is empty.

Signed off: the whole sign-off on this layout gave SIGNOFF PASS (28 passed; frozen, antenna,
levels, faults and record not applicable, and lock not applicable in that clone because it stood
outside the folder that holds the locked limits; lock passed in the first run on this layout).
Every target of the specification is met.

Release 1.0 is commit c64923f: its whole sign-off with the release bars, in a clean clone with
an empty build folder and the locked limits compared, gave SIGNOFF PASS (30 passed, record and
lock included), and the project's checks after it passed (runs/release_1_0.rst). Later commits
change documents and run records only.

Open: nothing is listed in signoff/pending.

Weaknesses found and not mended:

- The testbench run `aligned_bursts` fails on the RTL as it stands and is kept as a listed miss
  (tests/run_bench.sh, a CI step of its own): packed 9-dword frames in 17-cycle busy runs, with
  the next chunks of all four ports on one bank, lose words. A writer queue of eight words would
  carry them, for about 3,400 more flops.
- Two mutants survive and no zero-delay run can kill them: the return select's
  `rd_grant_valid[3]` stuck at 1 (the drain takes returned data only with its own valid) and an
  inverted clock at one reassembly end entry's gate (the entry loads half a cycle early with the
  same data). doc/design_review.rst gives both.
- The testbench does not count slot occupancy, so R16's four slots of every requester are not
  shown for writers 1 to 3 or for readers.
- The margins are thin in places: +4.6 ps of setup at SS on the drain ready path (+0.7 ps in the
  router's own view), +7.2 ps of hold at FF into a macro's write data, which rests on the macro's
  typical-only view, and 54.0 ps of clock-pin slew against 60.
- The trunk takes 24.1 mW of clock power, 8.7 mW more than the placer's tree, and the block draws
  140.5 mW against the plan's estimate of 126 mW.
- Capture mode is not simulated, and no simulation of the layout has delays.
- Sign-off's DRC judges the deck's draw of 165 of the die's 825 windows.
- At LANES = 16 the drain path would lose about 4.6% of the workload's dwords; the design is
  built at LANES = 4.
- A reader slot whose bank is written over and over has no starvation bound (no deadlock).
- RTL assertions can fire at time 0 from a random two-state start, before reset acts.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. Its steps run side by side as their
inputs allow (ci.mk): the sign-off function checks (lock, design, bench, mutants and coverage),
the four-state reset check of the RTL, the listed testbench miss, synthesis and its equivalence
with the RTL, placement, sign-off's early run on the placed DEF, the floorplan, SLVT,
power-source and unit-count checks, the flow at full size to GDS, the project's clock report on
the final layout, the scan shift through every chain, the four-state reset check of the final
netlist, the equivalence of the final netlist, and the hand-off views with their read-backs. Its
last line is `N passed, N failed`, and a step that fails but is listed in signoff/pending is
counted as open. A clean clone of commit 6e8b107 ran it here in 552 s (14 passed, 0 failed);
runs/ci_time.rst has the step times before and after the steps were run side by side.

| command | what it does |
|---|---|
| `make final` | synthesis and every layout stage to `build/flow/8_final.{def,v,gds}` |
| `make place`, `make cts`, `make route`, `make eco`, `make shift-eco` | the flow up to one stage |
| `make bench` | every testbench run in Verilator, the listed miss included (`--four-state` through tests/run_bench.sh) |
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
| `make picture` | the layout picture above, from the final GDS |

Each stage is redone only when the content of its inputs changes. `build/` is the only output
folder and may be a link. From an empty build folder, `make final THREADS=4` takes about 9
minutes here and `make signoff THREADS=4 SIGNOFF_JOBS=4` about an hour, the whole sign-off run
most of it. Run a whole sign-off alone or beside light work only: its main process has reached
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
