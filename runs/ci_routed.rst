ci_routed
=========

CI lays the design out at full size through detailed routing, and must fail on negative slack or
a router marker that signoff/pending does not list. Since its steps were run side by side
(ci_time), no step judged the routed layout. The routed checks ran only by hand (``make routed``)
or in the whole sign-off. The steps that stayed could not see a routed miss:

- the detailed route wrote its markers to ``reports/route_drc.rpt``, which nothing read;
- both routed repairs print their worst slack and go on whatever it is;
- the hand-off check compares the hand-off views' worst slack with the layout's, which agrees at
  either sign;
- the early run judges the placed DEF, before the tree, routing and repair.

A layout that ended at -10 ps of setup, or with a few spacing markers, would have passed every CI
step, and release 1.2 keeps only +5.4 ps of setup and +5.67 ps of hold.

Fix
---

CI has the step ``routed`` after ``layout``, first among the steps that need the layout. It runs:

- ``make route-markers route-markers-bad``: scripts/route_markers.py fails on any marker in the
  detailed route's report and in the router's check of the final database
  (flow/route_check.tcl, the router in its check-only mode, which routes nothing), and on a report
  that is missing or that it cannot read. The second report covers the wiring of both routed
  repairs and of fill, which the first does not. It is shown failing on a report with one Metal
  Spacing marker (tests/cases/route_drc_bad.rpt) and on a missing report;
- sign-off's ``slack`` check on the final DEF, in a sign-off run of its own. It covers setup,
  hold, recovery, removal, gating and pulse width in both modes at SS, TT and FF.

A failure that signoff/pending lists, by the step's name or by sign-off's own key, does not fail
CI, as for every other step. The placement, macro, grid and routing checks of ``make routed`` stay
out of CI and run in the whole sign-off.

The first version had a second step, ``wiring``, with sign-off's routing and parasitics checks
beside ``routed``. On the release 1.2 layout the three sign-off checks passed in 1326 s as one
step (runs/ci_time.rst), and with the layout's 812 s before it CI was estimated at about 2,140 s.
Split into two steps, CI passed on the CI machine in 4,407 s at the landing of commit 05b98a5,
against the 30-minute aim. The routing check runs its strips one after another, and in the whole
sign-off of run port_repairs_record it ended 2,705 s into the run. The router's check of the final
database gives the markers of the same wiring in about 7 s with 4 threads, so ``wiring`` was
dropped and the routing check left to the whole sign-off.

The sign-off configuration takes the routed DEF from the entry ``final_def`` of its ``[vars]``,
so that ``-D final_def=PATH`` judges another layout without a second configuration.

Bad input on release 1.2's layout
---------------------------------

The first ``make routed-bad``, with the step ``wiring``, copied the final layout with three faults (scripts/routed_bad.tcl), in the
router on the final database and its routed parasitics, and wrote the DEF to
``build/flow/routed_bad``:

- the worst setup path at the slow corner gets its cells on the slowest flavour, one at a time,
  until it misses. One cell was enough;
- the worst hold paths are scan hops without a hold buffer. The fastest flavour on the data cells
  of the worst one left it at +4.8 ps, so the capture register's clock gate also goes to the
  slowest flavour;
- a 5 um VSS strip on M3 at the middle of the core crosses signal wires.

Flavour swaps keep every footprint and wire, so slack and the strip are the only new faults. A
first try put the strip on a new net of its own. Its SPEF then held a net with an empty
connection list, and sign-off's parasitics and slack checks stopped with a SPEF syntax error
rather than a slack verdict, so the strip was moved to VSS.

.. code-block:: text

   setup before: 0.7 ps at g_port[2].u_drain_engine.port_record_n[6]$_DFFE_PP_/D
   setup after: -9.9 ps, 1 cells to R
   hold before: 10.1 ps at g_port[3].u_reassembly.g_word[7].held[92]$_DFF_P_/SI
   hold after: -3.0 ps, 3 cells swapped, capture clock driver g_port[3].u_reassembly.g_word[7].u_gate.u_icg_copy3
   stray wire: VSS on M3 at x 168.048 um, y 129.195 to 134.195 um

