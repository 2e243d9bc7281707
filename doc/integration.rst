=================
Integration notes
=================

Periconia-SFR is hardened as one flat block, ``periconia_sfr``, built at ``LANES = 16``. The
analyzer carries two instances, one per 16-lane probe. The ports, registers and budgets are
specified in the interface specification (doc/interface.rst). These notes list what the chip level
has to provide and what it receives.

Clocks
------

- ``clk`` is the only clock input: ``core_clk`` at 709 ps in use, ``scan_clk`` at 10 ns in the
  shift mode. It enters at the centre of the south edge.
- Inside the block the tree reaches every flop and the 36 macro clock pins within 380 ps, with
  60 ps of skew. The port registers lie within 25 ps of their mean arrival, and the clock note
  handed over with the block gives that mean for each corner.
- The lane receivers and the trace-memory controller must be clocked to that mean arrival. The
  port budgets assume it, and they hold no skew margin.
- ``axi_clk`` is made inside the block, and there is no other clock to bring in.

axi_clk_out
-----------

``axi_clk_out`` is the divided clock (``axi_clk``, 1418 ps), driven by a clock gate of its own with
the divider's enable. That gate is fed from the clock pin itself, ahead of the tree, so the port
has no tree of its own. Its arrival at the pin is at most 150 ps after
``clk`` at every corner. The AXI master must be clocked from it, and its tree gets the rest of the
450 ps cap of the control clock, counted from ``clk``. The AXI budgets of 700 ps count from the
mean arrival of the block's own AXI registers, so the master's registers should sit at that
arrival. ``axi_clk_out`` stops low while both resets are asserted.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (control) are asynchronous, active low, and may be asserted and
released in any order. Each is synchronized inside the block. A core reset alone stops the drain
ports and ignores the ingress ports within 3 cycles, while the AXI port keeps serving the
configuration registers. A control reset alone holds the AXI port and returns the configuration to
its defaults, while the datapath keeps running. The master may start a request in the first cycle
after ``axi_rst_n`` rises, and the handshake holds it until the block is ready. A frame cut on a
drain port by a core reset ends without ``last``.

In use, ``test_mode`` and ``scan_en`` must be tied low.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - ports
     - outside the block
     - note
   * - ingress
     - 285 ps input
     - the receivers abut the west edge
   * - drain and ready
     - 390 ps output and input
     - the controller is across the die
   * - time base
     - 320 ps input
     -
   * - AXI4-Lite
     - 700 ps input and output
     - against ``axi_clk``
   * - resets
     - asynchronous
     - one core cycle of wire to the synchronizers

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L``, and outputs as loaded with 4 fF, which is
one repeater within about 15 um of the pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - edge
     - ports
     - layers
   * - west
     - ingress 0 to 3, port 0 at the north
     - M4 and M6
   * - east
     - drain 0 to 3, port 0 at the north
     - M4 and M6
   * - south
     - ``clk`` and ``axi_clk_out`` at the centre, resets, time base, AXI4-Lite, scan
     - M5

Signals use M1 to M7. M8 and M9 are left to the chip grid, which feeds the block's grid from
above. The block takes the whole 3% static drop at its own level, measured with ideal feeds at the
bump positions, so the chip's own drop down to those points comes on top.

Hand-off views
--------------

The Makefile builds, from the routed block:

- the GDS;
- a LEF abstract with the outline, the pins and the blockages;
- Liberty timing views for the SS, TT and FF corners;
- the final Verilog netlist, with the scan chains stitched;
- SPEF of the routed block;
- the SDC of each mode (``func`` and ``shift``);
- the pin and floorplan definitions (outline and pin placement);
- a clock note with the worst insertion delay and skew at flops and macro clock pins, the mean
  arrival of the port registers and of ``axi_clk_out``, and the farthest-bank read latency
  measured in simulation.

Figures that rest on the SRAM macros' typical-only views are estimates.
