Hold repair with delay cells, and the whole sign-off
====================================================

This run took the flow of commit c49f085 from the synthesized netlist to GDS with ``make final
THREADS=4`` (floorplan to GDS in 16 minutes; the netlist is that of run ``first_full_pass``, whose
synthesis inputs are unchanged), and then through the whole sign-off with ``signoff run
signoff/periconia_sfr.toml -j 4 --record`` on commit 8d290f2, alone on the machine. The layout
was built twice from the same files, once in a second work tree, and both final DEF files are
byte for byte the same.

What changed against ``first_full_pass``
----------------------------------------

- Hold repair after the tree and at global route may use the kit's delay cells HB1xp67 to
  HB4xp67, which the placement's list of barred cells keeps out of every other step.
- Every hold repair, the routed one too, pads only the ends that miss the 10 ps margin
  (``-hold_missed_only``). Before, the repair also padded ends that met it narrowly: the routed
  repair of ``first_full_pass`` added 3,888 hold buffers for 80 ends that missed.
- The static drop is one procedure for the placement stage and for the new
  ``scripts/ir_report.tcl`` (``make ir``), which takes the final layout with sign-off's
  per-instance power.
- The clock report writes its parasitics to a SPEF file and reads them back (see below).

Stages
------

Slack is the router's own, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - design area (um2)
     - note
   * - clock tree and repair
     - +1.9
     - 0
     - +9.6
     - 49,296
     - 3,224 clock buffers; 19,943 hold buffers for 19,595 ends that missed
   * - global route, before repair
     - -127.3
     - -7,355
     - -21.4
     -
     -
   * - global route, after repair
     - -118.4
     - -4,709
     - +10.0
     - 49,477
     - 3,029 hold buffers
   * - detailed route
     -
     -
     -
     -
     - 0 violations, 1.63 m of wire, 1.77 M vias
   * - routed repair
     - +4.3
     - 0
     - +10.1
     - 49,511
     - two rounds kept, 438 hold buffers

The final layout holds 159,177 standard cells besides 11,466 taps and the fill: 132,439 from the
netlist and its repair, 23,514 hold buffers and 3,224 clock buffers. Of the hold buffers 22,791
are delay cells (16,155 HB1xp67, 3,916 HB2xp67, 2,043 HB3xp67 and 677 HB4xp67) and 723 are
buffers. 18,619 of them sit on scan-in paths, traced forward from each hold buffer through further
hold buffers to an SI pin, against 25,661 in ``first_full_pass``. Against that run the layout has
14,338 standard cells fewer (-8.3%), 14,279 hold buffers fewer and 1,594 um2 less design area
(-3.1%).

Clock report
------------

``make clocks CLOCK_CHECKPOINT=8_final`` with the parasitics written and read back. It fails on
one figure, listed in signoff/pending under ``clock_report``:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - core_clk insertion, macro pins included
     - 409.8 ps (missed)
     - 263.2 ps
     - 380 ps
   * - core_clk skew
     - 50.5 ps
     - 48.2 ps
     - 60 ps
   * - core_clk port registers (1,464) from their mean
     - 17.1 ps
     - 8.9 ps
     - 25 ps
   * - axi_clk insertion
     - 395.2 ps
     - 248.1 ps
     - 450 ps
   * - axi_clk skew
     - 12.4 ps
     - 7.9 ps
     - 60 ps
   * - axi_clk_out arrival
     - 66.8 ps
     - 37.2 ps
     - 150 ps

Insertion is the latest late arrival at a register or macro clock pin, with the SDC's 5% late
derate. The figures of ``first_full_pass`` (253.9 ps) were timed on estimated wires: the
router's ``extract_parasitics`` gives the timer nothing until its result is written and read back
(tools/README.rst). Read with sign-off's own parasitics of that layout the report gave 412.8 ps.

