Clock trunk: the core clock tree built by script
================================================

The placer's tree builder reached the latest ``core_clk`` sinks through nine stages (five
``BUFx16f`` levels, the gate and three levels below it) and balanced every branch to the gated
ones, so the latest sink arrived at 409.8 ps at SS in run ``routed_sdc``, over the 380 ps cap.
Three settings of that builder (a non-default rule on the upper tree, 64-sink clusters, a 50 ps
slew aim) did not close it (run hold_cells).

The builder is replaced by the flow's own tree (flow/clock_tree.tcl, called from flow/cts.tcl), whose
structure and budget are in the plan, section Clocks. Each structure was judged at the clock-tree
stage on global routes timed with the kit's extraction rules (``make clocks`` with
``CLOCK_GLOBAL_ROUTE=1``), which read 413.0 ps for the builder's tree against 409.8 ps routed.
The final structure was then routed and measured by the project's clock report on the final
layout, with the router's extraction read back from SPEF.

Attempts
--------

Latest ``core_clk`` sink at SS with the 5% late derate, macro pins included. "Placement" means
the older estimate from placement, which read 441.5 ps for the builder's tree; those three figures
compare only with that. The stage tables of the attempts before S3 were lost with the build
folder of the machine they ran on; only the figures below were kept.

.. list-table::
   :header-rows: 1

   * - attempt
     - structure
     - parasitics
     - insertion (ps)
     - skew (ps)
     - outcome
   * - builder
     - the placer's tree (run ``routed_sdc``)
     - global route / routed
     - 413.0 / 409.8
     - 50.4 routed
     - over the cap
   * - A0
     - gate copies at the leaves, builder above them
     - placement
     - 460.3
     - not kept
     - dropped: the builder added levels above the copies
   * - B1
     - own H trunk, no non-default rule, builder below the taps
     - placement
     - 500.3
     - not kept
     - dropped
   * - B2
     - trunk to taps, builder below the taps
     - placement
     - 479.0
     - not kept
     - dropped: the builder balanced every tap to the deepest
   * - B3, B4
     - own trunk, local buffers and leaf drivers, no builder; grid and rule variations
     - global route
     - 392.0 to 441.6
     - not kept
     - trunk kept, grid open
   * - B7
     - 6 x 4 grid of taps, trunk nets at twice the width and spacing
     - global route
     - 392.0
     - 76.8
     - kept; skew over 60
   * - B7n
     - B7 without the non-default rule
     - global route
     - 422.3
     - not kept
     - the rule is kept
   * - B12, C1
     - B7 with at most 12 local buffers a tap
     - global route
     - 388.0, 387.0
     - 62.4
     - kept
   * - D2
     - C1 with leaf drivers sized by arrival (balance step), LVT cells
     - global route
     - 374.4
     - 55.3
     - kept
   * - E1
     - D2, and tree buffers above early branches made weaker
     - global route
     - 377.8
     - not kept
     - dropped: no gain
   * - S3
     - D2 in SLVT clock cells
     - global route / routed
     - 327.8 / 349.9
     - 51.7 / 61.2
     - routed skew over 60: one-register gate copies arrived early
   * - M1
     - S3, and a group of fewer than four registers joins its nearest neighbour
     - routed
     - 341.4
     - 51.1
     - final

The routed S3 layout showed why its skew missed: 436 leaf drivers drove a single register, 376 of
them gate copies left by halving thinly spread groups, and their registers were the earliest sinks
(265.5 ps against a mean of 296.6 ps). M1 merges such groups, which took the gate copies from 1,961
to 1,346 and the leaf buffers from 626 to 564.

Final tree
----------

The routed layout of the flow as committed in c6dfe62, before the shift-mode repair stage that
run ``closure`` added (``make final THREADS=4``), and the project's clock report
(``make final-clocks``). Cumulative late arrival at SS on the path of the latest sink:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - latest flop (ps)
     - latest macro pin (ps)
   * - clock pin to root output
     - ``BUFx24`` SLVT
     - 95.4
     - 95.4
   * - quadrant
     - ``BUFx24`` SLVT
     - 183.8
     - 192.8
   * - tap
     - ``BUFx24`` SLVT
     - 252.0
     - 250.4
   * - local
     - ``BUFx16f`` SLVT
     - 298.0
     - 286.4
   * - gate copy
     - ``ICGx6p67DC`` / ``ICGx5`` SLVT
     - 335.5
     - 334.7
   * - sink
     -
     - 341.4
     - 337.8

.. code-block:: text

   PASS slow core_clk insertion 341.4 ps over 35036 sinks, limit 380
   PASS slow core_clk skew 51.1 ps, limit 60
   PASS slow core_clk 1464 port registers within 22.0 ps of their mean 292.8 ps, limit 25
   PASS slow axi_clk insertion 388.6 ps over 110 sinks, limit 450
   PASS slow axi_clk skew 35.9 ps, limit 60
   PASS slow axi_clk 82 port registers within 20.8 ps of their mean 340.3 ps, limit 25
   PASS slow axi_clk_out arrives at 90.7 ps, limit 150; the AXI master's tree has 246.2 ps to the mean axi_clk arrival
   PASS fast core_clk insertion 239.1 ps over 35036 sinks, limit 380
   PASS fast core_clk skew 39.6 ps, limit 60
   PASS fast core_clk 1464 port registers within 17.4 ps of their mean 204.9 ps, limit 25
   PASS fast axi_clk insertion 262.8 ps over 110 sinks, limit 450
   PASS fast axi_clk skew 23.0 ps, limit 60
   PASS fast axi_clk 82 port registers within 12.9 ps of their mean 231.9 ps, limit 25
   PASS fast axi_clk_out arrives at 46.3 ps, limit 150; the AXI master's tree has 183.4 ps to the mean axi_clk arrival
   PASSED: every clock check

The tree has 1 root, 4 quadrant buffers, 38 taps, 311 local buffers, 564 leaf buffers and 1,346
gate copies of 630 clock gates. The clock-tree stage itself takes about a minute at 4 threads.

What was not done: the tree is balanced by leaf-driver size only. The clock pin to root stage
(95 ps, a 120 um wire from the south pin to the core's middle) is the largest single stage, and a
root nearer the pin with a longer quadrant level was not tried.
