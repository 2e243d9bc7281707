Closure: clock trunk, scan order, shift-mode repair and the whole sign-off
=========================================================================

This run is the final layout of the block and the whole sign-off on it. Against run
``routed_sdc`` it changes three things, each at its cause:

- the core clock tree is the flow's own trunk (run clock_trunk), so the latest sink is five
  stages below the pin instead of nine;
- every scan chain is ordered again after the tree, so a hop runs to a flop of the same leaf or
  of an earlier clock arrival, and the scan-in pins need almost no hold padding;
- a new stage, ``7_4_shift``, repairs hold in the shift mode on the routed layout, for the one
  miss that the first whole run on the trunk found.

The layout is that of the flow at commit 2df54a5, built from an empty build folder with
``make final THREADS=4`` (about 9 minutes, synthesis included). A build of the same flow scripts
in a clean clone, in an earlier session on another machine, gave the same stage figures, and its
``signoff run ... --only slack`` passed 36 of 36 items. Later commits change the committed timing
models, CI and documents only.

Routed repair and the shift-mode stage
--------------------------------------

The routed repair (``7_3_eco``) and the new shift-mode stage (``7_4_shift``) each extract the
routed layout, read the parasitics back at both corners and then the SDC of their mode, and
repair in rounds. Figures are the stages' own, in ps.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
     - hold buffers added
   * - functional, routed, before repair
     - +0.7
     - 0
     - -1.8
     -
   * - functional, round 1 kept
     - +0.7
     - 0
     - +8.8
     - 471
   * - functional, round 2 kept
     - +0.7
     - 0
     - +10.1
     - 16
   * - shift mode, before repair
     - +7,640
     - 0
     - -8.1
     -
   * - shift mode, round 1 kept
     - +7,552
     - 0
     - +10.1
     - 70

The router ended with 0 violations after each repair. Global routing before detailed routing
exceeded the adjusted capacity on 6,379 gcell edges by 6,644 tracks, all of which had free
tracks left, so there is no overflow of the real capacity. The ECO stages warn that these global
routes are still in memory (GRT-1276), which is expected.

Shift-mode hold
~~~~~~~~~~~~~~~

The first whole sign-off run on the trunk (the layout without ``7_4_shift``) failed only its
slack check, on one item::

    FAIL  slack/hold/shift/FF  -0.0113 ns, s_axi_araddr[8] to u_control_regs.read_address[8]

Forty-four endpoints missed, on AXI inputs into the control registers. The shift SDC times
the functional inputs against the mean arrival of ``scan_clk`` (about 193 ps at FF), while the
AXI registers sit behind the divider's gate and see the clock about 55 ps later. The functional
repair never sees these paths in the shift mode's terms, so the stage repairs them with the shift
SDC: -8.1 ps to +10.1 ps in its own view with 70 hold buffers. Sign-off now reads +7.2 ps of hold
at FF in the shift mode, on the same bank path as the functional mode.

Hold margin on the drain ready paths
------------------------------------

Run ``routed_sdc`` ended its routed repair at +3.9 ps of hold, under the 10 ps margin, on
``drain<p>_ready`` into ``port_record_n``. The paths were read in the repair's own view (SPEF
read before the SDC, both corners) on the old layout, rebuilt in a second work tree, and on the
trunk:

.. list-table::
   :header-rows: 1

   * - figure at FF
     - builder's tree
     - trunk
   * - reference register (nearest the mean) early arrival
     - 201.0 ps
     - 189.0 ps
   * - capture register late arrival
     - 238.6 ps (``port_record_n[2]``, nine stages)
     - 219.7 ps (``port_record_n[21]``, five stages)
   * - data path from ``drain<p>_ready``
     - 56.2 ps
     - 56.4 ps
   * - hold slack
     - +4.0 ps
     - +10.9 ps

The data path did not change. The cause was the capture register's place in the tree: the
builder padded the ungated drain output registers with extra buffer levels, so they clocked late
against the port budget's reference register. On the trunk every register is five stages deep,
and the functional repair ends at +10.1 ps against its 10 ps margin. The RTL did not change.

Before and after
----------------