Diagnosis. The latest sinks sit at the end of nine stages from the clock pin at the south centre:
the port (17 ps at SS), five BUFx16f levels of the builder's tree with fanouts of 1 to 10 (34 to
55 ps each), the clock gate (37 ps) and three levels under it (27 to 41 ps each). The builder
balances every branch to the gated ones, so their depth sets the insertion of the whole tree. Its
own estimate before routing was 318 to 357 ps.

Two trials from this run's placement, each through the routed repair and read by the same clock
report, did not close the gap and were not kept:

- ``ndr_half``: the upper half of the tree on the kit's non-default rule
  (``clock_tree_synthesis -keep_tree -apply_ndr half`` after repair; 44 nets): 403.2 ps at SS,
  skew 48.5 ps, and -2.8 ps of setup in the routed repair.
- ``cluster64``: leaf clusters of 64 sinks driven by BUFx16f: the port registers' mean 17.5 ps earlier (331.0 ps), but
  416.5 ps at the latest sink and 80.1 ps of skew.

A third, ``max_slew50`` (the builder aiming at 50 ps of clock slew), was stopped after the tree
stage, whose own estimate (291.5 to 354.5 ps, skew 63 ps) showed no gain at the latest sink. The
next fix is the planned trunk of R9, with the gated branches balanced below its taps.

Other project checks on this layout
-----------------------------------

``make scan-shift scan-shift-bad xcheck-netlist equiv-final``: all 16 chains shift in and out
through the delay cells (35,106 flops), the five broken chains of the bad inputs fail and only
they, no control output is unknown over 566 samples after reset, and the final netlist is proved
equal to the RTL with ``scan_en`` and ``test_mode`` at 0 (EQUIVALENT, 70 s).

Sign-off
--------

The whole ``signoff run signoff/periconia_sfr.toml -j 4 --record`` ran on this layout with the
configuration of commit 8d290f2, alone on the machine: 1 hour 56 minutes, 18.3 GB at most in its
main process. It is the first whole run to finish. Its verdict was SIGNOFF FAIL on three checks:

- ``slack``: one hold path missed at FF in both modes, by 0.75 ps in ``func`` and 0.47 ps in
  ``shift``, from ``ingress0_payload[112]`` to ``g_port[0].u_unpacker.in_dwords[112]``; the other
  73,345 ends met. Every other slack figure met: functional setup +13.1 ps (SS), +86.1 ps (TT),
  +118.0 ps (FF); hold +14.5 ps (SS) and +7.8 ps (TT); shift setup +7.58 ns.
- ``goals`` and ``record``: their three goal items passed (busy 85%, delivered 100%, read 5
  cycles) and the record wrote its 16 figures; both failed only on their rows in
  signoff/pending, which sign-off wants removed once nothing fails under them.

Every other check passed: lock, size, design, bench, structure, placement, coverage, crossings,
grid, lvs, macros, equiv, rtl, electrical, parasitics, corners, power (131.9 mW), ir (1.53%,
9.63 mV), routing (no marker), gatesim (24 of 24), exceptions, constrained, clocks (latency
358.9 ps, skew 47.8 ps, port registers 15.9 ps, clock-pin slew 25.8 ps), sdc, drc (165 of 825
windows, no marker outside 14 rules that stock blocks break too, 148,938 markers in them) and
mutants (27 of 30, 18 of 20 in control logic, as 90% of each).

Diagnosis of the hold miss. The input delays count from a register at the mean clock arrival,
which the SDC picks when it is read. Sign-off reads the SDC after its parasitics and picked
``u_retry_tracker...g_entry[2].entry_tag[12]``, whose clock arrives at 202.0 ps at FF. The routed
repair stage read the SDC before any parasitics and picked
``g_port[2].u_drain_engine.entry_data[403]``, which arrives at 215.0 ps on the same routes. The
repair thus saw the ingress path 13 ps later than sign-off does and left it at +14.6 ps. The fix
went into commit b244245: the stage extracts, reads the parasitics back, and reads the SDC after
them (run ``routed_sdc``).
