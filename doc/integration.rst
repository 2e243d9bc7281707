=================
Integration notes
=================

Periconia-SFR is hardened as one flat block, ``periconia_sfr``, on ASAP7 at ``LANES = 4``. It is
336.096 x 258.390 um and holds 161,283 standard cells besides taps, fill and decaps, 32
``fakeram_256x64`` and 4 ``fakeregfile_128x64``. The core clock runs at 709 ps and the AXI4-Lite
port at half that rate. Ports, registers and port budgets are specified in the *Periconia-SFR
interface specification*, and these notes cover what the chip level needs beyond it.

These notes describe release 1.2 with the repairs that followed it. Unless a figure says
otherwise, it comes from run ``chunk_lending``: the final layout of commit e36bbbc, the whole
sign-off with ``--record`` on it (commit 1531055), and the project's floorplan report, clock
report, hand-off build and drop analysis on the same layout.

What the block carries at LANES = 4
-----------------------------------

Each of the four ports carries one lane, which is two streams, so the block tracks four lanes and
eight streams. That is a quarter of the 16 lanes, and of the line rate, that the plan was first
drawn for. A packet whose lane bits (stream ID [2:1]) are not 0 is dropped and counted as
INVALID_STREAM. The ID register reads 0x5346_5204.

The block is built at 4 lanes because trial synthesis put that count nearest the requirements'
estimate of about 85,000 cells. The same RTL at ``LANES = 16`` gave 144,146 cells against 106,287
at 4, and at 16 lanes the workload lost 4.6% of its dwords in its minimum-frame phase
(*Periconia-SFR design plan*, section Throughput).

Ingress load
------------

The block stores every frame dword only while the lane receivers keep to the following, on every
ingress port, whatever the streams and the frame lengths (7 to 263 dwords):

- at most 17 of every 20 cycles carry a packet (``ingress<p>_valid`` high), in back-to-back windows
  of 20 cycles that may start anywhere;
- at most 34 cycles in a row carry a packet;
- ``drain<p>_ready`` is high on at least 95% of cycles.

Beyond that the block may truncate frames. It never drops one silently: a truncated frame comes
out with its truncated and CRC-error flags set, and the counters WRITER_OVERFLOW or POOL_EMPTY
count every frame word that is not written, from the first refused one to the end of the frame.
The worst case measured (*Periconia-SFR design plan*, section Throughput) is packed 9-dword
frames, which lose nothing up to 160 busy cycles in a row and lose words at 192, both with the
chunks where reset leaves them and with the next chunks of all four ports at the same place in
their maps.

Clocks
------

``clk`` is the only clock input, at the middle of the south edge (x = 168.060 um). It carries
``core_clk`` at 709 ps in use and ``scan_clk`` at 10 ns in the shift mode. ``axi_clk`` (1,418 ps) is
divided inside the block and forwarded on ``axi_clk_out``.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The figures below are the project's clock report (``make final-clocks``) on the final layout
(commit e36bbbc, run chunk_lending), with
the router's extraction read back and the 5% late derate, counted from ``clk``. The caps are
380 ps for ``core_clk`` and 450 ps for ``axi_clk``, macro clock pins included, with 60 ps of skew.
Insertion is the latest late arrival. Skew is the spread of the sinks' arrivals, each taken as the
middle of its early and late arrival. The report judges it over flops and macro pins together,
and prints the earliest and latest middle of each kind, whose difference the table gives. The
macro clock pins are the ``clk`` of each ``fakeram_256x64`` and the ``wclk`` and ``rclk`` of each
``fakeregfile_128x64``.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - ``core_clk``
     - flops and macro clock pins together (45,334)
     - 364.9
     - 56.6
     - 254.4
     - 46.5
   * - ``core_clk``
     - flops (45,294)
     - 360.6
     - 50.3
     - 254.4
     - 45.4
   * - ``core_clk``
     - macro clock pins (40)
     - 364.9
     - 37.2
     - 253.7
     - 31.3
   * - ``axi_clk``
     - flops (110, no macro on this clock)
     - 368.4
     - 34.4
     - 246.4
     - 22.4

The latest ``core_clk`` sink at SS is the ``clk`` pin of bank 14's upper macro,
``g_bank[14].u_buffer_bank.g_half[1].u_sram.u_macro``. The latest flop, a data register of bank 5
(``g_bank[5].u_buffer_bank.data_q[8]``), is 4.3 ps earlier, five stages below the pin (root,
quadrant, tap, local buffer, gate copy). The
whole tree, with its stage budget, is in the *Periconia-SFR design plan*, section Clocks.

