Run port_defects
================

Six defects of the release 1.2 RTL (commit 34a5381) were shown at the ports by directed runs. Each
is mended at its cause, each has a run of the project's testbench or a row of tests/throughput.py
that fails on the release 1.2 RTL and passes on the mended one, and the mended RTL is laid out
again from synthesis with the release 1.2 flow.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - defect
     - cause and repair
     - run, before and after
   * - reserved-type packet with an invalid stream ID counted as INVALID_STREAM
     - ``sfr_unpacker`` stage 1 flagged every non-IDLE type with a bad stream as INVALID_STREAM,
       and a reserved type only with a good stream as INVALID_TYPE. Now DATA and CONTROL packets
       are checked for their stream, and every reserved-type packet counts as INVALID_TYPE.
     - ``invalid_ids``: ``FAIL ... address 110 ... read 00000038 (56), expected 00000016 (22)``,
       then ``PASS``; also at LANES = 16 (49 read for 22)
   * - one port cannot use the whole buffer
     - ``sfr_chunk_pool``: every port holds up to two chunks ahead of need, and a map serves a
       borrower only from the chunks still in it, so six chunks held by idle ports were out of
       reach. Once all four maps are empty, a port that needs a chunk now takes one over from a
       port that holds one and does not need it (plan, Buffer and chunks).
     - ``one_port_buffer`` and ``one_port_borrowed``: ``FAIL ... address 00c ... read 00000006
       (6), expected 00000000 (0)`` (122 frames stored, POOL_EMPTY 192), then ``PASS`` with 128
       frames and 4,096 beats on port 0
   * - control domain never reset at power-up with both resets held
     - ``sfr_clock_reset`` stopped the divider two cycles after both resets, and from a start
       state with the synchronizers already in reset no ``axi_clk`` edge had applied the control
       reset. The divider is now held only once every register that the control reset sets holds
       its reset value (``control_quiet`` from ``sfr_control_regs``), so from any other state
       ``axi_clk`` keeps running until the reset has been applied.
     - ``make powerup`` (random start state of every flop and memory, 20 seeds, three release
       orders): ``POWERUP 12 of 60 runs failed`` (``bvalid without a write``, ``rvalid without a
       read``), then ``POWERUP 0 of 60 runs failed``; seeds 1 to 300 in every order and 301 to
       1,000 with both released together also pass
   * - expired frames of one stream retired one every two cycles
     - ``sfr_tracker_lane`` applied a check made in one cycle only if no frame of the direction
       had retired meanwhile. Each window entry now registers its own expiry every cycle, and
       the timeout takes the head entry's, so a cascade retires one frame a cycle. An entry
       written in the cycle before reads as not expired.
     - ``timeout_cascade``: ``FAIL drain0: record ... retry 3 ... seq 9, expected ... retry 2
       ... seq 5``, then ``PASS``; ``make model`` passes with the pipeline model changed to match
       (48,336 states, 174 s)
   * - a one-cycle core reset leaves a frame open
     - ``sfr_unpacker``: the stage 2 stream select was not cleared by the reset, so a packet in
       stage 1 at the reset edge wrote its stream's state after a one-cycle reset. It is now
       cleared. Every other unit was read for a register loaded at the reset edge that writes
       state in the next cycle (reassembly, pool, scheduler, banks, return select, tracker,
       record queues, drain engines, control registers), and none was found.
     - ``reset_pulse`` (53 one-edge resets, 48 of them at successive edges of one packet
       sequence): ``FAIL drain0: frame stream 1 time 000102bc length 28 ...``, then ``PASS``;
       run one reset at a time, 6 of the 48 edges failed before (each with an SOF in stage 1)
   * - packed frames lose words inside the load rule
     - The bank of word ``k`` of chunk ``c`` was ``(k + c) mod 16``, so consecutive chunks of a
       map were one bank apart and aligned writers of packed short frames wrote the same three
       or four banks together. It is now ``(k + 4 (c mod 4) + c div 32) mod 16``, in one package
       function that the writers and the drains share (plan, Buffer and chunks).
     - ``aligned_runs``: all four writer queues full at cycles 1,177 to 1,180, ``FAIL drain0:
       record ... length 8 flags 110 ..., expected ... length 11 flags 000``, then ``PASS`` with
       the deepest queue at one word; throughput rows of 11-dword frames in repeated runs of 34
       lose 44 dwords each, then none

