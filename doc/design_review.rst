====================
Design review record
====================

The plan was reviewed twice before design work, each time from the requirements and the plan
alone, by working concrete cases through it. R1 to R11 came from the first review and R12 to R17
from the second. Every row below is a fault that was shown with its failing case, and the plan has
been changed for each. The last column names the testbench run, model or check that covers it.
The runs of the testbench are workload, latency, reset_core, reset_control, reset_both,
overflow, hazards, review, errors, conflicts, aligned_bursts and aligned_random. The former runs
backpressure and tracker are now the last phases of overflow and errors. ``make model`` runs the
Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one candidate bank each, the eight requesters reach 16 x (1 - (15/16)^8) = 6.45
       distinct banks a cycle, below the 6.8 accesses a cycle of four ports at 85%. The drains fall
       behind, the pool empties within about 6 us and frames are truncated at the stated load.
     - high
     - Each requester offers four candidates (a writer its first four queued words, a reader its
       next four words, which lie in consecutive banks), and the return buffer restores the order.
     - The workload run at 85% on every port, 9-dword frames included (up to 7.4 accesses a
       cycle), with no truncated frame and the writer queue and pool occupancy printed.
   * - R2
     - One chunk allocation a cycle is too few: 32 streams of 10-dword frames with ACK and RRDY
       need 1.13 to 1.36 new chunks a cycle over the four ports.
     - high
     - One allocation per port per cycle from four free maps of 32 chunks with borrowing, and a
       drain engine that sends minimum frames back to back.
     - The workload run with minimum frames on all 32 streams at 85%, with no truncated frame.
   * - R3
     - A hazard check by stream misses the other direction: an ACK on stream 1 at cycle t retires
       the head of stream 0's window, an SOF on stream 0 at t+1 reads the old window and its
       write-back restores the retired frame, so every later response on the lane matches one
       frame late. The pattern s, t, s hits a stream's CRC state in the same way.
     - high
     - Both directions of a lane in one record, hazards detected on stream ID bits [4:1], and
       forwarding from every stage between read and write-back, in the unpacker as well.
     - The pipeline model in ``make model``. The hazards run, with partner-direction packets one
       and two cycles apart and with the s, t, s pattern.
   * - R4
     - A record pushed at EOF lets the drain read a word still queued: a two-word frame whose last
       word waits behind five others is read three cycles before it is written, and old data
       leaves under a good record.
     - medium
     - The record waits for the frame's writes, by the rule of R12, which replaced the first fix
       (push at the grant of the marked last word).
     - The backpressure run, with a short frame behind a full writer queue and its data compared
       by the scoreboard.
   * - R5
     - With both resets asserted at power-on the divider is held, so no ``axi_clk`` edge applies
       the synchronous control reset, and a release of both together leaves the control domain
       unknown.
     - high
     - Both resets synchronized on ``clk``, the divider held only while both are asserted and the
       control registers hold their reset values, and the control reset stretched to four
       ``axi_clk`` edges after the divider runs.
     - The reset_both run, with both release orders and a release together, each followed by an
       AXI access in its first cycle. The four-state reset simulation of the RTL, in which no
       control output is unknown; that of the layout netlist leaves the AXI outputs unknown,
       because the divider's hold term reads the control registers' X state, and is a listed
       miss. The power-up simulation, which starts every register and memory at a random value on
       20 seeds and releases the resets in each order.
   * - R6
     - A one-beat skid buffer loses beats: if ``drain0_ready`` falls at cycle T, the reads issued
       from T-4 to T return from T+1 to T+5.
     - medium
     - A return buffer of at least eight beats per drain, reads issued only against free entries,
       and a bypass when it is empty.
     - The backpressure run, with random and long low spells of ``drain<p>_ready`` and the data
       compared beat by beat.
   * - R7
     - A core reset in mid-frame breaks the framing: valid drops at beat 10 of 33 with no
       ``last``, and the next frame's beats are counted into the cut one.
     - medium
     - ``drain<p>_first`` marks the first beat and carries the record, so a cut frame is visible,
       and the reset behaviour is specified.
     - The reset_core run, with a core reset in mid-frame on every drain port.
   * - R8
     - The grid estimate leaves out most of the macro power: the kit's Liberty charges 2.69 pJ to
       every clocked ``fakeram_256x64`` cycle (3.8 mW at 1.41 GHz), so 36 ungated macros take about
       156 mW against 55 mW, and the drop grows to about 3.8%.
     - high
     - Bank macros clocked through a gate on access, record queues gated on push and pop, and the
       grid sized from the larger of the requirements' figure and the Liberty figure at the planned
       activity.
     - The power and drop checks of the whole sign-off on the routed design with the workload
       activity, and the macro field's density from its per-instance power. In run closure:
       140.5 mW, 1.68% drop at the worst rail, 2.11 W/mm2 over the macro field.
   * - R9
     - Clock gates under a planned trunk break the 60 ps skew: the tree builder does not balance
       gated branches below it, and 72 gates gave 84 ps on this kit, where the plan has at least
       96.
     - medium
     - An H trunk built by script in place of the tree builder: a root at the middle of the core,
       fed from the south-centre clock pin, four quadrant buffers, 38 taps over a 6 x 4 grid and
       311 local buffers. Every clock gate but those of ``axi_clk`` and ``axi_clk_out`` is copied
       once for each local group of its registers (1,346 copies of 630 gates), so every sink is
       five stages below the pin, gated or not. The leaf drivers are sized by arrival, and the
       gate delay counts inside the 380 ps cap.
     - The project's clock report on the routed layouts of runs clock_trunk and closure: the
       latest core_clk sink at 341.4 ps at SS and 239.1 ps at FF, macro pins included, and 51.1 ps
       and 39.6 ps of skew, and every clock check of the report passes. The builder's tree of run
       routed_sdc had reached 409.8 ps through nine stages.
   * - R10
     - The 60 ps skew target misses the sign-off window for port registers (35 ps or 30 ps of
       their mean): time-base registers beside the clock entry can arrive 50 ps early against a
       mean set by some 1,340 edge registers.
     - medium
     - Port registers held to 25 ps of their mean, and the time-base register at the same depth
       of the tree as the others.
     - Measured by the project's clock report, which prints the port-register spread after the
       tree, and by the clocks check of sign-off at every corner. On the trunk of run clock_trunk
       the 1,464 port registers lie within 22.0 ps of their mean (292.8 ps) at SS, against
       17.2 ps on the builder's tree of run routed_sdc.
   * - R11
     - Bank channels of 12 um get no well taps: rows under 14 um beside a macro have none, and
       about 1,000 cells a channel break the 30 um tap rule.
     - medium
     - At least 18 um between facing pin edges, or a tap in every channel row by script.
     - The sign-off early run on the placed design in CI (tap rule).
   * - R12
     - A writer may be granted any of its four slots, so a frame's last word can be written before
       earlier ones. A record pushed at the grant of the last word then lets the drain read the
       earlier words before they are written.
     - high
     - The record is pushed only when the frame's end entry is at the head, every word queued
       before it has been accepted, and every write of the epoch in which those words were queued
       has reached its bank (``wr_pending``). A first rule that waited for the stream to have no
       word in flight never released a record of a stream that keeps writing, and was replaced
       after the errors run showed it.
     - The backpressure run, with a three-word frame whose first two words are held by other
       writers on their banks while the third is granted first, and its data compared at the
       drain.
   * - R13
     - A mark on the last word fails when there is no word to mark: an 8-dword frame whose SOF is
       the last dword of a packet and whose EOF comes about 9 cycles later, in the stream's next
       packet, gets no record and keeps its chunk. A writer queue overflow that drops the marked
       word does the same.
     - high
     - Frame ends travel as entries of their own in the writer queue, so every frame end gives one
       record, truncated where words were lost.
     - The review run, with that frame alone and 128 or more of them in a row, after which
       STATUS shows 128 free chunks. The backpressure run, in which a writer queue overflow gives a
       truncated record.
   * - R14
     - A ninth unacknowledged frame is not in the window, so a plan that matches responses to
       window entries matches every later ACK and NAK one frame off.
     - high
     - Frames and responses are numbered (``F`` and ``R``), a frame that finds 8 outstanding is
       numbered but not stored, and its response is still counted in order.
     - The review run with F1 to F9 before any ACK, ACK F1, F10, ACK F2 to F8, NAK F9, F9
       retransmitted (retry 1 with F9's number) and ACK F10. The message model in ``make model``.
   * - R15
     - Without connection boundaries, credit and outstanding frames carry from one connection into
       the next: after 8 RRDY, 2 frames and CLOSE, the next connection has 6 credits it was never
       given, and after a BREAK with frame X unacknowledged, the next connection's first ACK
       matches X.
     - medium
     - OPEN_ACCEPT, CLOSE and BREAK clear the credit of both directions, retire the outstanding
       frames unacknowledged and clear the window, and abort open frames.
     - The review run with 8 RRDY, 2 frames, CLOSE, then 1 RRDY and 1 frame, giving no
       underflow and a credit of 0 after it, and with a BREAK while X is outstanding, after which
       the next connection's first ACK does not match X. The message model in ``make model``.
   * - R16
     - A requester learns which of its entries was granted only after it has made its next offer,
       so it offers a granted word again and the word is written twice, or a read is served
       twice.
     - high
     - The scheduler keeps four pending slots per requester and clears a slot on its grant. A
       requester sends one new entry a cycle into a free slot (``wr_accept``, ``rd_accept``).
     - The backpressure and conflicts runs, in which the scoreboard sees no word written twice and
       no record pushed twice. The runs do not show every requester holding four slots (see
       Weak points).
   * - R17
     - The arrival of ``axi_clk_out`` has no limit, so the AXI master's tree cannot be sized and
       the 700 ps AXI budgets do not hold outside the block.
     - medium
     - ``axi_clk_out`` has a clock gate of its own with the divider's enable, fed from the
       ``clk`` port once the tree is built. Its arrival is limited to 150 ps and checked at every
       corner, and the integrator is given the remaining insertion for the AXI master's tree,
       counted from ``clk``.
     - The project's clock report at every corner after the tree and after routing. In run
       clock_trunk ``axi_clk_out`` arrives at 90.7 ps at SS and 46.3 ps at FF.

Found on the layout
-------------------

Two items came from the layout runs rather than from the reviews.

- In run routed_sdc the routed repair stopped at +3.9 ps of hold in its own view, under its
  10 ps margin, on ``drain<p>_ready`` into the drain output register ``port_record_n``, whose
  setup the late ready already binds. The data path was the same on the builder's tree and on
  the trunk (56 ps at FF). The capture register was the cause: the builder had padded the
  ungated drain output registers with extra buffer levels, so they clocked 38 ps after the port
  budget's reference register, against 31 ps on the trunk, where every register is five stages
  deep. The repair now ends at +10.1 ps, and the RTL did not change (run closure).
- The first whole sign-off on the trunk failed hold in the shift mode by 11.3 ps at FF, on AXI
  inputs into the control registers. The shift SDC counts the functional inputs from the mean
  ``scan_clk`` arrival, and the AXI registers behind the divider's gate see that clock about
  55 ps later. A routed repair in the shift mode (stage ``7_4_shift``) added 70 hold buffers, and
  sign-off reads +7.2 ps there now (run closure).

Review of the writer queue change
---------------------------------

The writer queue grew from four to sixteen words for release 1.1 (see the plan, Throughput). The
change was read against the specification before layout, at the queue's limits, at errors and at
mode changes. Its derived sizes are sixteen queue entries (four pointer bits, five count bits),
22 words in flight, 24 end entries and 25 status entries. Each finding below has its case and fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The end-queue wrap phase puts frame B in the last of 12 end entries. With 24 entries the
       phase no longer reaches the last entry, so the progress kept in a waiting entry would go
       untested while the run still passes.
     - high
     - The phase takes the entry count of the built design (24).
     - conflicts run, end-queue wrap phase; the mutants of the progress store
   * - Q2
     - Writer queue full: a word is dropped when sixteen words are held after this cycle's accept,
       and the second word of a cycle when fifteen are. The drop decision must see the same count
       as the entry enables, or a dropped word could overwrite a queued one.
     - none
     - Both read ``word_held``; the two words of a cycle still land in entries of opposite parity.
     - overflow run (eight words every seven cycles on every port fill all sixteen entries, drops
       counted)
   * - Q3
     - The wrapping word counts decide when a frame's last word has left the queue. A frame's
       entry is written at most sixteen words ahead of the accepted count, and the counts wrap at 32,
       so the match is never taken early; the count steps by one word, so it is never skipped.
     - none
     - None needed.
     - aligned_bursts and aligned_random, every record exact
   * - Q4
     - Epoch switch with words still queued: queued words carry no epoch until the scheduler takes
       them, so a switch closes only words already in slots, on the bus or at the bank. An end
       entry waits up to four cycles longer for its words, and the end queue grows with the words
       in flight (12 to 24), which keeps the room rule of R17.
     - none
     - None needed.
     - overflow run, end queue full phase
   * - Q5
     - Chunk allocation from an empty pool while the queue is full: the crossing word is lost to
       the pool only if the queue had room, otherwise to the queue, and no chunk is taken either way.
       Both counters stay exact.
     - none
     - None needed.
     - overflow run (pool empty and writer overflow counters)
   * - Q6
     - Reset in the middle of a busy run, with words queued: pointers and counts
       return to zero, the stored words are left and never read, and the entry clocks stay off
       because the unpacker offers no word during reset.
     - low
     - None needed.
     - reset_core run (traffic across the core reset); the queue depth at the reset was not
       counted

Review of the bank mapping change
---------------------------------

Word ``k`` of chunk ``c`` moved from bank ``(k + c) mod 16`` to bank
``(k + 4 (c mod 4) + (c div 32)) mod 16`` (see the plan, Buffer and chunks, and Throughput). The
change was read against the specification before layout, at the limits of the maps, at errors
and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Writer and reader apart: a drain engine that computes another bank than its writer reads
       the wrong word. With the old mapping left in the drain's next-word read, all 15 runs fail,
       the workload at its first two-beat frame.
     - high
     - Reassembly and the drain engines call one function of the package, ``word_bank``.
     - every run, each beat compared with the model
   * - B2
     - Borrowing: a port whose own map is empty takes chunks of another map, which start on the
       lender's banks modulo 4, so the borrower and the lender can meet on the same banks as
       four ports did with the old mapping. A map empties only when all 32 of its chunks are in
       use, with a drain stopped or one port using the whole buffer.
     - low
     - None needed. Writers may lose words then, as outside the lossless load, and every loss is
       counted.
     - overflow run (full buffer with the drains stopped, then the normal load, every record
       exact)
   * - B3
     - Wrap and skipped chunks: after chunk ``32m + 31`` a map hands out ``32m``, which starts
       four banks on as before. A chunk skipped because it is in use moves the port's next frame
       8, 12 or 0 banks on, and a frame on its predecessor's bank is written behind it by the same
       writer.
     - none
     - None needed.
     - conflicts (every map wraps, first chunks checked), aligned_runs (each map wraps about 49
       times)
   * - B4
     - Frames over two or three chunks: frame words 32 and 64 start new chunks with their low four
       bits at 0, so the frame word gives the same bank as the word within its chunk. Within a
       row the 16 words of a chunk are rotated, so every bank and row still holds exactly one word
       of one chunk.
     - none
     - None needed.
     - workload (up to 263 dwords), errors (384-dword over-length frames)
   * - B5
     - A writer and a reader on one bank, and a chunk reused after its last read: the rules do
       not depend on the mapping, and the scheduler still sees one bank per entry.
     - none
     - None needed.
     - workload, aligned_random (ready low on 5% of cycles)
   * - B6
     - Record first-chunk field: the record carries the chunk, not the bank, so no expected file
       changed. The testbench took the bank of a probe's word 0 from the chunk's low bits and
       counted the west-column probes from it.
     - low
     - The testbench takes the bank from the plan's mapping. Every port now has 4 of its 16
       probes in the west column, against port 0 alone before.
     - latency run
   * - B7
     - Scheduler's second round: with the new mapping the conflicts run no longer brings two
       writers onto one bank in the second round. The writers' ``same_bank`` term taken out of
       ``grant_second`` passes conflicts.
     - medium
     - None to the RTL. The same change fails aligned_bursts, aligned_random and overflow, where
       the scheduler's assertion sees a bank granted to two writers.
     - aligned_bursts, aligned_random, overflow
   * - B8
     - Timing and scan: the reassembly adder keeps its four bits, and the drain's word-0 bank is
       now chunk bits without an adder. No register is added, so the scan chains keep their
       length.
     - none
     - None needed.
     - layout of the change

Found on the layout of release 1.1
----------------------------------

Four items came from the first layouts of the writer queue change (run closure_1_1).

- The floorplan sized the die from the synthesized cells, so the larger RTL grew the die past the
  locked outline goal. The die is now the fixed outline of release 1.0.
- The pin placer followed the cells, and the south ports moved up to 60 um east with the control
  logic, which changes the abstract the chip team integrates and cost ``axi_clk_out`` 31 ps.
  Every port is now placed where release 1.0's abstract has it (flow/pins.tcl). The abstract of
  release 1.1 has the same pin positions and layers; the 592 side pins on M6 come out 70 nm
  deep against 69 nm, because the pins are pushed to the die edge to keep whole database units.
  No port changed its name, direction, width or timing role, so the interface specification
  stands.
- With 45,284 clock sinks, the port registers spread 25.1 ps from their mean, over the plan's
  25 ps, and ``axi_clk`` reached 444.1 ps behind a small divider gate. The gate is now sized up
  and the leaf drivers balanced more closely.
- The shift mode's hold into the bank macros' write data read 6.2 ps at sign-off, 1 ps under
  release 1.0. A larger margin on every path padded 1,600 scan hops, so only the bank macros'
  ``clk`` pins get 4 ps more hold uncertainty in the shift-mode repair. The worst hold is now
  +6.95 ps at FF in both modes, on a drain record register into a record queue's write data,
  whose ``wclk`` the change left out, against +7.2 ps in release 1.0. This is open.

Weak points
-----------

Some claims of the table are only partly shown by the runs:

- R16 asks for every requester holding four slots. The testbench now counts slot occupancy on
  every cycle (tests/run_bench.sh). In aligned_random every writer held all four slots, on 5, 1,
  4 and 2 cycles, and in the workload run every reader did, on 16, 22, 8 and 18 cycles.
- Two writers on one bank in the scheduler's second round are reached by aligned_bursts,
  aligned_random and overflow, which is shown by the mutant of ``same_bank`` in ``grant_second``
  being caught (B7), not by a count of the testbench.

Sign-off draws 30 mutants over all modules and 20 in control logic, from the RTL as it stands.
On the RTL of the chunk lending (sign-off's function checks on commit e36bbbc) the draw catches 27
of 30 and 18 of 20, and leaves five survivors, numbered as sign-off lists them:

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - mutant
     - change
     - why no run sees it
   * - 13
     - ``rd_grant_valid[3]`` stuck at 1 in the return select's bank match
     - The drain engine uses returned data only together with its own valid, so no port changes.
       On release 1.1's RTL, Yosys's equivalence flow proved this on the return select and the
       four drain engines, cut at their ports (12,230 points, 40 s), and rejected a bad input (the
       same bit stuck at 0). Since release 1.2's column registers hold their word between reads,
       the proof needs a relation that holds only where ``ret_valid`` is set; it left 334 of port
       3's drain entry bits unproven after 70 minutes, and the proof was removed (tools/README.rst).
       The mutant stays a survivor with this reason.
   * - 29
     - ``end_write_valid`` stuck at 1 where it clears the progress of port 3's end entry 16
     - The entry under the write pointer holds a waiting frame only while the end queue is full,
       which no sign-off run reaches. ``end_queue_fill`` fills every port's queue with the
       pointers on entry 6. ``end_queue_entries`` brings the full queue onto each of the 24 entries
       of every port. On sign-off's mutant netlist its round on entry 16 loses the progress of
       port 3's waiting frame, the queue stays full, and the run fails when the first frame after
       the fill never arrives at drain 3.
   * - 30
     - one bit of ``same_bank`` (writers 2 and 3, their slots 3 and 1) stuck at 0 in
       ``grant_second``
     - Two writers win one bank in the second round only when writers 2 and 3 both lose the first
       round and then pick one bank, writer 2 from its slot 3 and writer 3 from its slot 1, which
       no sign-off run reaches. ``bank_pairs`` reaches it in each of its three bursts. Applied by
       hand where writer 3's grant reads the bit, the mutant fails ``bank_pairs`` in the first
       burst, where the scheduler's assertion sees bank 0 granted to two writers. With assertions
       off, drain 2 returns a wrong beat. Where writer 2's grant reads the bit, it counts only
       while writer 3 has the higher priority. Writer 3 then leads the rotation and wins the
       first round whenever it holds a word, so that read changes nothing and no run can fail.
   * - 98
     - the reset inverted in the logic of port 3's ``end_room`` flag, which then stays high
     - The flag refuses a new frame only when the end queue is nearly full, which no sign-off run
       reaches. ``end_queue_fill`` fills it.
   * - 105
     - the stage 1 enable ``in_valid || in_reset`` inverted for port 3's ``s1_inner_stray_eofs``,
       which then loads only on idle cycles
     - No run of the twelve checks a stray EOF on port 3 that passes through that register.
       ``stray_eof_ports`` does.

Survivors 29, 30, 98 and 105 are the same changes as survivors 30, 31, 98 and 105 of the port
repairs' draw, and 98 and 105 are release 1.2's survivors 101 and 108. The port repairs' draw also
left survivor 5, a term of the chunk pool's hand-over, which the lending rule removed. The failing
runs given above and here were found on sign-off's mutant netlists of the port repairs' draw, not
run again on this one: 98 fails ``end_queue_fill`` (port 3's DROPPED_FRAME count derived from the
drained frames reads 0 against 53) and 105 fails ``stray_eof_ports`` (port 3's STRAY counter reads
30 against 84). Sign-off draws its mutants against its twelve runs only, so it still lists all of
them. CI runs every added run.