The standard cells, hold buffers and design area are ``make hold-cells`` on each final
database; clock figures are the project's clock report (``make final-clocks``); slack, power and
drop are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - routed_sdc
     - closure
   * - ``core_clk`` insertion, SS / FF
     - 409.8 / 263.2 ps
     - 341.4 / 239.1 ps
   * - ``core_clk`` skew, SS / FF
     - 50.4 / 48.3 ps
     - 51.1 / 39.6 ps
   * - port registers from their mean, SS / FF
     - 17.2 / 8.9 ps
     - 22.0 / 17.4 ps
   * - ``axi_clk`` insertion, SS / FF
     - 395.2 / 248.1 ps
     - 388.6 / 262.8 ps
   * - ``axi_clk_out`` arrival, SS / FF
     - 66.8 / 37.2 ps
     - 90.7 / 46.3 ps
   * - standard cells besides taps and fill
     - 159,125
     - 138,735
   * - hold buffers
     - 23,469
     - 4,360
   * - hold buffers on scan-in pins
     - 18,598
     - 504
   * - design area
     - 49,506 um2
     - 48,250 um2
   * - setup WNS, functional, SS
     - +8.0 ps
     - +4.6 ps
   * - hold WNS, functional, FF / TT / SS
     - +5.8 / +6.4 / +14.7 ps
     - +7.2 / +17.3 / +30.2 ps
   * - shift mode, setup at SS / hold at FF
     - +7.58 ns / +5.6 ps
     - +7.56 ns / +7.2 ps
   * - clock-pin slew at TT (sign-off, limit 60 ps)
     - 25.8 ps
     - 54.0 ps
   * - power on the workload, SS
     - 131.9 mW
     - 140.5 mW
   * - of which clock
     - 15.4 mW
     - 24.1 mW
   * - static drop, worst rail
     - 1.53%
     - 1.68%
   * - wire, vias
     - 1.63 m, 1.77 M
     - 1.65 m, 1.68 M

The scan order removed 18,094 of the 18,598 hold buffers on scan-in pins (97%), against the aim
of four in five. The trunk costs clock power: its 1,346 gate copies and SLVT drivers take
8.7 mW more than the builder's tree, and the clock-pin slew, sized by arrival on the leaves, now
has 6 ps of margin.

Project checks on this layout
-----------------------------

``make signoff`` runs the project's checks after sign-off (``project-checks``), and all passed:

- clock report: every check passes (figures above and in doc/integration.rst);
- scan shift through all 16 chains (35,106 flops), and the bad inputs rejected on exactly the
  broken chains 3, 4, 5, 9 and 10;
- four-state reset check of the final netlist (566 samples, no unknown control output), and its
  bad case;
- ``make equiv-final``: the placed netlist against the RTL in 28 s, then the final netlist
  against the placed one in 4 s, both EQUIVALENT; ``equiv-final-bad`` rejected an inverter
  before ``drain2_record[47]`` (exit 2 naming the port);
- ``make ir`` at this run's power: worst node 10.8 mV (1.71%) on VDD and 11.7 mV (1.85%) on
  VSS, 0.93% and 0.98% at the 99.9th percentile; ``make ir-bad`` reads 59.86% and fails as it
  must;
- ``make power-density``: 140.5 mW over the die (1.77 W/mm2) and 82.7 mW over the box of the
  frame-buffer macros (2.11 W/mm2);
- ``make check``: floorplan, SLVT (6.8% of placed cells), power sources and the unit counts, each
  with its bad input failing.

Sign-off
--------

