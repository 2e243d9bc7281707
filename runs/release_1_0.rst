Release 1.0
===========

Release 1.0 is commit c64923f. Its whole sign-off ran with the release bars in a clean clone of
that commit beside the project folder, so that the locked limits were compared, with an empty
build folder:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

The run took 88 minutes: 10 for the flow and the hand-off, 77 for sign-off and about one for
the project's checks after it. A first try with ``--release --record`` together was refused by
sign-off ("CI and releases compare figures with the record; write it in a run of your own"), so
the record was written by a run of its own (runs/closure.rst) and committed in c64923f before
this run.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  crossings    4 of 4 items passed, 321 s
   PASS  bench        15 of 15 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  equiv        6 of 6 items passed, 1047 s
   PASS  macros       11 of 11 items passed, 1220 s
   PASS  power        3 of 3 items passed, 1324 s
   PASS  parasitics   3 of 3 items passed, 1347 s
   PASS  electrical   13 of 13 items passed, 1348 s
   PASS  slack        36 of 36 items passed, 1355 s
   PASS  corners      11 of 11 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 1709 s
   PASS  rtl          7 of 7 items passed, 1873 s
   PASS  routing      6 of 6 items passed, 2754 s
   PASS  gatesim      24 of 24 items passed, 2870 s
   PASS  exceptions   3 of 3 items passed, 3975 s
   PASS  constrained  19 of 19 items passed, 3976 s
   PASS  clocks       13 of 13 items passed, 3977 s
   PASS  sdc          20 of 20 items passed, 3991 s
   PASS  drc          3 of 3 items passed, 4545 s
   PASS  mutants      2 of 2 items passed, 4581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS periconia_sfr: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

The figures of report.json equal those of run ``closure`` and of the recorded run, except the
simulator's time, so the README's table stands for this release. The project's checks after
sign-off ended as follows:

.. code-block:: text

   hand-off views in build/flow/../handoff, every read-back passed
   PASSED: every clock check
   SCAN SHIFT PASS: 16 chains, 35106 flops
   SCAN SHIFT BAD INPUTS REJECTED: chains 3 4 5 9 10
   XCHECK PASS: 566 samples, no unknown control output
   equiv-final-bad: the layout step rejected the netlist with an inverter before drain2_record[47]
   PASS worst static drop 1.85% of 0.63 V at SS on the workload, limit 3.0%
   PASSED: every floorplan and scan check

Both steps of ``make equiv-final`` ended EQUIVALENT (exit 0), and the target exited 0.

Not run or not checked
----------------------

The same as in runs/closure.rst: capture mode is not simulated and no simulation of the layout
has delays, DRC judged 165 of the die's 825 windows, the rtl check rests 706 compare points on
random cycles, and every figure that passes through a macro rests on its typical-only views.
