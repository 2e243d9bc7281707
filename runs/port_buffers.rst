Run port_buffers
================

The whole sign-off of the layout of commit 0617479 (run pool_reset_check) failed its electrical
check on one port: ``drain2_ready`` met logic with no buffer between. This run finds the stage
that took the buffer out, changes the flow so that every switching port keeps a buffer, and lays
the same RTL out again. The RTL, the constraints and the outline are those of commit 0617479.

Where the buffer went
---------------------

A probe read the loads of the four ``drain<p>_ready`` nets in each saved database of the layout
of commit 0617479:

.. code-block:: text

   5_2_scan    drain2_ready  rebuffer17159/A (BUFx2)  _212165_/A1 (OA21x2)  _212157_/A2 (OA21x2)
   5_3_place   drain2_ready  input21332/A (BUFx6f)
   6_cts       drain2_ready  rebuffer30853/A (INVx2)  remap33909/A1 (OA21x2)
   8_final     drain2_ready  remap33909/A1 (OA21x2)  remap40063/A1 (OA21x2)  rebuffer30853/A (INVx4)

``buffer_ports`` in the placement stage put ``input21332`` on the port, and the setup repair of
the tree stage folded it into rebuilt logic (``remap*``) and an inverter on the port's own net.
The other three drain ports kept theirs. The routed repairs only sized cells on that net.

Trials
------