The loss of the last defect depends on the ports' timing and on the scheduler's priority phase. The
input as first reported (9-dword frames, the ports in step, ready high, 20,000 cycles) lost no word
on this testbench with the release 1.2 RTL, and its deepest writer queue held 12 words. A search
over start offsets, lengths and ready found the 11-dword input of ``aligned_runs`` (ports 0, 3, 3
and 1 cycles after port 0, ready low on 5% of cycles, 300 windows), which loses words. The 9-dword
input stays in tests/throughput.py as a row.

Bank mappings compared, as words lost and the deepest writer queue, on the RTL with each mapping
and nothing else changed:

.. list-table::
   :header-rows: 1

   * - input
     - ``(k + c) mod 16`` (release 1.2)
     - ``(k + 4 (c mod 4) + c div 32) mod 16`` (chosen)
     - ``(k + 4 (c mod 4) + (c div 4) mod 4) mod 16``
   * - ``aligned_runs``
     - 44, 16
     - 0, 1
     - not run
   * - 9-dword frames, ports in step, ready 100%, 20,000 cycles
     - 0, 12
     - 0, 5
     - 0, 8
   * - 300 aligned draws, 9 to 17 dwords, ready 100% and 95%, 20,000 cycles each
     - 0, 15
     - 0, 6
     - 19 draws lose up to 9,252 dwords
   * - 300 random alignments, 7 to 24 dwords
     - 0, 8
     - 0, 5
     - 0, 6
   * - 500 searches for the chosen mapping's worst case
     - not run
     - 0, 5
     - not run
   * - tests/throughput.py
     - 2 rows lose words
     - passes
     - not run
   * - longest lossless aligned run, 9 and 13 dwords
     - 51, 64
     - 160, 192
     - not run

The third mapping lets all four ports' next chunks line up on one bank again, and with ready at 95%
the drains then fall behind until the pool is empty. The chosen one keeps each port on its own map
on its own bank modulo 4, and the review of it at limits and mode changes is in the review table
(entries B1 to B8).

Layout
------

The repaired RTL synthesizes to 133,481 cells, 2,167 more than release 1.2, and 26,804 um2 with
the scan twins (release 1.2: 26,484). By unit the tracker grew by 2,255 cells (per-entry expiry),
the control registers by 257 and the chunk pool by 129, and the other units moved by a few hundred
cells either way:

.. code-block:: text

   unit                       count       cells       flops       other
   retry tracker                  1       21190        4593       16597   (release 1.2: 18935, 4569)
   control registers              1       12195        2558        9637   (11938, 2558)
   chunk pool                     1        7864        1389        6475   (7735, 1385)
   total                                 133481       45396       88085   (131314, 45370)

Sized by the 63% rule from these cells, the floorplan grew to 336.96 x 259.20 um (87,340 um2),
past the locked 86,900 um2. The die is therefore sized from release 1.2's 26,484 um2
(``outline_cell_area`` in flow/settings.tcl) and keeps release 1.2's 336.10 x 258.39 um. The
floorplan check reads 63.5% starting utilization, inside its one point of 63%.

