Placement at LANES = 4
======================

This run took commit 0adb9f9 through synthesis and the layout stages to detailed placement with
``make place B=build/final LANES=4 THREADS=4``. It is the first run at the size that the design
now has, and the first one that meets 709 ps at the slow corner after placement.

Size
----

The full design at LANES = 16 synthesized to 144,146 cells (49,528 flops) with clock gating, and
to 106,287 at LANES = 4, before the timing work below. The retry tracker is the part that follows
the lane count (about 49,500 cells at LANES = 16), while the 128-bit path of each port, its queues
and the return buffers do not. LANES = 8 gave 120,509. LANES = 4 is the count nearest the planned
85,000 cells, and the only one within the 110,000 cells at which a whole sign-off run fits this
machine, so the top now defaults to it.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - run
   * - 16
     - 144,146
     - 49,528
     - synthesis of the RTL before the timing work
   * - 8
     - 120,509
     - 39,024
     - synthesis of the RTL before the timing work
   * - 4
     - 106,287
     - 33,776
     - synthesis of the RTL before the timing work
   * - 4
     - 115,010
     - 35,106
     - this run

Timing
------

The first placement at LANES = 4 (the RTL before the timing fixes, synthesized without clock
gating)
missed by 253 ps. Its worst endpoints were the unpacker's CRC compare (``frame_end_crc_ok``,
-253 ps, through the realignment select, a 128-input XOR tree and a compare in one stage), the
tracker's timeout candidate (-204 ps, a head decode from a high-fanout count, an 8:1 stamp select
and a chained compare), the scheduler's slot state (-176 ps, same-bank compares at the head of both
matching rounds) and the link-table read (-150 ps, a 7-bit decode fanned out to 1,024 loads).

The fixes were made in the RTL: a running CRC over every frame dword with one fold against four
residues, the stamp select driven by a local copy of the head, both cases of a timeout built and
selected last, registered same-bank compares, and one-hot link-table selects. Synthesis now gates
enables of eight bits or more, which removed about 23,000 hold multiplexers.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement at LANES = 4
     - this run
   * - setup WNS, slow corner, ideal clocks
     - -253.5 ps
     - +0.3 ps
   * - setup TNS
     - not recorded
     - 0.0 ns
   * - cells after synthesis
     - 129,085
     - 115,010
   * - placed design area
     - not recorded
     - 46,879 um2 (65% of the core)

The worst endpoints of this run::

    u_retry_tracker.g_port[3].u_port.owed[11]$_DFF_P_/D   658.8  658.5    0.3 (MET)
    u_chunk_pool.offer_chunk[42]$_DFFE_PP_/D              658.7  653.6    5.1 (MET)
    u_chunk_pool.offer_chunk[15]$_DFFE_PP_/D              663.9  656.1    7.8 (MET)

Another placement of the same RTL gave +18.9 ps, so differences of a few tens of picoseconds
between runs are noise of the placer, not of the design.

Floorplan and scan
------------------

``scripts/check_floorplan.py`` passed all 13 checks on the placed DEF: die 320.54 x 246.51 um
(aspect 1.300), starting utilization 63.2%, 36 macros with 2 um keep-outs, 1,520 pins on their
edges and layers, SLVT 5.8% of the placed cells, and 16 scan chains of 2,194 to 2,195 flops.

Not checked
-----------

Hold is repaired at placement (114 buffers for 84 endpoints) but not judged, since there is no
clock tree. Nothing is routed. The placement's power report (321 mW with default activity, every
macro clocked every cycle) is not the workload's and was not used for the grid.