Port registers
~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's registers. The lane receivers
and the trace-memory controller must be clocked to that arrival, and the AXI master's registers to
the ``axi_clk`` one. The clock report gives the port registers' own mean and spread at SS and FF,
the corners it times. The reference arrival is the figure that the SDC and the timing models
count port budgets from (the mean arrival over all registers of the clock, without derate), which
``make handoff`` writes at each of its corners.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS mean (ps)
     - FF mean (ps)
     - reference SS / TT / FF (ps)
   * - ``core_clk``
     - 1,467
     - 312.5, all within 16.3
     - 216.4, all within 16.0
     - 264.5 / 220.4 / 197.5
   * - ``axi_clk``
     - 82
     - 322.6, all within 20.5
     - 216.7, all within 13.3
     - 269.9 / 220.4 / 195.1

axi_clk_out
~~~~~~~~~~~

``axi_clk_out`` has a clock gate of its own, fed from the ``clk`` net ahead of the tree's root, so
it arrives early. It must arrive within 150 ps of ``clk``, which leaves the AXI master's tree the
rest of the 450 ps cap of the control clock.

.. list-table::
   :header-rows: 1

   * - corner
     - ``axi_clk_out`` arrival (ps)
     - rest of the 450 ps cap (ps)
     - master's tree to reach the block's mean ``axi_clk`` arrival (ps)
   * - SS
     - 130.8
     - 319.2
     - 188.8
   * - FF
     - 66.6
     - 383.4
     - 148.2

``axi_clk_out`` stops low while both resets are asserted.

Read latency
------------

The read of the farthest bank takes 5 cycles, at the bound of 5 (``bench_read_latency_cycles`` of
run ``release_1_2_record``). The testbench measures it in its ``latency`` run (``+test=latency``,
with the stimulus in tests/cases/latency), which sends 16 probe frames on each port into changing
chunks and banks. The figure is the worst read among the probes whose first word lies in banks 0 to
3, the west column, which is the farthest from the drain engines in the east band. It counts the
edges from the drain engine's request register to the beat registered at the drain port, and the
bound is checked on every probe.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - drain request register
     - east band
   * - 1
     - scheduler input register (slot)
     - middle channel
   * - 2
     - bank input register
     - bank channel
   * - 3
     - macro capture (``fakeram_256x64``)
     - bank
   * - 4
     - column select register
     - middle channel, below the column
   * - 5
     - drain port register
     - east band

Power and supply
----------------

The block takes the whole 3% static drop (18.9 mV of 0.63 V at SS) at its own level, measured with
ideal feeds at the bump positions, so the chip's drop down to the bumps comes on top. The grid
assumes a bump every 40 um on each rail, fed over the M9 straps under a 16 um pad.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - static drop, worst rail
     - 1.86% (11.7 mV, VSS)
     - sign-off
   * - static drop, worst node
     - 1.82% (11.5 mV, VSS)
     - ``make ir`` at the power of the same sign-off run
   * - power on the workload, SS
     - 138.7 mW (internal 84.1, switching 32.9, leakage 8.1, and 13.6 mW of macro additions)
     - sign-off
   * - of which clock and macros
     - 28.1 mW and 56.8 mW
     - sign-off

The macro figure includes 13.6 mW that the sign-off configuration adds, so that every macro is
taken at the requirements' figure (1.6 mW a ``fakeram_256x64``, 1.0 mW a ``fakeregfile_128x64``).
The plan's estimate was 126 mW; the *Periconia-SFR design plan*, section Power, splits the figure
by unit and class, and runs/power_recovery.rst gives the fixes tried.

The supply pins are the grid's straps on M9 (vertical) and M8 (horizontal), 1.6 um wide. VDD and
VSS alternate 3.2 um apart, each on a 6.4 um pitch. Signals use M1 to M7 only.

Resets and tie-offs
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - in use
     - note
   * - ``rst_n``
     - asynchronous, active low
     - core reset; inside the block its wire to the synchronizer is held to one core cycle
   * - ``axi_rst_n``
     - asynchronous, active low
     - control reset; bounded as ``rst_n``
   * - ``test_mode``
     - tied low
     - high opens every clock gate and takes the resets around their synchronizers
   * - ``scan_en``
     - tied low
     - high shifts every scan flop
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - test controller
     - timed to 354 ps (half a cycle) in use as well, so that their wires stay short

