CI time: steps side by side
===========================

A clean clone ran ``.ci/run`` in 71 minutes on the CI machine, against the 30 minutes that CI
aims at. Its steps ran one after another, and one of them, ``routed``, ran sign-off's routed
checks (placement, macros, grid, routing, parasitics and slack) on the final layout, which the
whole sign-off repeats. CI now runs its steps side by side as soon as the steps that they need
have passed (ci.mk, up to three at a time), and ``routed`` was left to ``make signoff``, so that
CI judged no routed slack and no router marker. It is back in CI, as the section Routed checks
below gives.

CI still holds lock, design and bench with mutants and coverage (``function``), the flow at full
size through detailed routing to GDS (``layout``), the early run on the placed DEF (``early``),
the equivalence of the flow's last netlist (``equiv_final``), and the floorplan and scan checks
(``check``, ``scan``). The function checks need no layout, so they run beside synthesis and
placement.

Both measurements are on this machine (15 cores, 47 GB), from a clean clone with an empty build
folder, with ``make ci THREADS=4 SIGNOFF_JOBS=6`` as ``.ci/run`` calls it.

- Before: commit bb2efee, the last with sequential steps. It ran beside a whole sign-off run at
  ``-j 4`` (run closure), so its steps are slower than they would be alone. Ended ``9 passed,
  0 failed``, with ``clock_report`` open on the insertion miss of that layout.
- After: commit 6e8b107, alone on the machine, through ``bash .ci/run`` with an empty HOME. Ended
  ``14 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
   * - function (lock, design, bench, mutants, coverage)
     - 325
     - 248
   * - xcheck (four-state reset check of the RTL)
     - 1
     - 1
   * - misses (the listed testbench miss)
     -
     - 27
   * - synth
     - in layout
     - 23
   * - equiv (synthesized netlist)
     - in equiv, below
     - 30
   * - place
     - in layout
     - 86
   * - early
     - 254
     - 266
   * - check
     - 4
     - 9
   * - layout (to GDS)
     - 420
     - 330
   * - routed
     - 955
     - moved to ``make signoff``
   * - clock_report
     - 17
     - 18
   * - scan
     - 34
     - 28
   * - xnetlist
     - 7
     - 9
   * - equiv (before) or equiv_final (after)
     - 58
     - 55
   * - handoff
     -
     - 82
   * - wall time
     - 2,075
     - 552

The longest chain now is synthesis, placement, the rest of the layout and the hand-off (521 s),
and the function checks (248 s) and the early run (266 s) fit beside it. The CI machine ran the
same steps, without ``misses``, in 535 s on an earlier commit, where the hand-off step failed on
a document that lacked its pin-table section; that is the only figure of the new steps from that
machine.

Not measured: the old steps alone on this machine, and the new steps on the CI machine after the
pin-table fix.

Release 1.1
-----------

The steps of release 1.1 replace ``misses`` with ``throughput`` (tests/throughput.py, every row of
the plan's Throughput table). A clean clone of commit 15af2d2, with an empty HOME and an empty
build folder, ran ``bash .ci/run`` in 818 s of wall time (14 passed, 0 failed), beside the flow
and the start of the release sign-off in another clone, so the time is not comparable with the
figures above:

.. code-block:: text

   function       pass     456 s
   throughput     pass     131 s
   early          pass     367 s
   layout         pass     500 s
   handoff        pass     104 s
   wall time 818 s
   14 passed, 0 failed

Routed checks
-------------

The step ``routed`` runs after ``layout``: the router's marker report of the detailed route
(``make route-markers route-markers-bad``), then sign-off's slack check on the final DEF. Beside it
the step ``wiring`` runs sign-off's routing and parasitics checks (run ci_routed). As one step with
all three checks, timed alone with ``make ci CI_STEPS=routed THREADS=4 SIGNOFF_JOBS=6`` on the
release 1.2 layout (commit 34a5381) on this machine while other layouts ran at a load of 4 to 8,
it took 1326 s:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 922 s
   PASS  slack        36 of 36 items passed, 925 s
   PASS  routing      6 of 6 items passed, 1317 s
   routed         pass    1326 s

The routing check runs its strips one after another, and it waited about 6 minutes for a free job
while the six timing sessions ran. With the layout's 812 s before it, CI would have taken about
2,140 s, so the checks were split into the two steps, each in a sign-off run of its own.

A clean clone of commit 8435e1d, which has both steps, ran ``make ci THREADS=4 SIGNOFF_JOBS=4
CI_JOBS=2`` beside a whole sign-off run on the same machine. Its steps up to the layout passed:

.. code-block:: text

   xcheck         pass       1 s
   powerup        pass       6 s
   throughput     pass     209 s
   own_runs       pass      48 s
   synth          pass      93 s
   equiv          pass      55 s
   place          pass     153 s
   function       pass     629 s
   check          pass      14 s
   early          pass     509 s
   layout         pass     767 s

The two routed steps then started side by side, and memory ran out with the whole sign-off beside
them: the kernel ended the whole sign-off run's main process, and the CI run was stopped after its
routed steps had run 525 s, so that the sign-off could run again alone. A whole CI run with the two steps has not been timed. The routing
check now runs with two jobs (``WIRING_JOBS`` in ci.mk), because its strips run one after another,
which leaves the memory to the slack check's six timing sessions.

Router markers in place of the routing check
--------------------------------------------

The landing of commit 05b98a5 passed CI on the CI machine in 4,407 s. The step ``wiring`` ran
sign-off's routing check, whose strips run one after another (2,705 s into the whole sign-off of
run port_repairs_record). It was dropped, and ``routed`` now also reads the router's check of the
final database, which takes about 7 s (runs/ci_routed.rst).

