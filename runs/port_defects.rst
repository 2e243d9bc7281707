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