The resets may be asserted and released in any order, and each passes a two-flop synchronizer on
``clk``. Each reset must stay low across at least one rising edge of a running ``clk``. A shorter
pulse, or one while ``clk`` is stopped, is not seen. A core reset stops the drain ports and ignores the ingress ports within 3 cycles, and a
control reset holds the AXI port. The *Periconia-SFR design plan*, section Resets, gives the
behaviour in full.

Scan
----

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with 45,404 scan flops.
Each chain holds 2,837 or 2,838 flops, so one load takes 28.4 us at the 10 ns ``scan_clk``. In the
shift mode ``test_mode`` and ``scan_en`` are high and ``clk`` carries ``scan_clk``, which
``axi_clk_out`` forwards. The kit's scan flop has an inverted output only, so the four chains of
2,837 flops (3, 7, 11 and 15) invert their data from end to end and the others do not. The
chain order, with each chain's inversion, is in the flow's scan stitching report. Sign-off met shift
timing with +7.58 ns of setup at SS and +7.6 ps of hold at FF.

Figures that are estimates
--------------------------

Both macro kinds have one typical Liberty view, which is read into every corner with a 10% cell
derate instead of 5%. The following figures rest on those views and are estimates:

- SS and FF timing of every path into or out of a macro, among them the read path of the latency
  table above and the hold margins at the macro inputs;
- the insertion at the macro clock pins, whose loads come from those views;
- the macro power (56.8 mW), the total power and the static drop that follows from them;
- the SS and FF timing models wherever a path passes a macro.

The port paths begin and end at flops, so the port timing does not rest on the macro views. The
read latency is a cycle count from simulation and holds at every corner.

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff from the final layout, and reads each
one back with the tool that takes it in. It fails on any error or warning in a read-back, and each
check leaves its verdict lines in build/handoff/checks. The one expected note is the link of the
physical netlist naming each tap, fill and decap master, since the kit has no timing view for
them. It does not lay the block out again. On a
build folder elsewhere, give the folder as ``B``, and the views go beside it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``periconia_sfr.gds``
     - the final GDS, with ``gds_manifest.txt``
     - KLayout: top cell, bounding box against the outline, the two macro kinds as empty cells
   * - ``periconia_sfr.v``
     - netlist without taps, fill and decaps
     - timer, with the SPEF and each SDC
   * - ``periconia_sfr.physical.v``
     - netlist with taps, fill and decaps and the supply connections
     - placer: every instance and supply pin linked
   * - ``periconia_sfr.spef``
     - parasitics of the routed block
     - timer: every driver with a load annotated
   * - ``periconia_sfr.func.sdc``, ``periconia_sfr.shift.sdc``
     - constraints of each mode, written by the timer on the final layout
     - timer: read without warnings, and the same worst slack at both corners as on the layout
   * - ``periconia_sfr.lef``
     - abstract with the outline, the signal pins, blockages on M1 to M7, and VDD and VSS on their
       M8 and M9 straps
     - placer, against the floorplan DEF and each timing model
   * - ``periconia_sfr_SS.lib``, ``periconia_sfr_TT.lib``, ``periconia_sfr_FF.lib``
     - timing models of the functional mode
     - timer: a pin for every port, arcs at every timed port, and the port budgets at the chip level
   * - ``periconia_sfr.floorplan.def``
     - outline, rows, every pin on its layer and place, and the 36 macros
     - placer, against the abstract
   * - ``pin_table.rst``
     - the pin table at the end of these notes
     - generated from the floorplan DEF after its check

The GDS has no layout for the macros, because the kit has none. Each is an empty cell placed as
in the floorplan, and the manifest names them. The kit's extraction rules hold one model, so one
SPEF serves the SS, TT and FF corners. The SDCs name the reference register of each port budget,
so they fit only this netlist.

Each timing model is written in a session that loads only its own corner, because with two corners
loaded a fast model gets the slow clock-to-output. The models are written without the SDC's
driving cells, so the chip level adds its own drivers, the clock's included. Their port arcs count
from ``clk``. The AXI ports are captured and launched on every second rising edge of ``clk``
(``axi_clk``), so the chip times them against a 1,418 ps clock, as the budget check does. The
reset pins carry setup arcs that stand for their one-cycle wire bound, and stay asynchronous.
``test_mode``, ``scan_en`` and the 22 AXI input bits that the block does not read have no arcs.