Sign-off's checks then failed for those reasons alone (the slack lines for SS, TT and the other
mode are left out):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 881 s
   FAIL  slack        29 of 36 items passed, 885 s
           fail setup/func/SS: -0.004032 ns (at least 0), drain2_ready to g_port[2].u_drain_engine.port_empty$_DFFE_PP_/D; 2 of 96763 endpoints miss, by 0.004256 ns in all
           fail hold/func/FF: -0.002688 ns (at least 0), g_port[3].u_reassembly.g_word[8].held[92]$_DFF_P_/QN to g_port[3].u_reassembly.g_word[7].held[92]$_DFF_P_/SI; 1 of 96757 endpoints miss, by 0.002688 ns in all
           fail hold/shift/FF: -0.002688 ns (at least 0), g_port[3].u_reassembly.g_word[8].held[92]$_DFF_P_/QN to g_port[3].u_reassembly.g_word[7].held[92]$_DFF_P_/SI; 1 of 96757 endpoints miss, by 0.002688 ns in all
   FAIL  routing      4 of 7 items passed, 1681 s
           fail rules/Metal_Spacing/M3: 3 in .../routing/violations.txt: VSS and _033211_ at 168.034 131.148 um, VSS and _073699_ at 168.034 134.073 um, VSS and net6563 at 168.034 133.590 um
           fail rules/Short/M3: 5 in .../routing/violations.txt: VSS and _055536_ at 168.053 130.509 um, VSS and _097025_ at 168.053 133.329 um, VSS and net25209 at 168.053 134.127 um and 2 more
           fail shorts: 5 shorts: VSS to _055536_ on M3 at 168.053 130.509 um, ...
   SIGNOFF FAIL periconia_sfr (not signed off): 1 passed; failed: routing, slack; ...

Setup failed on the input path from ``drain2_ready``, which shares the slowed cell with the path
that the router's timer had as the worst. Sign-off reads setup kinder than the router's timer on
this layout, +5.36 against +0.7 ps before the swap and -4.0 against -9.9 ps after it, and hold
about the same (-2.7 against -3.0 ps).

Bad input on the layout of the port repairs
-------------------------------------------

``make routed-bad`` as it is now, on the layout of run port_repairs_record (commit 1e2432a), runs
the router's check and sign-off's slack check on the bad copy, and both must fail:

.. code-block:: text

   setup before: 4.9 ps at u_retry_tracker.g_port[0].u_port.owed[11]$_DFF_P_/D
   setup after: -23.6 ps, 1 cells to R
   hold before: 10.1 ps at g_port[0].u_unpacker.g_stream[0].held[95]$_DFF_P_/SI
   hold after: -2.7 ps, 3 cells swapped, capture clock driver g_port[0].u_unpacker.g_stream[0].u_gate.u_icg_copy11
   stray wire: VSS on M3 at x 168.048 um, y 129.195 to 134.195 um
   FAIL: 3 router markers in build/flow/routed_bad/final_drc.rpt
          1  Metal Spacing on M3
          2  Short on M3
   FAIL  slack        29 of 36 items passed, 934 s
           fail setup/func/SS: -0.017329 ns (at least 0), u_retry_tracker.g_port[0].u_port.owed[5]$_DFF_P_/QN to u_retry_tracker.g_port[0].u_port.owed[11]$_DFF_P_/D; 2 of 96689 endpoints miss, by 0.01838 ns in all
           fail hold/func/FF: -0.002672 ns (at least 0), g_port[0].u_unpacker.g_stream[1].held[95]$_DFF_P_/QN to g_port[0].u_unpacker.g_stream[0].held[95]$_DFF_P_/SI; 1 of 96683 endpoints miss, by 0.002672 ns in all
           fail hold/shift/FF: -0.002672 ns (at least 0), ... the same path
   SIGNOFF FAIL periconia_sfr (not signed off): 0 passed; failed: slack; ...

The hold fault also fails at SS and TT in both modes (left out above). The router's check found
the stray strip in 7 s, where sign-off's routing check had taken 1,681 s to find it on the
release 1.2 layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - before (commit 34a5381)
     - after
   * - layout of run port_repairs_record
     - no step judges routed slack or markers
     - ``routed`` passes: no marker in either router report, slack passes
   * - layout of ``make routed-bad``
     - not run through CI; no step reads its slack or wiring
     - the router's check of the final database fails (1 spacing, 2 short markers on M3), and
       sign-off's slack fails (setup -17.3 ps, hold -2.7 ps in both modes)
   * - report with one marker, missing report
     - nothing reads the report
     - ``route-markers-bad``: both fail
   * - CI time
     - 4,407 s on the CI machine with ``routed`` and ``wiring`` (commit 05b98a5)
     - 1,825 s here on commit 7a5616f before the step order was changed (runs/ci_time.rst)

Not checked
-----------

- No whole ``make ci`` was run on the bad layout. It went through the step's checks by ``make
  routed-bad``.
- Negative slack in the shift mode alone was not made. The hold fault misses in both modes.
- CI does not judge placement, macros, the grid, or opens in the final wiring, which ``make
  routed`` and the whole sign-off do. The router's check reports rule and short markers, and its
  report was not compared with sign-off's routing check on a layout with an open net.
