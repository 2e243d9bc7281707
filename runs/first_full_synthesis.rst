First full synthesis
====================

This was the first run of ``make ci`` with every unit in place, the retry tracker included, at
LANES = 16. Synthesis, the layout stages through detailed placement, the project checks and
the early sign-off run all passed. The bench step failed because ``design.json`` names a bench
file and a flow configuration that do not exist yet, and the equivalence step failed because
the unpacker RTL was being edited while the step ran.

Size
----

The netlist holds 169,795 cells, twice the 85,000 of the plan. On this kind of machine a whole
sign-off run of an ASAP7 block has needed 36 GB at 90,000 cells, and one of 150,000 cells ran
out of the 48 GB, so the design must shrink before the full sign-off can run at all. The trial
synthesis showed that a lower LANES removes only some 7% of the cells, so the saving has to come
from the units' own state.

.. list-table:: Cells
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic
     - 89,869
     - 11,621.1
   * - inverters
     - 27,539
     - 1,229.1
   * - buffers
     - 459
     - 75.5
   * - flops
     - 51,393
     - 14,991.9
   * - clock gates
     - 497
     - 137.7
   * - macros
     - 36
     - 23,595.3

.. list-table:: Flops by unit
   :header-rows: 1

   * - Unit
     - Flops
   * - retry tracker
     - 15,441
   * - unpacker (4)
     - 9,564
   * - reassembly (4)
     - 8,296
   * - drain engine (4)
     - 6,072
   * - bank scheduler
     - 3,384
   * - control registers
     - 2,558
   * - buffer banks (16)
     - 2,192
   * - return select
     - 2,144
   * - chunk pool
     - 1,348
   * - record queues (4)
     - 352

SLVT is 7.3% of the standard cells after synthesis, against the limit of 35%.

Timing
------

Before this run the estimate of synthesis charged the depth of a clock tree to every port path,
since port delays name ``core_clk`` before the tree exists. Sign-off counts port budgets from
the mean clock arrival at the registers, so the worst path was a drain output register that
has its full 298 ps in layout::

    Note: [FLOW-046] the latest path runs from g_port[1].u_drain_engine.port_record_n[39]$_DFFE_PP_/QN
    to drain1_record[39]

The synthesis script now takes the clocks as ideal, and the worst path moved inside the
design, to the unpacker's CRC check::

    Note: [FLOW-040] 169795 cells, 51393 of them registers, area 51171.2; the clock of 709 ps
    is missed by 46 ps
    Note: [FLOW-046] the latest path runs from g_port[2].u_unpacker.s2_select[2]$_DFF_P_/QN
    to g_port[2].u_unpacker.frame_end_crc_ok$_DFF_P_/D

Placement and repair left the same path worst::

    [INFO LPN-0116] The worst path runs from g_port\[3\].u_unpacker.s2_select\[7\]$_DFF_P_/CLK
    to g_port\[3\].u_unpacker.frame_end_crc_ok$_DFF_P_/D, with slack -180.015.

.. list-table:: Placed design
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 352.5 x 271.1 um
   * - design area, macros included
     - 57,395 um2 (65% of the core)
   * - setup WNS at the slow corner
     - -168.5 ps
   * - setup TNS
     - -11.76 ns
   * - scan chains
     - 16, each of 3,212 or 3,213 flops

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis
     - 1 min 12 s
   * - floorplan through detailed placement
     - 4 min
   * - early sign-off
     - 23 min, with the machine shared
   * - whole ``make ci``
     - 41 min

The early run was 16 minutes on a quieter machine. CI now gives sign-off six cores, one for each
mode and corner, while the flow keeps its four threads.

Not checked here: hold, the clock tree and routing, which the flow does not reach yet, and the
equivalence of this netlist, which a rerun must prove once the unpacker RTL is stable.