The budget check puts each model in a one-instance top level, with every port delay of the
functional SDC moved from the reference register to ``clk``. The inputs are driven by the budget's
``BUFx4_ASAP7_75t_L`` and the clock pin is ideal, as when the model was written. On the final
layout ``make handoff`` found these worst slacks (ps).

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ingress
     - 154.4
     - 57.2
     - 237.3
     - 31.1
     - 281.2
     - 13.0
   * - drain outputs
     - 30.1
     - 86.1
     - 115.3
     - 51.6
     - 157.1
     - 30.3
   * - ``drain<p>_ready``
     - 7.9
     - 46.7
     - 86.5
     - 27.6
     - 122.0
     - 15.2
   * - ``timebase``
     - 91.5
     - 39.8
     - 185.6
     - 26.2
     - 234.6
     - 14.1
   * - AXI inputs
     - 378.2
     - 54.9
     - 467.9
     - 29.7
     - 517.2
     - 13.9
   * - AXI outputs
     - 288.6
     - 187.8
     - 410.5
     - 124.0
     - 480.7
     - 87.3
   * - scan inputs
     - 85.2
     - 55.7
     - 168.3
     - 36.4
     - 211.0
     - 20.9
   * - scan outputs
     - 164.2
     - 59.6
     - 216.7
     - 33.0
     - 245.4
     - 15.4

The worst hold on the models is 13.0 ps (ingress at FF) and the worst setup 7.9 ps
(``drain1_ready`` at SS), on the layout of commit e36bbbc (run chunk_lending). A chip that meets
hold at these ports by less than a few picoseconds on the model should check it flat.

The abstract and the three timing models are committed under views/, with their writer named at
their head, and sign-off's rebuilt check compares them with the ones that ``make handoff`` has
just built. ``make handoff-bad`` runs the abstract and model check on a four-pin block with
three faults, and passes only if the check finds exactly those.

Changes since release 1.2
-------------------------

The repairs keep release 1.2's outline, so the die, the supply straps and the bump points stay.
The chip level must still take the abstract and the three timing models again:

- The AXI and ``timebase`` pins on the south edge move with the control registers and the
  tracker, which moved with the repaired RTL: the AXI pins by up to 7.7 um west or 2.2 um east,
  the ``timebase`` pins by up to 2.2 um east. The scan pins follow their chains' ends on the south
  edge, up to 52.6 um west of their release 1.2 places. Every other pin keeps its place.
- The clock latencies move by a few picoseconds. The ``core_clk`` reference arrival at SS / TT /
  FF is 264.5 / 220.4 / 197.5 ps (release 1.2: 259.5 / 216.3 / 194.1) and the ``axi_clk`` one
  269.9 / 220.4 / 195.1 ps (288.0 / 237.2 / 211.0). ``axi_clk_out`` arrives at 130.8 ps at SS
  (94.8).
- The worst setup and hold on the timing models are 7.9 and 13.0 ps (release 1.2: 5.4 and 12.4).
- Power on the workload at SS is 138.7 mW (release 1.2: 136.3 mW) and the worst static drop 1.86%
  (1.59%), from the same bump points.
- The behaviour at the ports changes where the repairs mend it: the INVALID_STREAM and INVALID_TYPE
  counts, the use of the whole buffer by one port and by all four together, and of the last free
  chunks by ports that open frames close together, the AXI outputs at power-up and while both
  resets are held, the timing of timeouts in a cascade, a core reset of one cycle, and no loss of
  packed frames inside the load rule. A reset must stay low across a rising
  edge of a running ``clk`` (section Resets and tie-offs). The register map and the port list are
  unchanged.

Changes from release 1.1 to release 1.2
---------------------------------------

The chip level must take the abstract, the floorplan DEF and the three timing models of release
1.2 again, because the outline, every pin and the clock latencies change. The committed views
under views/ are those of this layout.

- The die is sized from the cells again, at 63% starting utilization and 1.3:1. It is
  336.096 x 258.390 um (86,844 um2, aspect 1.301), with the core at x = 5.184 to 330.912 um and
  y = 6.480 to 251.910 um, and it starts at 63.2%. Release 1.1 kept release 1.0's outline of
  320.976 x 246.780 um (79,210 um2) and started at 69.5%.
