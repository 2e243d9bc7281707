Runs
====

Every run up to pool_reset_check uses 4 threads, and from port_buffers on 8, which built the same
layout as 4 in that run. Slack is the router's own as the last stage reached reports it, setup
at the slow corner and hold at the fast corner, with ideal clocks before the tree. Area is the
design area after the last stage, macros included. A record of each run that decided something
is beside this file, with sign-off's own figures where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `trial_synthesis <trial_synthesis.rst>`_
     - 16
     - detailed placement
     - -173.1
     - -35.9
     - not timed
     - not routed
     - not routed
     - 53,794
   * - `first_full_synthesis <first_full_synthesis.rst>`_
     - 16
     - detailed placement
     - -168.5
     - -11.8
     - not timed
     - not routed
     - not routed
     - 57,395
   * - `clock_gating <clock_gating.rst>`_
     - 16
     - detailed placement
     - -175.3
     - -10.6
     - not timed
     - not routed
     - not routed
     - 56,440
   * - `lanes4_placement <lanes4_placement.rst>`_
     - 4
     - detailed placement
     - 0.3
     - 0.0
     - not timed
     - not routed
     - not routed
     - 46,879
   * - `first_full_pass <first_full_pass.rst>`_
     - 4
     - GDS, whole sign-off
     - 0.4
     - 0.0
     - 11.4
     - none
     - 0
     - 51,105
   * - `hold_cells <hold_cells.rst>`_
     - 4
     - GDS, whole sign-off
     - 4.3
     - 0.0
     - 10.1
     - none
     - 0
     - 49,511
   * - `routed_sdc <routed_sdc.rst>`_
     - 4
     - GDS, whole sign-off
     - 4.7
     - 0.0
     - 3.9
     - none
     - 0
     - 49,506
   * - `clock_trunk <clock_trunk.rst>`_
     - 4
     - GDS, clock report
     - 0.7
     - 0.0
     - 10.1
     - none
     - 0
     - 48,244
   * - `closure <closure.rst>`_
     - 4
     - GDS, whole sign-off
     - 0.7
     - 0.0
     - 10.1
     - none
     - 0
     - 48,250
   * - `writer_queue_fix <writer_queue_fix.rst>`_
     - 4
     - detailed placement, three RTL fixes
     - -25.4 to +15.7
     - not read
     - not timed
     - not routed
     - not routed
     - 48,751 to 52,031
   * - `closure_1_1 <closure_1_1.rst>`_
     - 4
     - GDS, whole sign-off
     - 6.6
     - 0.0
     - 10.0
     - none
     - 0
     - 53,219
   * - `outline_clock <outline_clock.rst>`_
     - 4
     - GDS, clock report, eleven trees
     - -64.3 to +7.4
     - not read
     - 10.0 on the kept tree
     - none
     - 0
     - 53,543 on the kept tree
   * - `power_recovery <power_recovery.rst>`_
     - 4
     - GDS and sign-off's power; one fix to placement only
     - -24.5 to +1.3
     - not read
     - 10.0 on the kept layout
     - none
     - 0
     - 51,779 to 53,570
   * - `closure_1_2 <closure_1_2.rst>`_
     - 4
     - GDS, whole sign-off, failed on drop and slew
     - 0.8
     - 0.0
     - 10.0
     - none
     - 0
     - 53,543
   * - release_1_2_record
     - 4
     - GDS, whole sign-off, SIGNOFF PASS
     - 0.7
     - 0.0
     - 10.0
     - none
     - 0
     - 53,563
   * - `port_defects <port_defects.rst>`_
     - 4
     - GDS, five layouts of the repaired RTL compared
     - -41.5 to +4.9
     - not read
     - 10.0
     - none
     - 0
     - not read
   * - port_repairs_record
     - 4
     - GDS, whole sign-off, SIGNOFF PASS
     - 4.9
     - 0.0
     - 10.0
     - none
     - 0
     - 53,659
   * - `pool_reset_repairs <pool_reset_repairs.rst>`_
     - 4
     - GDS, five layouts of the pool and reset repairs compared
     - -128.7 to +1.9
     - not read
     - 10.0
     - none
     - not read
     - not read
   * - pool_reset_check
     - 4
     - GDS, whole sign-off stopped on its electrical check
     - 0.4
     - 0.0
     - 10.1
     - none
     - not read
     - 53,788
   * - `port_buffers <port_buffers.rst>`_
     - 4
     - GDS, whole sign-off
     - 3.2
     - 0.0
     - 10.0
     - none
     - none
     - 53,709
   * - `chunk_lending <chunk_lending.rst>`_
     - 4
     - GDS, whole sign-off
     - 1.7
     - 0.0
     - 10.1
     - none
     - none
     - 53,815

The runs after routed_sdc:

- clock_trunk replaces the placer's tree builder with the clock trunk built by script, measured by
  the project's clock report on the routed layout;
- closure adds the scan order after the tree and the shift-mode repair, and is the final layout
  with the whole sign-off on it;
- `release_1_0 <release_1_0.rst>`_ is the whole sign-off of release 1.0 with the release bars, on
  the layout of run closure rebuilt from an empty build folder;
- writer_queue_fix places three fixes of the writer queue for release 1.1 and compares them on
  the testbench;
- closure_1_1 is the final layout of release 1.1, the writer queue of sixteen words in the fixed
  outline, with the whole sign-off on it;
- `release_1_1 <release_1_1.rst>`_ is the whole sign-off of release 1.1 with the release bars;
- outline_clock lays out release 1.2 on the die sized at 63% and compares the clock trees that
  the larger die needed;
- power_recovery gives every power and area fix of release 1.2, kept or not;
- release_1_2_record is the whole sign-off with ``--record`` on release 1.2's final layout; its
  figures are in the README;
- port_defects gives the six RTL repairs after release 1.2, with a run that fails before and
  passes after each, and the layouts of the repaired RTL that led to the band for the drain port
  registers and the port balance of the clock tree;
- port_repairs_record is the whole sign-off with ``--record`` on the layout of the repaired RTL;
  its figures are in the README;
- pool_reset_repairs gives the mend of the chunk pool's hand-over and of the divider in four
  states, each with a run that fails before and passes after, and the layouts that led to the
  tap and port balance of the clock tree;
- pool_reset_check is the whole sign-off on that layout, stopped after its electrical check
  failed on one port without an input buffer;
- port_buffers keeps a buffer at every switching port through the repairs, lays the same RTL out
  again, and runs the whole sign-off with ``--record`` on it;
- chunk_lending replaces the chunk pool's hand-over with lending on each unpacker's forecast, with
  runs that fail before and pass after, lays the repaired RTL out again, and runs the whole
  sign-off with ``--record`` on it;
- `ci_time <ci_time.rst>`_ times ``make ci`` before and after its steps were run side by side;
  it is not a layout run and has no row.
- `ci_routed <ci_routed.rst>`_ puts sign-off's routed slack and routing checks and the router's
  marker report back into CI, and shows them failing on a layout made worse by script; it has no
  row either.
