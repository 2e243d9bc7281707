outline_clock
=============

The die sized again from the cells at 63% starting utilization is 336.5 x 258.7 um, against
320.98 x 246.78 um in release 1.1, and the clock gating of this release adds 263 leaf drivers
(3,633 against 3,370). The first full layout of the new outline (commit b1887f1 with the gating
of commits 0389693 and 65835a4) missed two of the project's clock checks on the routed tree:

::

    FAIL slow core_clk skew 73.8 ps, limit 60
    PASS slow core_clk insertion 378.0 ps over 45300 sinks, limit 380
    BUFx24_ASAP7_75t_SL   74.8  193.1  188.5  clock_quadrant_0_1
    BUFx24_ASAP7_75t_SL  157.9  215.7  289.6  clock_tap_2_3_1

The latest sink sits behind the quadrant buffer with 18 taps on its net (release 1.1: at most
16), and that stage took 101 ps routed against 79 ps in release 1.1. The tap nets were 4,855 um
long in all, against 3,578 um, and they were longer than the global routes that the tree stage
balances on: the same tree read 341.2 ps and 53.2 ps of skew at the tree stage.

Four trees were tried, each from the same placement, and judged by the project's clock report on
the final layout (SS unless noted):

.. list-table::
   :header-rows: 1

   * - Tree
     - At the tree stage, insertion / skew
     - Final, insertion / skew
     - Port registers, core / AXI
     - Kept
   * - taps of 12 local buffers (release 1.1)
     - 341.2 / 53.2 ps
     - 378.0 / 73.8 ps
     - 18.0 / 20.4 ps
     - no
   * - a branch level of up to 6 taps under each quadrant
     - 353.5 / 61.1 ps
     - 376.5 / 75.2 ps
     - 26.6 ps (fails) / not read
     - no
   * - taps of 24 local buffers
     - 329.5 / 50.5 ps
     - 351.5 / 57.2 ps
     - 17.0 / 20.4 ps
     - yes
   * - taps of 24, early local buffers sized down
     - 333.2 / 41.8 ps
     - 366.3 / 55.6 ps
     - 25.8 ps at FF (fails) / not read
     - no

With taps of 24 the quadrant nets carry 6 to 9 taps, and every clock check passes on the final
layout. Sizing the early local buffers down narrowed the estimate but not the routed tree, and
its routed repair ended at +0.74 ps of hold on a drain port register in its own view.

The ingress payload enable (commit 52d22fa) then moved the control registers about 60 um west,
and the same tree missed two checks again: core_clk skew 67.9 ps and the AXI port registers
26.2 ps from their mean (limit 25). Two fixes were tried on that layout. Sizing the leaf drivers
again on the extracted routed wires, in the routed repair stage, moved 645 nets and left the skew
at 67.9 ps, because the earliest and latest leaf drivers were already at the ends of their size
ladders. Routing the clock nets first in the detailed router gave a routed database identical to
the one without it. The enable was taken back (commit d505abb).

At this point the kept tree's skew was 57.2 ps against 50.1 ps in release 1.1. Its cause was
read as the trunk, whose tap nets spread over the larger die; the section below found where.

Column edges at the macro columns
---------------------------------

Synthesis for area (``tools/synth.tcl``, for the die; see runs/power_recovery.rst) moved the
placement, and the same tree of 24-buffer taps then missed the skew again: 361.8 ps of insertion
and 61.9 ps of skew at SS (56.7 ps at FF), with the port registers 24.0 ps from their mean. The
clock report's stage list and the arrival of every leaf driver on the routed tree gave the cause:

- the latest leaf drivers (334 ps at the middle of their early and late arrivals) are gate copies
  of the bank registers in the channel at the core's middle, x = 155 to 174 um. The grid's middle
  column edge, at x = 168 um, runs through that channel, and the tap of the eastern column stood at
  x = 209 um, the middle of its local buffers, 40 um from these leaves; its local stage took 68 ps;
- the earliest (274 ps) are under the west quadrants' taps, whose outputs came 13 to 16 ps before
  the east ones'.

Each fix below started from the same placement; figures are the project's clock report on the
final layout, and the worst setup slack in the flow's own view after the routed repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion / skew (ps)
     - FF skew (ps)
     - port registers, SS (ps)
     - setup after the routed repair (ps)
     - Kept
   * - six even columns (as above)
     - 361.8 / 61.9 (fails)
     - 56.7
     - 24.0
     - +1.3
     - no
   * - early quadrant and tap buffers sized down
     - 371.1 / 74.1 (fails)
     - not read
     - 21.8
     - not read
     - no
   * - a delay buffer ahead of each early quadrant and tap buffer
     - not read
     - not read
     - not read
     - -64.3
     - no
   * - taps split to 40 um
     - stopped at the tree stage: 93 taps, leaf drivers 284 to 362 ps
     -
     -
     -
     - no
   * - a delay buffer ahead of each early quadrant buffer
     - 383.6 / 79.3 (both fail)
     - 70.3 (fails)
     - 20.9
     - -15.9
     - no
   * - the same, with the leaf ladders one size lower (ICGx1, BUFx2, BUFx3)
     - 368.9 / 60.6 (fails)
     - 58.4
     - 15.1
     - -7.8
     - no
   * - six even columns, leaf ladders one size lower
     - 391.4 / 87.3 (both fail)
     - 71.6 (fails)
     - 14.3
     - +4.7
     - no
   * - column edges at the middle of each macro column
     - 356.4 / 54.9
     - 43.2
     - 15.0
     - +0.8
     - yes
   * - the same, with the leaf ladders one size lower
     - 362.7 / 56.0
     - 42.9
     - 16.5
     - +7.4
     - no

Sizing a trunk buffer down made it earlier, not later, since its smaller input eased the stage
above. A delay stage ahead of the west side slowed every launch there, and the paths from the
scheduler's write bus into the bank registers, which had been using that early clock, lost up to
65 ps. Smaller leaf drivers let the balance slow the early leaves, but the routed tree then ran
later than its estimate at the other end.

The kept tree takes the column edges from the macros (``field_column_edges`` in
flow/clock_tree.tcl): an edge at the middle of each macro column, and the band west of the field
split in two, at x = 50.2, 95.2, 138.6, 190.4, 242.3 and 292.1 um. No channel of registers is
then split between two taps; the middle channel's tap stands in it. Each tap goes to the quadrant
on its side of the core's middle. On this layout its SS skew was 4.8 ps higher than release
1.1's (54.9 against 50.1 ps), and its insertion 5.9 ps higher.

The first whole sign-off of this layout failed on static drop and clock-pin slew (run
closure_1_2). With the two fixes of that run the final layout's tree reaches 345.7 ps of
insertion with 49.4 ps of skew at SS (248.4 and 41.7 ps at FF), within release 1.1's 350.5 and
50.1 ps, and its port registers lie within 15.5 ps of their mean.
