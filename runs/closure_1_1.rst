Run closure_1_1
===============

Release 1.1 lays out the writer queue of sixteen words (run writer_queue_fix) with the same flow
from synthesis, in the specification's outline. Every layout here was built with ``make final
THREADS=4`` from an empty build folder. The figures are the project's clock report and hold-cell
count on the final layout, and sign-off's own where it ran.

First layouts
-------------

The first layout of the new RTL passed every clock check, but on a larger die and with other
ports. Three faults of the flow showed, each found by reading the layout and the reports:

- The floorplan sized the die from the synthesized cells at 63% starting utilization, so the
  15,000 new cells grew the die from 320.98 x 246.78 um to 326.16 x 250.83 um, over the locked
  ``die_area_um2`` goal. The die is now the fixed outline of release 1.0, and the core starts at
  69.5% utilization.
- The pin placer follows the cells that the ports drive. The control logic moved 60 um east, and
  the south ports with it (``axi_clk_out`` from x = 204.0 to 263.7 um), so the abstract changed at
  the boundary and ``axi_clk_out`` arrived at 122.2 ps against 90.7. flow/pins.tcl, generated from
  release 1.0's LEF abstract by scripts/pin_positions.py, now places every port where release 1.0
  had it.
- With the ports fixed, the larger die still in place and 45,284 clock sinks against 35,036, the
  port registers spread 25.1 ps from their mean at SS (limit 25), and ``axi_clk`` reached 444.1 ps
  of its 450 ps cap. Its latest path ran through the divider's own gate, an ``ICGx2`` in LVT,
  into leaf buffers 50 um away. The gate is now an ``ICGx5`` in SLVT, and the leaf drivers are
  balanced in five rounds to within 25 ps of the latest (three rounds and 35 ps before).

Trials on the larger die, kept in build folders only: two branch buffers per quadrant (skew
67.9 ps, ``axi_clk`` 458.7 ps), taps of eight local buffers (skew 70.2 ps), the divider gate alone
(every check passing, core insertion 359.4 ps) and with the new balance (357.7 ps). On the fixed
outline the old balance gave 349.6 ps and -13.3 ps of setup at sign-off, and the new one 345.2 ps
and +7.2 ps, so the new one stays.

The last layout with a 10 ps hold margin read +6.2 ps of hold at sign-off in the shift mode at FF,
on ``g_bank[15].u_buffer_bank.data_q[2]`` into the macro's ``wd_in[2]``, against +7.2 ps in
release 1.0. The shift-mode repair stage saw that path at +10 ps, so sign-off reads it about 4 ps
tighter. A first fix repaired every shift path to 14 ps (commit 6696857). That padded the short
scan hops too, to 6,295 hold buffers with 2,358 of them on scan-in paths, against 4,360 and 504 in
release 1.0. Only the paths into a macro are read tighter by sign-off, so the final layout
(commit d61a004) keeps the 10 ps margin and adds 4 ps of hold uncertainty at the bank macros'
``clk`` pins in the shift-mode repair alone. It has 4,276 hold buffers, 790 of them on scan-in
paths.

Result
------

The final layout is that of commit eb04b71, whose timing models are the release's views. Its
whole sign-off ran once with ``make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``,
which wrote runs/signoff.csv, and the project's checks after it passed. The console log of that
run was not kept, so the lines below are rebuilt from its report.json, in which the verdict is
``PASS`` with nothing in ``not_run``. Each time is the check's own rather than the time since the
start:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        15 of 15 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 3153 s
   PASS  gatesim      24 of 24 items passed, 1554 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 1059 s
   PASS  rtl          7 of 7 items passed, 1807 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  crossings    4 of 4 items passed, 251 s
   N/A   frozen
   PASS  placement    4 of 4 items passed, 56 s
   PASS  macros       11 of 11 items passed, 1053 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  routing      6 of 6 items passed, 2686 s
   N/A   antenna
   PASS  power        3 of 3 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 3000 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  corners      11 of 11 items passed, 849 s
   PASS  parasitics   3 of 3 items passed, 841 s
   PASS  slack        36 of 36 items passed, 849 s
   PASS  clocks       13 of 13 items passed, 3377 s
   PASS  electrical   13 of 13 items passed, 838 s
   PASS  sdc          20 of 20 items passed, 3378 s
   PASS  constrained  19 of 19 items passed, 3377 s
   PASS  exceptions   3 of 3 items passed, 3376 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   levels
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults
   N/A   record

