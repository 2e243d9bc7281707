Run pool_reset_repairs
======================

Two of the port repairs (run port_defects) left faults of their own. The chunk pool's hand-over gave
a busy port's only chunk away just before its next frame took it, and the power-up repair of the
divider left the four-state reset check of the final netlist failing. Both are mended in the RTL,
each with a run that fails before and passes after, and the mended RTL is laid out again from
synthesis. Three flow changes to the clock tree bring the new layout to positive slack, but one port
lost its input buffer, so the whole sign-off has not passed. No ECO script or metal patch was
written.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - defect
     - cause and repair
     - run, before and after
   * - the hand-over gives away a busy port's only chunk
     - ``sfr_chunk_pool`` counted a port that held one chunk and had taken none in the cycle
       before as a spare, even with its next frame about to take that chunk, and a port that had
       given up its only chunk needed none until a map served it again. Each unpacker now reports
       frame activity and whether its next word may start a chunk, and the pool hands chunks from
       idle ports to busy ones, and a busy port's only chunk only to a port whose next word may
       start a chunk, while its own may not (plan, Buffer and chunks).
     - ``pool_four_ports_fill`` and ``pool_one_port_after_fill``: ``BENCH FAIL axi: access 16
       ... address 00c ... read 00000001 (1), expected 00000000 (0)`` (the late port's last frame
       lost whole, DROPPED_FRAME 1, POOL_EMPTY 32), then ``PASS``
   * - the first hand-over rule still lost frames on random fills
     - A busy port kept an only chunk for the 15 cycles after its last frame, and a busy port
       took an idle port's only chunk as a second one just as that port's frame opened. The rule
       above (commit a773f1d) replaced the first one (commit 3fcfb2c).
     - ``pool_random_draws`` (the fills of ``pool_random_fill`` drawn from seeds 2 and 6):
       ``BENCH FAIL axi: access 58 ... read 00000001 (1), expected 00000000 (0)`` on 3fcfb2c,
       then ``PASS``; ``pool_random_fill`` drawn from seeds 1 to 40 passes on every seed
   * - the four-state reset check of the final netlist fails
     - ``sfr_clock_reset`` held the divider only once ``control_quiet`` showed the control
       registers at their reset values, which stays X in four states until an ``axi_clk`` edge
       reaches them. The divider is now also held once both resets have lasted 8 cycles, and the
       stretched control reset (``control_hold``) forces every AXI output and the configuration
       that the core sees to their reset values while it lasts.
     - ``make xcheck-netlist``: ``XCHECK FAIL: watchdog expired`` with ``s_axi_awready``,
       ``s_axi_bvalid``, ``axi_clk_out`` and the other AXI outputs X (layout of commit 87fed10),
       then ``XCHECK PASS: 566 samples``, which now include samples from cycle 13 of the held reset
       that every AXI output and ``axi_clk_out`` is low; ``make xcheck`` and ``make powerup`` (60
       runs) pass before and after

With constant inputs, a four-state simulation can only hold a register at a constant or leave it
unknown, so no register can run the divider for a few known edges while both resets are held and
then stop it. In four states the control registers therefore stay unknown until the release, and
the masks keep what they drive low. From a two-state power-up state the divider still waits for
``control_quiet``, unless the 8-stage line of ``both_reset`` powers up nearly all ones, in which
case it stops before its first edge and the masks again keep the outputs low.

The masks first came from ``control_reset``, which in test mode is the ``axi_rst_n`` pin itself,
and the first layout's path from that pin to ``s_axi_rdata`` missed its 709 ps bound by 128.7 ps
(output delay 700 ps). ``control_hold`` leaves the test-mode bypass out. It comes from the stretch
counter, which ends the reset only on a ``clk`` edge that is also an ``axi_clk`` edge, so the SDC
gives its paths to the AXI outputs the whole ``axi_clk`` cycle (multicycle 2, ``-start``). The
assertion ``a_hold_ends_on_axi_edge`` checks that edge in every simulation. It fails on a copy of
the RTL whose counter counts down on every ``clk`` edge (the power-up bench, seed 3, core_first:
``concurrent assertion failed ... a_hold_ends_on_axi_edge``).

Layout
------

