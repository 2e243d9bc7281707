Trial synthesis and placement
=============================

This run took the unit RTL as it stood before the retry tracker existed, with a small stand-in
for the tracker that folds its event inputs into a register so that the unpacker's event logic
stays live. The stand-in was never part of the repository, so the figures below are for the
rest of the design only. Synthesis ran at the slow corner with 4 threads, then the layout
stages through detailed placement and repair, then the early sign-off run.

Size
----

The netlist came out at 151,724 cells, about 1.8 times the planned 85,000 and well beyond the
110,000 cells at which a whole sign-off run still fits this machine. Flops alone are 43,666.
Synthesis at LANES = 12, 8 and 4 gave 147,553, 144,819 and 141,396 cells, so the lane count
hardly moves the size: most state is sized for eight streams a port whatever LANES says.

.. list-table:: Flops by unit at LANES = 16
   :header-rows: 1

   * - Unit
     - Flops
   * - reassembly (4)
     - 15,540
   * - unpacker (4)
     - 9,304
   * - drain engine (4)
     - 6,664
   * - bank scheduler
     - 3,580
   * - control registers
     - 2,558
   * - buffer banks (16)
     - 2,192
   * - return select
     - 2,160
   * - chunk pool
     - 1,244

.. list-table:: Cells at LANES = 16
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic
     - 84,631
     - 11,102.6
   * - inverters
     - 22,902
     - 1,030.4
   * - buffers
     - 298
     - 65.5
   * - flops
     - 43,666
     - 12,734.2
   * - clock gates
     - 189
     - 52.4
   * - macros
     - 36
     - 23,595.3

SLVT was 5.2% of the standard cells after synthesis and 8.9% after placement and repair, far
inside the 35% limit.

Timing
------

An unpacker synthesized alone, with its own simple port delays, missed 709 ps by 752 ps on its
CRC path (a chain of some 45 XOR gates from ``s2_select`` to the held word register). In the
full trial the estimate missed by 52 ps, still in the unpacker::

    Note: [FLOW-040] 151724 cells, 43666 of them registers, area 48101.0; the clock of 709 ps
    is missed by 52 ps
    Note: [FLOW-046] the latest path runs from g_port[0].u_unpacker.s1_head_mask[1]$_DFF_P_/QN
    to g_port[0].u_unpacker.frame_end_crc_ok$_DFF_P_/D

After placement and repair the worst path was in the bank scheduler::

    The worst path runs from u_bank_scheduler.slot_bank\[53\]$_DFFE_PP_/CLK to
    u_bank_scheduler.read_slot_blocked\[2\]$_DFF_P_/D, with slack -171.714.

Constraints
-----------

The run found three faults in the constraints and the sign-off configuration, all fixed:

* The router refuses ``-combinational`` together with ``-edges`` on a generated clock. The kit's
  clock gate has timing arcs from CLK alone, so ``axi_clk`` is now a plain ``-edges {1 2 5}``
  clock on the gate output.
* The early check failed the scan ports in functional mode, every port in shift mode, and every
  driver and load, because the locked limits give none of them. The sign-off configuration now
  gives them as its own port entries.
* A port entry outside the locked file may not set ``against``, so the new entries leave it out.

.. list-table:: Early sign-off on the placed trial
   :header-rows: 1

   * - Check
     - Before
     - After
   * - lock
     - pass
     - pass
   * - sdc
     - 12 of 20 items
     - 20 of 20 items
   * - constrained, exceptions, placement
     - pass
     - pass

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis
     - 35 s
   * - floorplan through detailed placement
     - 3 min 46 s
   * - equivalence of the synthesized netlist with the RTL
     - 1 min 52 s
   * - early sign-off
     - 18 min

What was not checked: hold (the placement stage times setup only), routing, and the clock tree,
which does not exist yet. The clock report fails on this placement as it must, since the
unbuffered clock net arrives after some 45 ns.