Twenty-nine checks passed, and five had nothing to judge. The worst setup path at SS runs from the port ``drain0_ready``, 390 ps after the mean clock
arrival, through its input buffer, a hold buffer and the ready fan-out into the drain engine's
data register.
The worst hold path at FF is the same in the functional and the shift mode, from reassembly's
record register into a record queue's write data, whose ``wclk`` pin does not get the shift
repair's extra uncertainty:

.. code-block:: text

   timing/func/SS/setup.rpt
   Startpoint: drain0_ready (input port clocked by core_clk)
   Endpoint: g_port[0].u_drain_engine.port_data_n[16]$_DFFE_PP_
                                 0.3900    0.7168 v input external delay
        1    1.0160    0.0126    0.0316    0.7714 v hold39791/Y (BUFx2_ASAP7_75t_R)
        1    1.0159    0.0206    0.0371    0.9515 v _204654_/Y (AO32x1_ASAP7_75t_SL)
                                           0.9517   data arrival time
                       0.0332    0.0004    0.9975 ^ g_port[0].u_drain_engine.port_data_n[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0210    0.9765   clock uncertainty
                                -0.0160    0.9606   library setup time
                                           0.0089   slack (MET)

   timing/func/FF/hold.rpt (timing/shift/FF/hold.rpt gives the same path and slack)
   Startpoint: g_port[1].u_reassembly.rec_data_n[43]$_DFFE_PP_
   Endpoint: g_port[1].u_record_queue.u_regfile.u_macro
        2    2.2928    0.0194    0.0344    0.2277 v g_port[1].u_reassembly.rec_data_n[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0419    0.0038    0.2778 v g_port[1].u_record_queue.u_regfile.u_macro/wdata_in[43] (fakeregfile_128x64)
                                           0.2778   data arrival time
                       0.0286    0.0024    0.2290 ^ g_port[1].u_record_queue.u_regfile.u_macro/wclk (fakeregfile_128x64)
                                 0.0080    0.2370   clock uncertainty
                                 0.0500    0.2709   library hold time
                                           0.0069   slack (MET)

Setup slack is +85.0 ps at TT and +123.6 ps at FF, and hold slack +16.0 ps at TT and +26.0 ps at
SS. The shift mode's setup slack is +7.58 ns at SS.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0 (run closure)
     - release 1.1 (run closure_1_1)
   * - synthesized cells / flops
     - 116,268 / 35,106
     - 132,365 / 45,354
   * - standard cells after layout / hold buffers / on scan-in paths
     - 138,735 / 4,360 / 504
     - 158,255 / 4,276 / 790
   * - die; starting utilization; after layout
     - 320.98 x 246.78 um; 63%; 66%
     - the same die; 69.5%; 73%
   * - setup WNS at SS (sign-off)
     - +4.6 ps
     - +8.9 ps
   * - hold WNS at FF (sign-off)
     - +7.2 ps
     - +6.95 ps
   * - core_clk insertion SS / FF; skew SS
     - 341.4 / 239.1 ps; 51.1 ps
     - 350.5 / 248.0 ps; 50.1 ps
   * - port registers from their mean, SS
     - 22.0 ps
     - 20.7 ps
   * - axi_clk insertion SS; ``axi_clk_out`` SS
     - 388.6 ps; 90.7 ps
     - 380.8 ps; 89.9 ps
   * - power on the workload at SS (sign-off)
     - 140.5 mW
     - 146.5 mW
   * - static IR drop, worst rail (sign-off)
     - 1.68%
     - 1.65%
   * - wire; vias
     - 1.65 m; 1.68 M
     - 1.81 m; 2.00 M

Release 1.1 gained setup margin and lost 0.25 ps of hold, which now sits on a record queue
rather than a bank. The starting utilization of 69.5% is over the specification's 63%, because
the die kept release 1.0's outline. Of the 6.0 mW more power, the clock takes 3.1 mW for the
10,248 more flops. The plan's Power section breaks the 146.5 mW down by unit and class
(``make power-breakdown`` on this run's per-instance power).

Not checked here: the console log of the recorded run, which was not kept, and the capture mode,
which is not simulated.