Each row is ``make final THREADS=4`` from synthesis. Flow slack is the routed repair's own at SS,
clock figures are the project's clock report at SS, and sign-off slack is ``signoff run --only
slack,electrical`` in a folder of its own.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup
     - core_clk skew
     - port registers from their mean
     - sign-off slack
   * - masks from ``control_reset``, first hand-over rule
     - -128.7 ps (``axi_rst_n`` to ``s_axi_rdata``)
     - not read
     - not read
     - not run
   * - masks from ``control_hold``, first hand-over rule
     - -0.3 ps
     - 79.9 ps (fails)
     - 46.9 ps (fails)
     - setup +1.5 ps, hold +6.7 ps
   * - second hand-over rule, locals of ten leaf drivers or more a BUFx24 (commit 6374047)
     - -11.7 ps
     - 52.1 ps
     - 17.6 ps
     - setup -9.3 ps (``drain2_ready``), hold +7.1 ps
   * - as above, taps balanced (not kept)
     - -14.7 ps
     - not read
     - not read
     - not run
   * - as above, port registers held to the mean of all registers (commit 114ecd6)
     - +1.9 ps
     - 50.8 ps
     - 14.6 ps
     - whole sign-off stopped after its crossings check failed
   * - as above, divider and stretch from the synchronized resets alone (commit 0617479, kept)
     - +0.4 ps
     - 58.1 ps
     - 21.2 ps
     - whole sign-off below

Synthesis counts 133,434 cells and 45,416 flops on the kept layout's RTL.
The trunk's grid cells split their leaf drivers at the median until a group holds at most twelve,
and in the second layout the locals of the south middle cell drove twelve each (about seven
elsewhere) and ran 15 to 25 ps late. Such locals now take a BUFx24. On the third layout the taps at
the east edge drove two to four locals and ran up to 47 ps ahead of a full tap, and drain 2's port
registers, whose budgets count from the mean arrival of all registers, arrived 59 ps before it at
sign-off. The tap balance steps early taps down from BUFx24 to BUFx8, but the estimate on global
routes that it reads sees the taps within 18.5 ps of each other, so it did too little on its own.
The port balance now holds the port registers' leaf drivers within 12 ps of the mean of a sample
of all registers rather than of their own mean, and steps a local buffer down where the leaf
driver is at the foot of its ladder.

The whole sign-off on the layout of commit 114ecd6 failed its crossings check: ``axi_rst_n``
reached ``both_reset_line[0]``, the divider and the stretch counter as if each were the first
stage of a synchronizer. Their logic read the test-mode reset select, and synthesis had folded
that select into an OA222 with the stretch count, so that the pin reached them through the
netlist's structure with test mode off. They now take the synchronized resets alone, and the
crossings check alone passed on the placed DEF of the next layout. The same run failed its rebuilt
check because the new abstract and timing models were not yet committed under views/, and it was
stopped after 20 minutes.

Whole sign-off
--------------

``make handoff`` on the kept layout passed every read-back, and its abstract and timing models are
committed under views/ (commit 5591533). ``make signoff THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` on that commit (run pool_reset_check) was stopped after 26 minutes,
because its electrical check had failed:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 875 s
   PASS  equiv        6 of 6 items passed, 1218 s
   FAIL  electrical   12 of 13 items passed, 1313 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: drain2_ready
   PASS  slack        36 of 36 items passed, 1328 s

Lock, rebuilt, size, placement, design, bench, structure, grid, coverage, parasitics, corners and
macros passed too. From its timing reports the worst setup is +0.9 ps at SS (``drain0_ready``), and
the worst hold +7.4 ps in the functional mode and +4.8 ps in the shift mode, both at FF. Routing,
DRC, power, IR, clocks, mutants, goals and record did not run, so runs/signoff.csv still holds run
port_repairs_record.

A timing repair before routing took the input buffer of ``drain2_ready`` out to gain setup, and
the port feeds an inverter and two OA21 cells directly in the final netlist. Keeping the nets at
the ports out of the two routed repairs (``set_dont_touch``) changed nothing, because the buffer
was gone before routing, so that change was not kept. The item is listed in signoff/pending. Its
mend needs a new layout and a whole sign-off, which were not made.

The project's own checks run on the kept layout: the clock report passes every check, the
four-state reset check of the final netlist passes, and the hand-off passes. Scan shift,
equivalence of the final netlist and the router markers are run by CI on its own build of the
layout. IR drop and the power breakdown need a whole sign-off's power and were not run.

Not run or not checked
----------------------

- The testbench builds the design at ``LANES = 4`` only, so no pool run was made at 16 lanes.
- The reference model keeps no pool and expects every frame stored, so the pool runs check the
  rule through STATUS and the counters and leave out the bench's own-map check.
- The hand-over rule was argued, and run on the directed runs and 40 random fills. By reasoning it
  can still lose a frame where two ports whose next word may start a chunk hold none and only one
  other port can give, where two givers choose the same port in the one cycle between an opening
  packet and its first word, or where both streams of a port open frames in consecutive cycles
  while the port holds no chunk. No run reaches these.
- Capture mode and timed simulation of the layout are not run.
