Routed repair with the SDC read after the parasitics, and the whole sign-off
============================================================================

This run is the layout of commit b244245 and the whole sign-off of commit 3e46a0f on it. The
routed repair stage now extracts the routed design, reads the parasitics back and reads the SDC
after them, so that the port budgets count from the same register as sign-off's (the miss that
run ``hold_cells`` found, and its diagnosis, are in runs/hold_cells.rst). Every stage before the
routed repair is that of run ``hold_cells``: the stage inputs up to detailed routing did not
change.

The layout was built twice: once from the routed database of ``hold_cells`` in a second work tree
(the routed repair, fill and views by hand with the stage scripts, and the GDS with
``scripts/gds_merge.py``), where the whole sign-off ran, and once with ``make final THREADS=4`` in
the main build folder, which redid the routed repair, the fill and the GDS. Both final DEF files
are byte for byte the same.

Routed repair
-------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - routed, before repair (the repair's own figures)
     - -39.7
     - -359.4
     - -2.1
   * - round 1, kept
     - -4.0
     - -4.2
     - +3.9
   * - round 2, kept
     - +4.7
     - 0
     - +3.9
   * - stage report, parasitics read back
     - +4.7
     - 0
     - +3.9

The repair added 383 hold buffers. It stopped at +3.9 ps of hold, under its 10 ps margin: the
worst hold end is ``drain0_ready`` to ``g_port[0].u_drain_engine.port_record_n[2]``, whose setup
the late ready signal already binds. Design area 49,506 um2; 159,125 standard cells besides the
taps and fill (132,432 from the netlist and its repair, 23,469 hold buffers, 18,598 of them on
scan-in paths, and 3,224 clock buffers); 1.63 m of wire and 1.77 M vias with no router marker.

Before the whole run, ``signoff run ... --only slack -j 2`` on this layout passed 36 of 36 items
with +8.0 ps of setup and +5.6 ps of hold.

Project checks on this layout
-----------------------------

``make ci CI_STEPS="clock_report scan xnetlist check equiv" THREADS=4`` in the main build folder
ended ``4 passed, 0 failed`` with ``clock_report`` open:

- clock report: core_clk insertion 409.8 ps at SS (missed, listed), 263.2 ps at FF; skew 50.4 ps
  and 48.3 ps; port registers within 17.2 ps and 8.9 ps of their mean; axi_clk insertion 395.2
  ps and 248.1 ps, skew 12.4 ps and 7.8 ps; ``axi_clk_out`` at 66.8 ps and 37.2 ps;
- scan shift through all 16 chains, the five broken chains of the bad inputs failing and only
  they, the four-state check after reset, the floorplan, SLVT and power-source checks, and both
  equivalence checks (EQUIVALENT).

Sign-off
--------

The whole ``signoff run signoff/periconia_sfr.toml -j 4 --record`` ran on this layout with the
configuration of commit 3e46a0f (2 hours 18 minutes, 17.6 GB at most in its main process). For part of
it the machine also ran the main build's ``make final``, the project checks above and ``make ir``.
Its verdict: SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable: nothing frozen, no antenna rules in the kit, no rebuilt view, no hardened block, no listed fault, and the record written by this run).

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - slack
     - functional setup +8.0, +83.9, +122.3 ps (SS, TT, FF); hold +14.7, +6.4, +5.8 ps; AXI setup +24.2 ps at SS; shift setup +7.58 ns at SS, hold +14.7, +7.9, +5.6 ps (SS, TT, FF)
   * - power
     - 131.9 mW by sign-off, with the requirements' macro figures added (13.5 mW of it); internal 81.7, switching 29.8, leakage 6.9 mW; clock 15.4 mW, macros 56.7 mW
   * - ir
     - 1.53% (9.63 mV) at the worst rail
   * - clocks
     - 25.8 ps of slew; port registers within 15.9 ps of the mean core_clk arrival; latency 358.9 ps, skew 47.8 ps by sign-off
   * - drc
     - passes on 165 of the die's 825 windows: no marker outside 14 rules that stock blocks break too, 148,949 markers in them
   * - mutants
     - 27 of 30, 18 of 20 in control logic
   * - goals, record
     - busy 85%, delivered 100%, read 5 cycles; the record wrote 16 figures to runs/signoff.csv
   * - all other checks
     - pass: lock, size, design, bench, structure, placement, coverage (98.8% of lines, 97.3% of branches), crossings, grid, lvs, macros, equiv, rtl, electrical, parasitics, corners, routing, gatesim (24 of 24), exceptions, constrained, sdc

runs/signoff.csv holds the 16 figures that this run wrote with ``--record`` (a file that the
``signoff`` command generates; the record check compares later runs with it).

The verdict lines, in the order they printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 111 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  structure    7 of 7 items passed, 205 s
    PASS  placement    4 of 4 items passed, 234 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  crossings    4 of 4 items passed, 474 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 1294 s
    PASS  bench        15 of 15 items passed, 1324 s
    PASS  coverage     3 of 3 items passed, 1433 s
    PASS  rtl          7 of 7 items passed, 2400 s
    PASS  electrical   13 of 13 items passed, 2507 s
    PASS  parasitics   3 of 3 items passed, 2519 s
    PASS  slack        36 of 36 items passed, 2541 s
    PASS  corners      11 of 11 items passed, 2542 s
    PASS  macros       11 of 11 items passed, 2870 s
    PASS  power        3 of 3 items passed, 3918 s
    PASS  ir           2 of 2 items passed, 4458 s
    PASS  routing      6 of 6 items passed, 5179 s
    PASS  gatesim      24 of 24 items passed, 5304 s
    PASS  exceptions   3 of 3 items passed, 6335 s
    PASS  clocks       13 of 13 items passed, 6339 s
    PASS  constrained  19 of 19 items passed, 6340 s
    PASS  sdc          20 of 20 items passed, 6342 s
    PASS  mutants      2 of 2 items passed, 8029 s
    PASS  drc          3 of 3 items passed, 8211 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS periconia_sfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make ir`` with this run's per-instance power (131.9 mW over 336,670 instances, with the
configuration's macro additions) reads a worst node of 10.3 mV (1.63%) on VDD and 10.8 mV (1.72%)
on VSS, and 0.77% and 0.80% at the 99.9th percentile; ``make ir-bad``, with one bump a rail in
the south-west corner, reads 55.66% and fails as it must. ``make power-density`` reads 131.9 mW
over the die (1.67 W/mm2) and 79.3 mW over the box of the frame-buffer macros (39,142 um2, 2.03
W/mm2), 13.5 mW of the macros' 56.7 mW added by the configuration.

Not run or not checked
----------------------

- The clock insertion cap: the project's clock report misses it (409.8 ps at SS); sign-off's
  clocks check has no insertion cap and passes.
- Capture mode is not simulated, and no simulation of the layout has delays.
- DRC judged the deck's draw of 165 of the die's 825 windows.
- The rtl check is not a full proof: 638 of its 109,165 compare points rest on 20,000 random
  cycles; ``make equiv-final`` proves the final netlist equal to the RTL with the scan inputs at 0.