Runs, each ``make final THREADS=4`` on the repaired RTL (slack by the flow, clock figures by the
project's clock report at SS):

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup after the routed repair
     - core_clk skew
     - port registers from their mean
     - sign-off slack (``--only slack``)
   * - die from the repaired cells (87,340 um2)
     - +1.3 ps
     - 59.2 ps
     - 19.3 ps (axi_clk: 25.4 ps, fails)
     - setup +7.30 ps, hold +7.62 ps
   * - release 1.2's die, release 1.2's flow
     - -41.5 ps (``drain2_ready``)
     - 74.2 ps (fails)
     - 28.4 ps (fails)
     - not run
   * - as above, drain port registers in east bands, best balance round kept
     - +1.8 ps
     - 59.1 ps
     - 25.4 ps (fails)
     - setup +7.63 ps, hold +7.89 ps
   * - as above, down steps up to the slew cap
     - -4.2 ps
     - 56.4 ps
     - 25.9 ps (fails)
     - not run
   * - as above, port registers' drivers balanced to their mean (kept)
     - +4.9 ps
     - 50.6 ps
     - 21.3 ps
     - whole sign-off below
   * - as above, bands taken off after global placement
     - +1.0 ps
     - 61.0 ps (fails)
     - 23.5 ps
     - not run

In release 1.2's die with its flow, the worst path ran from ``drain2_ready`` to a port register
of drain 2 placed at x = 161 um, 175 um from its pin, whose clock came from a tap of the middle
channel 54 ps before the mean arrival that the port budget counts from. Drain 2's port registers
spread from x = 162 to 329 um, pulled west by the return select's bypass. They now stay in a band
40 um deep at the east edge beside their pins (flow/place_global.tcl), and placed WNS went from
-17.0 to +0.2 ps.

The leaf balance of the clock tree then spread its drivers over 64 ps at the end of its fifth
round, after 48 ps at the start of that round, because a step down under a heavy load overshoots
the latest driver. It now keeps the sizes of the round with the fewest drivers over the slew cap
and then the narrowest spread. In the bands the port registers of drains 0 and 1 hung on leaf
buffers of 22 registers, 25 ps before the port registers' mean, which the balance could not slow
because their slew was within a quarter of the cap. A step down is now taken whenever the loads
stay under the cap after it, and a last pass steps the drivers of the 1,464 core_clk port
registers towards their mean, to within 12 ps (flow/clock_tree.tcl).

The first whole sign-off on the kept layout failed its placement check: the bands were still in the
DEF, and the later legalization and repair had moved 38 of the port registers out of them. Taking
the bands off right after global placement let the detailed placement move the registers again,
and the skew rose to 61.0 ps. The bands now stay through the flow and are taken off in the finish
stage, after the fill, so the layout is the kept one and its DEF holds no region.

Whole sign-off
--------------

``make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on commit 05b98a5 judged the
kept layout (run port_repairs_record; make rebuilt no stage of it). It ran alone on the machine,
in 4,061 s for sign-off and about 5 minutes more for the project's checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1452 s
   PASS  routing      6 of 6 items passed, 2705 s
   PASS  drc          3 of 3 items passed, 3640 s
   PASS  mutants      2 of 2 items passed, 3782 s
   PASS  clocks       13 of 13 items passed, 4060 s
   SIGNOFF PASS periconia_sfr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +9.66 ps at SS, from ``drain1_ready`` to a data register of drain 1, and hold +7.97 ps
(functional) and +7.42 ps (shift) at FF. Power on the workload is 134.7 mW, and the static drop
1.87% by sign-off and 1.99% at the worst node by ``make ir``. Every project check passed except
the four-state reset check of the final netlist, below. The run before it on this layout (commit
8435e1d) was stopped with the landing after 22 checks had passed.

Not checked, or failed
----------------------

- The four-state reset check of the final netlist fails: from an all-X start with both resets
  held, the divider's hold term reads whether the control registers hold their reset values,
  which is X, so the divider, ``axi_clk`` and the AXI outputs stay X at gate level
  (``XCHECK FAIL: watchdog expired``). The RTL check passes, because an unknown condition takes
  the toggling branch there, and two-state simulation from random start states resets the
  control domain on every seed. The check stays in, listed in signoff/pending as ``xnetlist``.
- Mutant 31 of sign-off's draw on this RTL passes every run when applied by hand (doc/design_review.rst).
- The reported 9-dword input of the packed-frame defect lost no word on this testbench.
- ``make model`` was run on the tracker's branch before the merge, not on the merged tree.
