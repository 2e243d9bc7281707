Release 1.1
===========

Release 1.1 is commit 63268cf. Its whole sign-off ran with the release bars in a clean clone of
that commit beside the project folder, so that the locked limits were compared, with an empty
build folder:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

The run took 71 minutes, from synthesis to the last project check, beside the CI run of
commit 15af2d2 in another clone for its first 14 minutes. The record of the figures was written by a run of its own on the same layout (run
closure_1_1) and committed in 63268cf before this run, because sign-off takes ``--release`` and
``--record`` only in runs of their own.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  bench        15 of 15 items passed, 98 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  crossings    4 of 4 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 832 s
   PASS  lvs          7 of 7 items passed, 859 s
   PASS  macros       11 of 11 items passed, 1038 s
   PASS  electrical   13 of 13 items passed, 1056 s
   PASS  parasitics   3 of 3 items passed, 1061 s
   PASS  slack        36 of 36 items passed, 1070 s
   PASS  corners      11 of 11 items passed, 1070 s
   PASS  power        3 of 3 items passed, 1441 s
   PASS  rtl          7 of 7 items passed, 1802 s
   PASS  gatesim      24 of 24 items passed, 1833 s
   PASS  ir           2 of 2 items passed, 1900 s
   PASS  routing      6 of 6 items passed, 2581 s
   PASS  drc          3 of 3 items passed, 3160 s
   PASS  exceptions   3 of 3 items passed, 3248 s
   PASS  constrained  19 of 19 items passed, 3250 s
   PASS  clocks       13 of 13 items passed, 3250 s
   PASS  sdc          20 of 20 items passed, 3251 s
   PASS  mutants      2 of 2 items passed, 3291 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS periconia_sfr: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

The figures of report.json equal those of the recorded run of closure_1_1 (sign-off's record
check, 18 of 18 items), so the README's table stands for this release:

.. code-block:: text

   figures: ... synth_cells=1.3236e+05 die_area_um2=79210 ... wire_length_um=1.8088e+06 power_mw=146.51 period_ns=0.709 setup_slack_ns=0.008902 hold_slack_ns=0.00695 ...

The project's checks after sign-off ended as follows:

.. code-block:: text

   hand-off views in build/flow/../handoff, every read-back passed
   PASSED: every clock check
   SCAN SHIFT PASS: 16 chains, 45354 flops
   SCAN SHIFT BAD INPUTS REJECTED: chains 3 4 5 9 10
   XCHECK PASS: 566 samples, no unknown control output
   equiv-final-bad: the layout step rejected the netlist with an inverter before drain2_record[16]
   PASS worst static drop 2.04% of 0.63 V at SS on the workload, limit 3.0%
   PASSED: every floorplan and scan check

Both steps of ``make equiv-final`` ended EQUIVALENT (exit 0), and the target exited 0.

Views
-----

The run's ``make handoff`` wrote the GDS, both netlists, the SDC of each mode, the SPEF, the LEF
abstract, the timing models at SS, TT and FF, the floorplan DEF and the pin table, and read each
back. Sign-off's ``rebuilt`` check found the LEF and the three timing models equal to those
committed under views/ in the release commit.

Not run or not checked
----------------------

Capture mode is not simulated and no simulation of the layout has delays. DRC judged 165 of the
die's 825 windows. The rtl check rests 709 of 140,227 compare points on random cycles. Every
figure that passes through a macro rests on its typical-only views. Mutant 13's equivalence with
the RTL is undecided (``make equiv-mutant13``), and mutants 28 and 101 survive (see the design
review record). Release 1.0 stays buildable from commit c64923f; this session rebuilt its layout
with ``make final THREADS=4`` from the same sources (commit 75f2b37, which changes documents
only) and its clock report and hold-cell count equalled run closure's.