The whole run, ``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at commit 2df54a5
(56 minutes for sign-off, beside the CI timing run of runs/ci_time.rst for its first 48),
ended::

    SIGNOFF FAIL periconia_sfr (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every check but ``rebuilt`` passed. ``rebuilt`` failed 3 of its 4 items because the committed
timing models were still those of the layout without ``7_4_shift``, whose 70 hold buffers move
the models' arcs by a few picoseconds. The models from this layout were committed (dd74616), and
its figures were not recorded.

The whole run was then repeated with the models in place: ``make signoff THREADS=4
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in a clean clone of commit 1679918, whose build folder
held only that commit's own flow from an empty start (62 minutes for sign-off). It ended::

    SIGNOFF PASS periconia_sfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` passed 4 of 4, and every figure of report.json equals the run above except the
simulator's time. ``lock`` was not applicable because the clone stood outside the folder that
holds the locked limits; it passed in the run above and in the release run. The project's checks
passed after it as well. runs/signoff.csv holds the 16 figures that it wrote (a file that the
``signoff`` command generates, committed in c64923f).

The verdict lines of that run, in the order they printed::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  bench        15 of 15 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 630 s
    PASS  crossings    4 of 4 items passed, 727 s
    PASS  macros       11 of 11 items passed, 793 s
    PASS  parasitics   3 of 3 items passed, 1114 s
    PASS  electrical   13 of 13 items passed, 1114 s
    PASS  slack        36 of 36 items passed, 1120 s
    PASS  corners      11 of 11 items passed, 1120 s
    PASS  equiv        6 of 6 items passed, 1241 s
    PASS  power        3 of 3 items passed, 2146 s
    PASS  rtl          7 of 7 items passed, 2350 s
    PASS  ir           2 of 2 items passed, 2532 s
    PASS  routing      6 of 6 items passed, 2792 s
    PASS  gatesim      24 of 24 items passed, 2795 s
    PASS  exceptions   3 of 3 items passed, 3005 s
    PASS  constrained  19 of 19 items passed, 3006 s
    PASS  clocks       13 of 13 items passed, 3006 s
    PASS  sdc          20 of 20 items passed, 3007 s
    PASS  mutants      2 of 2 items passed, 3709 s
    PASS  drc          3 of 3 items passed, 3752 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS periconia_sfr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures, which are those of the first run:

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - slack
     - functional setup +4.6, +82.2, +122.8 ps (SS, TT, FF), worst on ``drain3_ready`` into
       ``port_empty``; hold +30.2, +17.3, +7.2 ps, worst at FF on a bank's data register into
       its macro's write data; shift setup +7.56 ns at SS, hold +7.2 ps at FF
   * - clocks
     - 54.0 ps of clock-pin slew at TT; port registers within 21.6 ps of the mean ``core_clk``
       arrival at SS (limit 35.45 ps) and within 23.7 ps for ``axi_clk``
   * - power
     - 140.5 mW; internal 87.8, switching 32.0, leakage 7.2 mW; clock 24.1 mW, macros 56.7 mW
       (13.5 mW of it added from the requirements' macro figures)
   * - ir
     - 1.43% on VDD, 1.68% (10.6 mV) on VSS at the worst node
   * - mutants
     - 28 of 30 over all modules (2 others proved equivalent), 20 of 20 in control logic
   * - drc
     - passes on 165 of the die's 825 windows: no marker outside 14 rules that stock blocks break
       too, 147,958 markers in them
   * - goals
     - busy 85%, delivered 100%, read 5 cycles, die area 79,210 um2 (at most 79,300)

The two surviving mutants, as sign-off names them:

- 13: ``u_bank_scheduler.rd_grant_valid[3]`` stuck at 1 in the return select's bank match. The
  drain engine takes returned data only with its own read valid, so no port can change;
- 16: the clock of one retry-tracker gate inverted at the gate of a reassembly end entry. In
  simulation without delays the entry then loads on the falling edge with the data that it would
  load on the next rising edge, and no reader samples it in the cycle it is written.

Neither changes a port in a zero-delay simulation, so no testbench run can kill them. The
directed phases added for the others killed mutants 28, 91 and 100 of run ``routed_sdc``: packed
bursts on all four ports whose next chunks lie on one bank, which bring two writers onto one bank
in the scheduler's second round (28), and the end queue filled and wrapped on every port (91 and
100, the reassembly progress store and its end-room flag). The testbench does not count slot
occupancy, so whether every requester held all four of its slots at once is not shown.

Not run or not checked
----------------------

- Capture mode is not simulated, and no simulation of the layout has delays.
- DRC judged the deck's draw of 165 of the die's 825 windows.
- The rtl check is not a full proof: 706 of its 109,483 compare points rest on 20,000 random
  cycles; ``make equiv-final`` proves the final netlist equal to the RTL with the scan inputs at 0.
- Paths into and out of the macros, the macro power and the drop rest on the macros' typical
  views.
