Clock gating in synthesis
=========================

Synthesis now turns every enable shared by eight register bits or more into a kit clock gate
(``ICGx2_ASAP7_75t_L``, at most 64 bits behind one gate), in place of a hold multiplexer at each
flop. This run is the second ``make ci``. The unit RTL had also changed since the first full
synthesis, so the comparison below is not of clock gating alone.

The synthesis log gives the gates that were added::

    Note: [SEQ-011] module periconia_sfr: 606 clock gates for 14812 bits, of which 0 keep a
    multiplexer; no gate for 178 bits in small sets and 38 with a late or untimed enable
    Note: [FLOW-040] 154546 cells, 52826 of them registers, area 50287.6; the clock of 709 ps
    is met with 5 ps to spare

.. list-table::
   :header-rows: 1

   * - Figure
     - First full synthesis
     - With clock gating
   * - cells
     - 169,795
     - 154,546
   * - logic cells
     - 89,869
     - 80,863
   * - inverters
     - 27,539
     - 19,533
   * - flops
     - 51,393
     - 52,826
   * - clock gates
     - 497
     - 1,103
   * - SLVT share
     - 7.3%
     - 5.5%
   * - estimate of synthesis
     - missed by 46 ps
     - met with 5 ps
   * - placed setup WNS
     - -168.5 ps
     - -175.3 ps
   * - placed setup TNS
     - -11.76 ns
     - -10.56 ns
   * - placed design area
     - 57,395 um2
     - 56,440 um2

The worst placed path is now in the retry tracker::

    [INFO LPN-0116] The worst path runs from u_retry_tracker.limit_q\[0\]$_DFF_P_/CLK to
    u_retry_tracker.g_port\[1\].u_port.g_lane\[3\].u_lane.g_direction\[1\].candidate$_DFF_P_/D,
    with slack -161.004.

Two things followed from the run:

* The equivalence check of the first attempt ended without an answer, because the new gates
  change the enables of the registers. Synthesis now also writes its hints, which name the job
  key that the gates need (``clock_gates: as_enables``), and the check then proved the netlist
  in 2 minutes.
* The test pins of the 606 new gates are tied low in the netlist, whereas the gates written in
  the RTL have theirs on ``test_mode``, so the 14,812 bits behind them would not shift in scan
  mode. The scan swap stage now joins those pins to ``test_mode``.

The early sign-off run passed as before. The floorplan check failed on one pair of
overlapping pins on the south edge (``s_axi_araddr[4]`` and ``scan_in[7]``), which is a matter
of pin placement and not of this change. A later synthesis of newer RTL gave 165,563 cells, so
the size still moves with the units.
