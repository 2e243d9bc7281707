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
tighter. The stage now repairs to 14 ps.

Result
------

@@RESULT@@