A clean clone of commit 7a5616f ran ``bash .ci/run`` with an empty HOME, alone on this machine:

.. code-block:: text

   function       pass     466 s
   throughput     pass     200 s
   synth          pass      78 s
   place          pass     118 s
   early          pass     367 s
   layout         pass     649 s
   routed         pass     864 s
   handoff        pass      98 s
   wall time 1825 s
   open in signoff/pending: xnetlist
   16 passed, 0 failed

The chain of synthesis, placement, layout and ``routed`` took 1,709 s of work, and the rest was
waiting: synthesis started 55 s late behind the light steps, placement 47 s late behind the
equivalence of the synthesized netlist, and the layout 14 s late behind the early run and the
floorplan checks, with three jobs for the seventeen steps. Putting the chain first in
``CI_STEPS`` did not help: in a second run (commit 1e2432a, stopped after the layout started) make
still started ``own_runs`` and ``equiv`` before placement, which began 208 s into the run against
180 s before, since make does not take free jobs in the order of its goals. ``CI_JOBS`` is now 6,
so that no step waits for a job.

A clean clone of commit bf028c2, with six jobs, ran alone in 1,858 s (16 passed, 0 failed,
xnetlist open). No step of the chain waited (synthesis 80 s, placement 119 s, layout 697 s,
``routed`` 962 s, which add up to the wall time), but the layout and the slack check ran 48 s and
98 s slower than with three jobs, beside the early run, the function checks and the post-layout
steps. Those steps now run under ``nice -n 10`` (commit 89b619e), whose CI time was not measured.

GDS merge beside the routed slack
---------------------------------

The landing of commit 146f27f passed CI on the CI machine in 1,847 s, over the 30-minute aim. The
GDS merge took about 166 s of the layout step, and the routed step reads only the final DEF, so
the layout step now ends with the DEF and the step ``gds`` merges the GDS beside the routed step,
for the hand-off (commit ded4609).

A clean clone of commit 9790bc3 ran ``bash .ci/run`` with an empty HOME, alone on this machine:

.. code-block:: text

   synth          pass     113 s
   place          pass     138 s
   layout         pass     645 s
   routed         pass    1091 s
   gds            pass     198 s
   handoff        pass     159 s
   function       fail     504 s
   wall time 1987 s
   17 passed, 1 failed

The function step failed on sign-off's mutant bar (25 of 30 caught), which the next commit mends
in the testbench. The chain took 1,987 s, 129 s more than that of commit bf028c2: the routed step
ran 129 s longer (1,091 s against 962 s), and the gain of the GDS step (the layout step 645 s
against 697 s) did not make up for it. CI is over the 30-minute aim, and the cause of the longer
routed step was not found.

Eight threads
-------------

The flow's stages build the same layout at 4 and at 8 threads (run port_buffers), so the Makefile
and ``.ci/run`` now use 8 (commit 329ba80). A clean clone of commit a375980 ran ``bash .ci/run``
with an empty HOME, alone on this machine:

.. code-block:: text

   synth          pass      87 s
   place          pass     100 s
   layout         pass     480 s
   routed         pass    1126 s
   gds            pass     181 s
   handoff        pass     101 s
   function       pass     497 s
   early          pass     505 s
   wall time 1793 s
   18 passed, 0 failed

The chain of synthesis, placement and layout took 667 s against 896 s at 4 threads (commit
9790bc3), and the routed step 1,126 s against 1,091 s. The whole run is 7 s inside the 30-minute
aim here, which leaves no margin for a slower CI machine. Sign-off's slack check ran four of its
six timing sessions at once and the two TT sessions after them, each about 7.5 minutes, most of it
before the first report (reading the netlist and the parasitics), so the routed step is two rounds
of timing after the extraction.

``signoff run --only slack -j 8`` on the same layout (stopped once its second round had started)
also ran four timing sessions at once, the FF and TT ones first and the SS ones after them, so
more jobs do not shorten the routed step.

A clean clone of commit 72bab67, which adds the listed miss ``pool_two_streams`` to ``own_runs``,
ran alone in 1,779 s (18 passed, 0 failed; synthesis 89 s, placement 99 s, layout 461 s, routed
1,130 s), and its final DEF was identical to that of the signed-off layout of run port_buffers.

A clean clone of commit 0f6d276, the RTL with chunk lending and the three-step equivalence of
the layout netlist, ran alone in 1,693 s (18 passed, 0 failed; synthesis 82 s, placement 103 s,
layout 399 s, routed 1,109 s, ``own_runs`` 87 s with the longer ``pool_random_fill``,
``equiv_final`` 109 s), and its final DEF was identical to that of the signed-off layout of run
chunk_lending.
