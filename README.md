# Periconia-SFR

Periconia-SFR is the SAS 24G SSP frame reassembler and retry tracker of a storage protocol analyzer.
Four 128-bit ingress ports deliver one packet a cycle each. The block realigns and CRC-checks every
frame of every stream, stores it in a 64 KB buffer of 32 `fakeram_256x64` macros, tracks ACK, NAK,
RRDY credit and retransmissions for every lane direction, and sends each finished frame with a
64-bit record on one of four valid/ready drain ports, through record queues in four
`fakeregfile_128x64` macros. Configuration and counters sit behind AXI4-Lite at half the core clock.
It is one flat level, `periconia_sfr`, on ASAP7 at 1.41 GHz, built here with `LANES = 4`.

![Placed layout](doc/layout.png)

The picture is the placed design of run `lanes4_placement` (commit 0adb9f9): the 4 x 4 bank field
with its mirrored macro pairs and the middle channel, the record queues on the east side.

## Targets and results

Figures come from commit 0adb9f9: the testbench figures from `tests/run_bench.sh`, the layout from
run `lanes4_placement` (runs/lanes4_placement.rst). The mutant figure comes from the sign-off
function checks of `make ci` at commit 87f8269, whose RTL differs only in the depth of the tracker's
status FIFO. The flow ends at
detailed placement, so nothing that needs a clock tree, routing or GDS is measured yet.

| target | specification | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup WNS +0.3 ps, TNS 0 after placement, ideal clocks | met at placement; propagated and routed slack open |
| AXI4-Lite clock, divided in the block | 1,418 ps | generated on the divider's clock gate, timed with the core clock | timed at placement |
| scan shift clock | 10 ns | shift SDC, case analysis per mode | not yet timed after layout |
| hold at FF, 8 ps uncertainty | met | not judged (no clock tree) | open |
| port budgets (ingress 285, drain 390, time base 320, AXI 700 ps) | from the mean clock arrival | in the SDC, counted from the mean clock arrival (at_mean_arrival); `signoff --early` passes sdc, constrained, exceptions | final check needs the clock tree |
| clock insertion, core / control | 380 / 450 ps, macro pins included | not measured (no tree) | open |
| skew, port registers | 60 ps, 25 ps of their mean | not measured (no tree) | open |
| SLVT share | at most 35% | 5.8% of placed cells | met |
| outline | 1.3:1, 63% starting utilization | 320.54 x 246.51 um (1.300), 63.2% | met |
| pins and layers | ingress west, drain east, the rest south; M4/M6 sides, M5 south | 1,520 pins on plan (`scripts/check_floorplan.py`) | met |
| routing layers | signals M1-M7, grid to M9 | layer settings checked; nothing routed | open |
| static IR drop | 3% per rail | not measured by sign-off | open |
| ingress load | at least 85% busy | 85% (`bench_ingress_busy_pct`) | met |
| frames delivered intact | 100% | 100% (`bench_delivered_pct`) | met |
| farthest-bank read | at most 5 cycles | 5 (`bench_read_latency_cycles`) | met |
| size | about 85,000 cells | 115,010 cells at LANES = 4 (runs/lanes4_placement.rst) | over; see below |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30 over all modules; the control draw passes | open |

The lane count was chosen after trial synthesis: 144,146 cells at LANES = 16, 120,509 at 8 and
106,287 at 4 (before the timing fixes). LANES = 4 is nearest the planned 85,000 cells and the only
count within what a whole sign-off run fits on this machine. Most of the state is per port and not
per lane, so the lane count moves the size less than the plan assumed.

## What is closed and what is open

Closed at commit 0adb9f9:

- the specification (doc/plan.rst), the interface (doc/interface.rst), integration notes and the
  review table (doc/design_review.rst, R1 to R17);
- the Murphi models of the retry protocol and of the tracker pipeline (`make model`, outside CI,
  about 7 minutes);
- the full RTL at `LANES = 4`, and the self-checking testbench: all ten runs pass in Verilator and
  in the four-state simulator, and the sign-off bench check passes;
- the four-state reset check (`make xcheck`) and the equivalence of the synthesized netlist with
  the RTL (`make equiv`);
- synthesis, floorplan, scan swap, power grid, placement and scan stitching, meeting 709 ps at the
  slow corner after placement; `signoff run --early` on the placed DEF.

Open, each listed in signoff/pending:

- mutants: 24 of 30 caught over all modules, against 26;
- the clock trees, routing, GDS and the whole sign-off run, with slack, hold, clocks, IR drop,
  DRC and LVS;
- the project's clock report (insertion, skew, port-register spread and the `axi_clk_out`
  arrival limit), which needs a clock tree;
- the size, 115,010 cells against the specification's 85,000;
- the locked limits give a planned size of 170,000 cells, twice the specification's 85,000.

Not signed off: no run has given SIGNOFF PASS.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off function checks with mutants,
the four-state reset check, the flow at full size through placement, `signoff run --early` on the
placed DEF, the floorplan, scan and SLVT checks, and the equivalence check. Its last line is
`N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | synthesis and every layout stage to `build/flow/5_3_place.def` |
| `make bench` | the ten testbench runs in Verilator (`--four-state` through tests/run_bench.sh) |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make check` | floorplan, scan and SLVT checks, each also shown failing on a bad input |
| `make early`, `make signoff` | the sign-off command, early or whole |
| `make picture` | the layout picture above, from the placed DEF |

Each stage is redone only when the content of its inputs changes. `build/` is the only output
folder and may be a link.

The project needs the machine's `signoff` command, which is its sign-off, and the team's
synthesis, layout, simulation and equivalence tools with OpenROAD, Verilator and the ASAP7 kit;
tools/README.rst names them, their versions and which step each runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `periconia_sfr` |
| models/ | behavioural models of the two macros and of the clock-gate cell |
| tb/, tests/ | testbench, generated cases (tests/cases/, with their generator tests/gen_cases.py) |
| model/ | Python reference model and the Murphi models |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | layout stage scripts and settings |
| scripts/ | project checks, signatures, clock report |
| signoff/ | sign-off configuration, locked limits, open items |
| tools/ | everything that names the team's tools |
| doc/, runs/ | documents and run records |