- The bank field is no longer centred. The width beside it is split between the ingress band
  (west) and the drain band (east) by the cell area of their units, and the height under and
  over it between the south band and the strip over the field, so the field now spans
  x = 86.832 to 294.064 um and y = 47.520 to 236.400 um. The bands are 81.648 um (west),
  24.168 um (east, beyond the record queues), 41.040 um (south) and 15.510 um (north).
- Every one of the 1,522 pins of the abstract moves, the supply straps included. The ports are
  placed by the rule below instead of at release 1.0's coordinates, and ``clk`` moves from
  x = 160.476 to 168.060 um. The port names and directions are unchanged.
- The straps now run over the whole larger core, and the bump points that the grid assumes move
  with them, the first VDD bump from (24.384, 33.390) to (30.784, 39.195) um and the first VSS
  bump from (8.384, 13.390) to (14.784, 19.195) um.
- The clock tree gives each tap up to 24 local buffers instead of 12, and the edges of its grid's
  columns stand at the middle of each macro column instead of dividing the core evenly, so that
  no channel of registers is split between two taps. The root and the quadrant buffers stand at
  least 8 um from the side of any macro, where the rails end past their last strap via, and the
  leaf drivers are sized for slew as well as arrival. The root is at x = 165.7 um, 2.4 um west
  of ``clk``.
- The RTL gates the clocks of registers that loaded on every edge without need: the return
  select's column registers, each event counter and the unpackers' first two stages. Function,
  ports and register map are unchanged.

The clock figures that the chip level counts from change as follows (ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``closure_1_1``)
     - release 1.2 (run ``release_1_2_record``)
   * - ``core_clk`` insertion SS / FF
     - 350.5 / 248.0
     - 345.7 / 248.4
   * - ``core_clk`` skew SS / FF
     - 50.1 / 40.4
     - 49.4 / 41.7
   * - ``core_clk`` reference arrival SS / TT / FF
     - 259.9 / 216.8 / 194.8
     - 259.5 / 216.3 / 194.1
   * - ``axi_clk`` insertion SS / FF
     - 380.8 / 265.1
     - 373.9 / 258.3
   * - ``axi_clk`` reference arrival SS / TT / FF
     - 285.7 / 238.2 / 213.8
     - 288.0 / 237.2 / 211.0
   * - ``axi_clk_out`` arrival SS / FF
     - 89.9 / 46.0
     - 94.8 / 48.4
   * - worst setup / hold on the timing models
     - 9.4 / 12.8
     - 5.4 / 12.4

Power on the workload at SS falls from 146.5 to 136.3 mW (sign-off), the clock's share from
27.2 to 26.8 mW and the macros' from 57.1 to 56.7 mW. The static drop at the worst rail is
1.59% (release 1.1: 1.65%), with the bumps moved as above.

Pins
----

The ports are placed by rule from the floorplan, each group beside the unit that drives or takes
it, so they follow the die and the bank field rather than fixed coordinates.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``ingress<p>_*``
     - west
     - M4 and M6 in turn
     - the p-th quarter of the edge from the north, inside the core, level with the port's
       unpacker and reassembly unit
   * - ``drain<p>_*``
     - east
     - M4 and M6 in turn
     - the p-th quarter of the edge from the north, inside the core, level with record queue p
       and its drain engine
   * - ``clk``
     - south
     - M5
     - the middle of the edge, below the trunk's middle; the root itself stands at the middle of
       its four quadrant buffers, 2.4 um west of ``clk`` on this layout
   * - ``axi_clk_out``, ``axi_rst_n``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M5
     - 1 um apart, just east of ``clk``
   * - ``s_axi_*``
     - south
     - M5
     - both sides of the ``clk`` group, under the control registers
   * - ``timebase``
     - south
     - M5
     - from the core's west edge to the ``s_axi_*`` span, under the retry tracker
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - below the first and last flop of chain i

The pins of a group are spread evenly over its span. The side spans stop 1 um short of their
quarter's ends and of the core's edges, and the ``timebase`` span stops 1 um short of the core's
west edge and of the ``s_axi_*`` span. Each bus is in bit order, bit 0 at the north or west end, and
the buses of a port are in name order. A drain port's span is centred on its record queue but kept
within its quarter, which is no longer than the span, so it is the same span as the ingress port's.
Each queue lies within 0.5 um of that span's middle. The control registers' span is centred on
``clk`` and takes the share of the bank field's width that the control registers and the clock
divider hold of the south band's cell area. The retry tracker takes its events from the unpackers,
so it and ``timebase`` take the south edge west of that span. The scan pins are placed when the
chains are stitched, each at the nearest free place on the south edge below its chain's end flop.