Each trial is the flow from the placement stage to the final DEF of the sources named, at the
slow corner for setup and the fast one for hold, as the flow's own reports give them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - change
     - tree stage setup WNS
     - routed repair setup WNS
     - result
   * - none (commit 0617479, run pool_reset_check)
     - -41.6 ps
     - +0.4 ps
     - ``drain2_ready`` without a buffer from the tree stage on
   * - port buffer instances dont_touch after the design-rule repair of the placement stage
     - not reached
     - not reached
     - the tree stage's new check stopped it: ``cts: 1 of 1497 ports have no buffer:
       drain2_ready``. The instance stayed, but the port's net was rewired past it.
   * - the port buffers and the nets between them and their ports dont_touch, and a buffer put
       back after each repair before routing
     - -45.1 ps
     - -14.1 ps (``drain0_ready``)
     - no buffer was lost or put back, but the buffers kept the sizes that the design-rule repair
       gave them (``drain0_ready``'s a BUFx3, 37 ps)
   * - the port nets alone dont_touch, and a buffer put back where one is missing
     - -31.5 ps
     - -2.3 ps (``drain2_ready``)
     - every port kept its buffer, sized up to BUFx12f, but ``drain2_ready``'s buffer stood 52 um
       west and 39 um south of the port, beside two of its five loads, while the three on the
       failing paths stood level with the port: about 80 um of wire out and back
   * - as above, and each input port's buffer moved to the weighted median of its port and loads
       (the port counted once for each load) where that saves more than 20 um of weighted wire
     - +1.8 ps
     - +3.2 ps
     - kept (commit c599fd0): every port has a buffer at every stage; two buffers moved in the
       placement stage (``drain0_ready``, ``drain2_ready``), one in the tree stage and one at
       global route

The weighted median leaves a buffer with one load where it is, because every point between
the port and that load gives the same wire.

The stage check ``check_port_buffers`` (flow/ports.tcl) was run on the databases of commit
0617479 before it went into the flow:

.. code-block:: text

   5_3_place: all 1497 switching ports have a buffer
   6_cts: 1 of 1497 ports have no buffer: drain2_ready
   8_final: 1 of 1497 ports have no buffer: drain2_ready

It passes at every stage of the kept layout.

Thread count
------------

The third trial was built twice at once, at 4 and at 8 threads, each from an empty folder. The
synthesized netlists and the final DEFs were identical (``8_final.def`` sha256 1175d632...), and
the 8-thread build took 586 s from synthesis to the final DEF beside the 4-thread one. The flow
and CI now use 8 threads (commit 329ba80); the kept layout was built at 8.

Kept layout
-----------

``make final THREADS=8`` on commit c599fd0 (the Makefile of commit 329ba80 builds the same
layout).

.. list-table::
   :header-rows: 1

   * - figure
     - pool_reset_check (0617479)
     - port_buffers
   * - flow's routed setup WNS at SS
     - +0.4 ps
     - +3.2 ps
   * - flow's hold WNS at FF, functional and shift
     - +10.1 and +10.1 ps
     - +10.0 and +10.0 ps
   * - standard cells after layout / hold buffers / on scan-in paths
     - 160,532 / 4,939 / 825
     - 160,362 / 4,966 / 812
   * - design area with the macros (``make hold-cells``)
     - 53,788 um2
     - 53,709 um2
   * - core_clk insertion SS / FF; skew SS / FF
     - 365.5 / 255.3 ps; 58.1 / 44.8 ps
     - 358.9 / 250.4 ps; 56.6 / 43.2 ps
   * - core_clk port registers from their mean, SS / FF
     - 21.2 / 16.1 ps
     - 23.6 / 16.4 ps
   * - axi_clk insertion SS / FF; ``axi_clk_out`` SS / FF
     - 380.8 / 257.5 ps; 114.4 / 57.2 ps
     - 375.5 / 254.0 ps; 108.7 / 54.7 ps

The clock report (``make clocks CLOCK_CHECKPOINT=8_final``) passes every check, and ``make
xcheck-netlist`` passes on the final netlist (566 samples, no unknown control output) and fails
on its bad case as it should.

Whole sign-off
--------------

``make handoff`` on the kept layout passed every read-back; the abstract came out equal to the
committed one and the SS, TT and FF timing models new, and these are committed under views/
(commit c624d03, which also empties signoff/pending). Before that, ``signoff run --only
slack,electrical`` on the layout passed both checks (electrical 13 of 13, ``port_buffers`` among
them). ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on commit c624d03 then
ran the hand-off, the whole sign-off and the project's checks, alone on the machine:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1372 s
   PASS  slack        36 of 36 items passed, 1395 s
   PASS  power        3 of 3 items passed, 2464 s
   PASS  ir           2 of 2 items passed, 3328 s
   PASS  routing      6 of 6 items passed, 4055 s
   PASS  drc          3 of 3 items passed, 4203 s
   PASS  mutants      2 of 2 items passed, 4312 s
   PASS  clocks       13 of 13 items passed, 4678 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS periconia_sfr: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote runs/signoff.csv. Every project check passed: the clock report, the router markers of
the detailed route and the final wiring (none), scan shift through all 16 chains, the four-state
reset check of the final netlist, both chained equivalence proofs of the final netlist, the
project's static drop and power density and breakdown, and the floorplan checks, each with its
bad case failing as it should.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - port_repairs_record (87fed10)
     - port_buffers (c599fd0)
   * - setup WNS at SS
     - +9.7 ps
     - +11.2 ps (``u_bank_scheduler.rd_grant_valid[2]`` to bank 8's upper macro)
   * - hold WNS at FF, functional and shift
     - +7.97 and +7.42 ps
     - +7.2 and +7.2 ps (``g_port[1].u_unpacker.s1_timestamp[4]`` to ``s2_timestamp_n[4]``)
   * - power on the workload at SS; clock
     - 134.7 mW; 25.2 mW
     - 137.7 mW; 27.5 mW (internal 83.4, switching 32.6, leakage 8.0, macros 56.9 with the
       configuration's 13.6)
   * - static IR drop, worst rail
     - 1.87% (11.8 mV)
     - 1.48% (9.3 mV, VDD); the project's ``make ir`` 1.49% (9.4 mV, VSS)
   * - wire; vias
     - 1.92 m; 2.05 million
     - 1.95 m; 2.05 million
   * - synthesized cells (sign-off's count) / flops
     - 133,481 / 45,396
     - 132,659 / 45,420
   * - coverage, lines / branches
     - 98.8% / 97.5%
     - 98.8% / 97.8%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20 (survivors 5, 13, 30, 31 and 98, 105, as before)
   * - clock-pin slew at TT; core port registers from their mean at SS
     - not kept here
     - 39.3 ps; 26.7 ps (limit 35.45 ps)
   * - DRC
     - passes
     - passes: no marker outside the 15 rules that stock blocks break too, on 177 of 884
       windows

The power is 3.0 mW above run port_repairs_record, under the locked goal of 140.5 mW; the run does
not separate what the RTL repairs and what the new layout added. The synthesized count differs
from run port_repairs_record's because the RTL of commit 0617479 is newer than 87fed10's.