.. BEGIN PIN TABLE

This table is generated by ``scripts/pin_table.py`` from ``periconia_sfr.floorplan.def``
whenever ``make handoff`` runs, and edits to it are lost. Locations are pin centres in um from
the block's south-west corner, along the pin's edge. The supply pins are the straps of the grid
over the core. The outline is 336.096 x 258.390 um.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - layer
     - location (um)
   * - ``ingress0_payload``
     - input
     - 128
     - west
     - M4, M6
     - y 198.288 to 250.716
   * - ``ingress0_stream``
     - input
     - 5
     - west
     - M4, M6
     - y 196.236 to 197.868
   * - ``ingress0_type``
     - input
     - 2
     - west
     - M4, M6
     - y 195.420 to 195.856
   * - ``ingress0_valid``
     - input
     - 1
     - west
     - M6
     - y 195.024
   * - ``ingress1_payload``
     - input
     - 128
     - west
     - M4, M6
     - y 134.096 to 192.540
   * - ``ingress1_stream``
     - input
     - 5
     - west
     - M4, M6
     - y 131.820 to 133.644
   * - ``ingress1_type``
     - input
     - 2
     - west
     - M4, M6
     - y 130.908 to 131.344
   * - ``ingress1_valid``
     - input
     - 1
     - west
     - M6
     - y 130.448
   * - ``ingress2_payload``
     - input
     - 128
     - west
     - M4, M6
     - y 69.520 to 127.980
   * - ``ingress2_stream``
     - input
     - 5
     - west
     - M4, M6
     - y 67.212 to 69.036
   * - ``ingress2_type``
     - input
     - 2
     - west
     - M4, M6
     - y 66.300 to 66.768
   * - ``ingress2_valid``
     - input
     - 1
     - west
     - M6
     - y 65.808
   * - ``ingress3_payload``
     - input
     - 128
     - west
     - M4, M6
     - y 10.960 to 63.372
   * - ``ingress3_stream``
     - input
     - 5
     - west
     - M4, M6
     - y 8.940 to 10.572
   * - ``ingress3_type``
     - input
     - 2
     - west
     - M4, M6
     - y 8.076 to 8.528
   * - ``ingress3_valid``
     - input
     - 1
     - west
     - M6
     - y 7.696
   * - ``drain0_data``
     - output
     - 128
     - east
     - M4, M6
     - y 215.120 to 250.764
   * - ``drain0_first``
     - output
     - 1
     - east
     - M4
     - y 214.860
   * - ``drain0_keep``
     - output
     - 4
     - east
     - M4, M6
     - y 213.756 to 214.544
   * - ``drain0_last``
     - output
     - 1
     - east
     - M6
     - y 213.456
   * - ``drain0_ready``
     - input
     - 1
     - east
     - M4
     - y 213.180
   * - ``drain0_record``
     - output
     - 64
     - east
     - M4, M6
     - y 195.228 to 212.880
   * - ``drain0_valid``
     - output
     - 1
     - east
     - M6
     - y 194.960
   * - ``drain1_data``
     - output
     - 128
     - east
     - M4, M6
     - y 152.912 to 192.636
   * - ``drain1_first``
     - output
     - 1
     - east
     - M4
     - y 152.556
   * - ``drain1_keep``
     - output
     - 4
     - east
     - M4, M6
     - y 151.308 to 152.272
   * - ``drain1_last``
     - output
     - 1
     - east
     - M6
     - y 150.992
   * - ``drain1_ready``
     - input
     - 1
     - east
     - M4
     - y 150.684
   * - ``drain1_record``
     - output
     - 64
     - east
     - M4, M6
     - y 130.668 to 150.352
   * - ``drain1_valid``
     - output
     - 1
     - east
     - M6
     - y 130.320
   * - ``drain2_data``
     - output
     - 128
     - east
     - M4, M6
     - y 88.272 to 128.028
   * - ``drain2_first``
     - output
     - 1
     - east
     - M4
     - y 87.996
   * - ``drain2_keep``
     - output
     - 4
     - east
     - M4, M6
     - y 86.748 to 87.632
   * - ``drain2_last``
     - output
     - 1
     - east
     - M6
     - y 86.416
   * - ``drain2_ready``
     - input
     - 1
     - east
     - M4
     - y 86.076
   * - ``drain2_record``
     - output
     - 64
     - east
     - M4, M6
     - y 66.060 to 85.776
   * - ``drain2_valid``
     - output
     - 1
     - east
     - M6
     - y 65.744
   * - ``drain3_data``
     - output
     - 128
     - east
     - M4, M6
     - y 27.792 to 63.468
   * - ``drain3_first``
     - output
     - 1
     - east
     - M4
     - y 27.564
   * - ``drain3_keep``
     - output
     - 4
     - east
     - M4, M6
     - y 26.412 to 27.280
   * - ``drain3_last``
     - output
     - 1
     - east
     - M6
     - y 26.128
   * - ``drain3_ready``
     - input
     - 1
     - east
     - M4
     - y 25.836
   * - ``drain3_record``
     - output
     - 64
     - east
     - M4, M6
     - y 7.884 to 25.552
   * - ``drain3_valid``
     - output
     - 1
     - east
     - M6
     - y 7.632
   * - ``axi_clk_out``
     - output
     - 1
     - south
     - M5
     - x 169.068
   * - ``axi_rst_n``
     - input
     - 1
     - south
     - M5
     - x 170.028
   * - ``clk``
     - input
     - 1
     - south
     - M5
     - x 168.060
   * - ``rst_n``
     - input
     - 1
     - south
     - M5
     - x 171.036
   * - ``s_axi_araddr``
     - input
     - 12
     - south
     - M5
     - x 132.588 to 139.212
   * - ``s_axi_arready``
     - output
     - 1
     - south
     - M5
     - x 139.836
   * - ``s_axi_arvalid``
     - input
     - 1
     - south
     - M5
     - x 140.460
   * - ``s_axi_awaddr``
     - input
     - 12
     - south
     - M5
     - x 141.036 to 147.708
   * - ``s_axi_awready``
     - output
     - 1
     - south
     - M5
     - x 148.284
   * - ``s_axi_awvalid``
     - input
     - 1
     - south
     - M5
     - x 148.908
   * - ``s_axi_bready``
     - input
     - 1
     - south
     - M5
     - x 149.484
   * - ``s_axi_bresp``
     - output
     - 2
     - south
     - M5
     - x 150.108 to 150.732
   * - ``s_axi_bvalid``
     - output
     - 1
     - south
     - M5
     - x 151.308
   * - ``s_axi_rdata``
     - output
     - 32
     - south
     - M5
     - x 151.932 to 178.140
   * - ``s_axi_rready``
     - input
     - 1
     - south
     - M5
     - x 178.764
   * - ``s_axi_rresp``
     - output
     - 2
     - south
     - M5
     - x 179.340 to 179.964
   * - ``s_axi_rvalid``
     - output
     - 1
     - south
     - M5
     - x 180.540
   * - ``s_axi_wdata``
     - input
     - 32
     - south
     - M5
     - x 181.164 to 199.884
   * - ``s_axi_wready``
     - output
     - 1
     - south
     - M5
     - x 200.508
   * - ``s_axi_wstrb``
     - input
     - 4
     - south
     - M5
     - x 201.084 to 202.908
   * - ``s_axi_wvalid``
     - input
     - 1
     - south
     - M5
     - x 203.484
   * - ``scan_en``
     - input
     - 1
     - south
     - M5
     - x 172.044
   * - ``scan_in``
     - input
     - 16
     - south
     - M5
     - x 5.868 to 271.836
   * - ``scan_out``
     - output
     - 16
     - south
     - M5
     - x 10.476 to 281.532
   * - ``test_mode``
     - input
     - 1
     - south
     - M5
     - x 173.052
   * - ``timebase``
     - input
     - 32
     - south
     - M5
     - x 8.124 to 129.324
   * - ``VDD``
     - inout (power)
     - 1
     - over the core
     - M8, M9
     - M9 straps at x 11.584 to 325.184, M8 straps at y 12.880 to 249.680
   * - ``VSS``
     - inout (ground)
     - 1
     - over the core
     - M8, M9
     - M9 straps at x 8.384 to 328.384, M8 straps at y 9.680 to 246.480

.. END PIN TABLE
