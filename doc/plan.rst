=========================
Periconia-SFR design plan
=========================

Periconia-SFR rebuilds SAS 24G SSP frames from four ingress ports, stores them in a shared 64 KB
buffer, checks their CRC, tracks acknowledgement, credit and retransmission for every lane
direction, and hands each finished frame with a 64-bit record to the trace-memory controller on one
of four drain ports. It is one flat level on ASAP7 with 36 SRAM macros, clocked at 1.41 GHz
(``core_clk``, 709 ps), with an AXI4-Lite control port at half that rate.

The top module is ``periconia_sfr``. Its size parameter ``LANES`` is 4, 8, 12 or 16. The block is
built at 4, the default. Trial synthesis showed 4 to be the lane count nearest the requirements'
estimate of about 85,000 cells (run record *Placement at LANES = 4*), and at 4 the block
synthesizes to 132,365 cells, which is now its planned size (see Floorplan).
There are always four ports. Each port carries ``LANES/4`` lanes, which is ``LANES/2`` streams
because every lane has two directions, so the built block has one lane and two streams per port.
The ports, registers, record layout and port timing are specified in the *Periconia-SFR interface
specification*, and this document does not repeat them.

Packets
-------

Each ingress port delivers at most one packet per cycle, qualified by ``ingress<p>_valid``. A packet
holds a 2-bit type, four dwords of payload and a 5-bit stream ID. Dword ``i`` is
``payload[32*i +: 32]``, and dword 0 is the first on the line.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - type
     - name
     - content
   * - 2'b00
     - IDLE
     - nothing
   * - 2'b01
     - DATA
     - four frame dwords
   * - 2'b10
     - CONTROL
     - four dwords, each either a primitive or a frame dword
   * - 2'b11
     - reserved
     - the packet is dropped and counted (INVALID_TYPE)

In a CONTROL packet a dword is a primitive when its bits [31:24] are 8'hBC. Bits [23:16] then hold
the primitive code and bits [15:0] are ignored. The lane receivers never put a frame dword with
8'hBC in its top byte into a CONTROL packet. They send such a dword in a DATA packet instead.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - code
     - primitive
     - use here
   * - 8'h01
     - SOF
     - starts a frame
   * - 8'h02
     - EOF
     - ends a frame
   * - 8'h03
     - ACK
     - acknowledges the oldest outstanding frame of the opposite direction
   * - 8'h04
     - NAK
     - rejects the oldest outstanding frame of the opposite direction
   * - 8'h05
     - RRDY
     - grants one frame of credit to the opposite direction
   * - 8'h06
     - OPEN_ACCEPT
     - connection boundary
   * - 8'h07
     - CLOSE
     - connection boundary
   * - 8'h08
     - BREAK
     - connection boundary

Every other code (ALIGN, NOTIFY, idle dwords and so on) is ignored.

Stream ID bits [4:3] are the port, bits [2:1] the lane within the port and bit 0 the direction.
Streams ``s`` and ``s^1`` are the two directions of one lane. A DATA or CONTROL packet on port
``p`` is valid only if ``stream[4:3] == p`` and ``stream[2:1] < LANES/4``. Otherwise the whole
packet is dropped and counted (INVALID_STREAM). At the built ``LANES = 4`` only lane 0 is valid on
each port, and at ``LANES = 16`` only the port check can fail.
IDLE packets are ignored whatever their stream ID, and a reserved-type packet counts only as
INVALID_TYPE. A port disabled in the CONTROL register drops all its packets before any check,
without counting them.

Frames
------

A frame on stream ``s`` is every frame dword of ``s`` between an SOF and the next EOF of ``s``, in
dword order. An SSP frame has a 6-dword header, 0 to 256 payload dwords and a CRC dword, which is 7
to 263 dwords. The buffer keeps at most 384 dwords (three chunks) of a frame.

Two header fields are read:

- the retransmit bit is frame dword 2, bit 9 (header byte 10, bit 1, with byte 8 in bits [31:24]);
- the tag is frame dword 4, bits [31:16] (header bytes 16 and 17).

A frame shorter than 5 dwords has tag 0, and one shorter than 3 dwords has retransmit 0.

The CRC is CRC-32 with polynomial 0x04C11DB7, preset to 0xFFFFFFFF, each dword fed most significant
bit first, without reflection. The last dword of a frame is the complement of the CRC of the dwords
before it. The unpacker feeds every frame dword, the last included, and the frame is good when the
register then holds the residue 0xC704DD7B.

The record timestamp is the value of ``timebase`` sampled at the same clock edge as the packet that
carries the frame's SOF.

Inside a packet, events are taken in dword order. With frames of 7 dwords or more, a packet of one
stream holds at most one frame end followed by one frame start. The block gives at most one frame
end per packet and stream. A second one, which only frames of 1 or 2 dwords can cause, is dropped
and counted (DROPPED_FRAME).

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - count
     - job
   * - unpacker
     - 4
     - input register, dword classification, per-stream realignment and CRC, frame ends, events for
       the retry tracker
   * - reassembly
     - 4
     - 128-bit word assembly per stream, chunk requests, writer queue with separate end entries,
       record assembly
   * - chunk pool
     - 1
     - four free maps of 32 chunks, link table, up to four allocations and four frees a cycle
   * - bank scheduler
     - 1
     - each cycle at most one access per bank, writers first, four pending slots per requester
   * - buffer bank
     - 16
     - bank input register, 4:1 write select, clock gate, two ``fakeram_256x64``
   * - return select
     - 1
     - per reader, a registered 4:1 select in each bank column, then a 4:1 select by column
   * - retry tracker
     - 1
     - window, credit, timeout and tag history of every stream, lane records with hazard forwarding
   * - record queue
     - 4
     - one ``fakeregfile_128x64`` (128 records) behind two output registers
   * - drain engine
     - 4
     - record pop, reads into a return buffer of at least eight beats, drain port, chunk free
   * - control registers
     - 1
     - AXI4-Lite slave on ``axi_clk``, configuration, status and counters
   * - clock and reset
     - 1
     - divider and its two clock gates, reset synchronizers, control reset stretch, test-mode
       overrides

SRAMs, clock gates and synchronizers sit behind wrappers (``sfr_sram_256x64``,
``sfr_regfile_128x64``, ``sfr_clock_gate``, ``sfr_sync``).

Ingress path
~~~~~~~~~~~~

The ingress ports have no ready, so nothing upstream of the writer queues ever stalls. The unpacker
registers the packet and the time base, classifies the dwords, realigns each stream's frame dwords
into 128-bit frame words and runs its CRC. It hands reassembly up to two words a cycle, both of the
same stream, and a frame end after them. Its per-stream state is read and written back a few stages
later, so it forwards that state from every stage in between, not only from the previous packet.
The same holds in the retry tracker, which keeps both directions of a lane in one record and
detects hazards on the lane (stream ID bits [4:1]), because an ACK on ``s^1`` changes the window of
``s``.

Reassembly queues each word for its writer with its bank and row, and queues each frame end as an
entry of its own. A frame end needs no word, so a frame whose EOF arrives in a later packet than its
last dword still ends. Frame word ``w`` (dwords ``4w`` to ``4w+3``) lies in the frame's chunk
``w/32``. A chunk is taken from the pool when word 0, 32 or 64 is queued, and the link table
records the next chunk of each chunk.

Bank scheduling
~~~~~~~~~~~~~~~

Every writer (one per port) and every reader (one per drain engine) holds four pending slots at the
scheduler. A requester sends at most one new entry a cycle, and only into a free slot
(``wr_accept``, ``rd_accept``), so it never needs to know which of its entries was granted before
it offers the next. A writer offers any of its first four queued words, and a reader the next words
of its frame, which lie in consecutive banks. Each cycle the scheduler grants at most one access per
bank, writers before readers, and clears a slot when it is granted. No entry is granted twice.

With one candidate each, eight requesters reach only 16 x (1 - (15/16)^8) = 6.45 distinct banks a
cycle, against a mean load of 6.8 accesses (four ports at 85%, one word per packet). Four
candidates per requester remove that limit. The granted write goes out on the writer's 136-bit
write bus (128 data bits and an 8-bit row) to every bank.

Records
~~~~~~~

A frame's record is pushed only when all of these hold:

- its end entry is at the head of its writer's end queue;
- every word of the frame has been written to its bank;
- the frame's status has come from the tracker.

A drain can then never read a word that has not been written, whichever of its four slots the
scheduler served first.

Writes are tracked by epoch rather than by stream. A writer marks each word it hands to the
scheduler with its current epoch, 0 or 1, in the ``wr_stream`` field, and the scheduler reports in
``wr_pending`` bits 1:0 which epochs still have a word in a slot or on its way to a bank.
Reassembly moves to the other epoch as soon as that one has nothing pending, so at most two epochs
are in flight. An end entry is closed by the first switch after its last word was accepted, and
its words have all been written by the switch after that. A bit per stream is not enough, because
a stream that keeps writing never clears its bit, and its records then wait until the end queue is
full.

Only frames with a stored word get an end entry. The tracker answers every frame end in frame-end
order, four cycles after reassembly sees it, and reassembly takes each status as it arrives. A
queue of one bit per frame end (8 deep) tells whether the status belongs to an entry, and the
statuses of entries wait in a queue of one place per entry. The tracker's status FIFO therefore
never holds more than its output register. The record takes its flags from the unpacker's frame
end and its retry fields from that status. Frames of ingress port ``p`` leave on drain port ``p``
in the order their records were pushed.

End queue
~~~~~~~~~

Each reassembly unit holds its frame ends in an end queue of ``END_DEPTH`` entries, with a head
register in front of it. A frame end takes an entry only when the frame has a stored word, so at
most one entry enters a cycle. The head register takes the oldest entry, and the record is pushed
from it once the frame's status has come (four cycles after the frame end) and its epoch has been
written, which is at the second epoch switch after its last word was accepted into a slot.
Entries therefore leave at most one a cycle, and in bursts at each switch.

The depth is sized from the words that a waiting entry is owed, one entry per word in flight:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - held by
     - entries
     - parameter
   * - open frames with a stored word
     - 2
     - ``STREAMS``
   * - words in the writer queue
     - 16
     - ``WORD_DEPTH``
   * - words in scheduler slots
     - 4
     - ``REQUEST_SLOTS``
   * - words on the write bus and in the bank input register
     - 2
     -
   * - end queue, without the head register
     - 24
     - ``END_DEPTH``

A frame's word 0 is refused while the open frames and the held entries add up to 24 or more, so
the whole frame is lost as in a full writer queue (WRITER_OVERFLOW, then DROPPED_FRAME at its
end). This is the ``end_room`` flag, registered from the next counts. An open frame has already
been counted, so every frame end that needs an entry finds one and the queue never overflows. The queue is full (24 held) only when the write pointer has come round to
the read pointer, and only then does the entry under the write pointer hold a waiting frame.

The sizing counts an entry only while one of its words is in flight, but an entry also waits after
its last word is written, for the switch that closes its epoch and the one after it. At one frame
end a cycle that wait alone held up to 15 entries (run ``overflow``). We therefore bound the held
entries, head included, by the frames whose last word is still queued plus those in that wait:

- with one-word frames and a full writer queue that is up to 16 + 15 = 31 against 25 places (24
  entries and the head register), so the queue fills and the room flag starts refusing frames;
- inside the lossless load (see Throughput) every frame has at least two words and the writer
  queue held at most 6 words, so at most 3 entries wait on queued words and about 6 more on the
  switches, at 0.38 frame ends a cycle for 7-dword frames.

By this estimate the lossless load stays below half the queue. A legal load outside it fills the
queue: five-dword frames on both streams bring eight words every seven cycles, which fills the
writer queue, and a one-word (two-dword) frame in every cycle after that keeps every queued word a
frame of its own. The run ``end_queue_fill`` does this on each port in turn. The testbench monitor
counts the held entries on every cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - load
     - most entries held
   * - ``workload``, ``aligned_bursts``, ``aligned_random``
     - inside the lossless load
     - 4, 4, 6
   * - ``overflow``
     - a two-dword frame in every busy cycle, runs of 17
     - 15
   * - ``end_queue_fill``
     - writer queue full, then a two-dword frame every cycle
     - 24 on every port, on 4 cycles each
   * - ``end_queue_entries``
     - as ``end_queue_fill``, 24 times on every port
     - 24 on every port, on 96 cycles each

Drain path
~~~~~~~~~~

The drain engine pops a record, issues reads for the frame's words against free entries of its
return buffer and sends the beats in order. Reads are granted out of order and return at a fixed
latency, and the return buffer puts them back in order. Because every read in flight has an entry,
a fall of ``drain<p>_ready`` never loses a beat. The buffer is bypassed when empty, which keeps the
bound below. A chunk is freed after the grant of its last read, so a new frame's write to that chunk
always reaches the bank after the read.

The read of the farthest bank takes five clock edges without contention:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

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

An assertion in the drain engine checks the bound whenever the return buffer is empty, and the
latency run of the testbench measures it on the farthest bank. Removing the bank input register
would give one cycle of margin if placed timing allows it.

On an idle design the request for a frame's word 0 follows its EOF by a fixed number of edges.
Edge 0 is the one at which the unpacker's input register takes the packet that carries the EOF.
The table is for an EOF packet that completes the frame's last two words, as in a 10-dword frame
whose SOF opens its first packet. When that packet completes only one word, the last word reaches
its slot one edge earlier and every later edge moves up by one.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - register
     - unit
   * - 0
     - input register, with the EOF packet
     - unpacker
   * - 1
     - stage 1 register
     - unpacker
   * - 2
     - stage 2 register, stream state read
     - unpacker
   * - 3
     - output registers, last two words and the frame end
     - unpacker
   * - 4
     - writer queue (both words) and end entry
     - reassembly
   * - 5
     - scheduler slot of the first word, end entry in the head register
     - scheduler, reassembly
   * - 6
     - scheduler slot of the last word
     - scheduler
   * - 7
     - write grant register
     - scheduler
   * - 8
     - write bus register
     - scheduler
   * - 9
     - bank input register
     - buffer bank
   * - 10
     - macro write, pending bit of the word's epoch cleared
     - buffer bank, scheduler
   * - 11
     - copy of the pending bits
     - reassembly
   * - 12
     - record register, pushed on the epoch switch of the cycle before
     - reassembly
   * - 13
     - head register, by the bypass of the empty queue
     - record queue
   * - 14
     - request register, loaded with word 0
     - drain engine

The total is N = 14 edges (13 with one word in the EOF packet), and the first beat reaches the
drain port register five edges later, 19 edges after the EOF packet was taken. Simulation of the
latency run gives 19 edges on each of its 64 probes.

Buffer and chunks
-----------------

The buffer holds 128 chunks of 512 bytes, each 32 words of 128 bits. Word ``k`` of chunk ``c`` is
in bank ``(k + 4 (c mod 4) + (c div 32)) mod 16``, row ``2c + (k div 16)``. Consecutive chunks of a
map therefore start four banks apart, and every chunk of map ``m`` starts on a bank equal to ``m``
modulo 4, so frames that start together on ports that use their own maps never start on one bank.
Reassembly and the drain engines take the bank from one function of the package. Bank ``b`` is
two ``fakeram_256x64`` on one row address: macro 0 holds ``data[63:0]`` and macro 1
``data[127:64]``. Dword ``i`` of a word is ``data[32*i +: 32]``, in the same order as the packet
and the drain port.

The pool has four free maps of 32 chunks. Map ``m`` holds chunks ``32m`` to ``32m+31`` and serves
port ``m`` first. A port whose map is empty borrows from the others, so one port can use the whole
buffer. Each port can take one chunk a cycle, which covers minimum frames at line rate (at most
0.85 x 4 / 9 = 0.38 new frames a cycle per port with 7-dword frames). A chunk freed by a drain
returns to its own map two cycles later.

Each port holds up to two chunks taken out of the maps ahead of need, so a frame never waits for a
search, and its frames take them in the order they were found. A map searches for a port it serves
in every cycle in which that port holds fewer than two. Chunks held ahead still count as free in
STATUS.

The allocation order is fixed and visible at the drain ports. After a core reset, map ``m`` finds
chunk ``32m + 4m`` first. Each later search starts at the chunk after the one the map found last,
whether for its own port or a borrowing one, and goes up through the map in order, wrapping from
``32m + 31`` to ``32m``, to the first chunk still in the map. Chunks in use or held ahead are not in
the map. A chunk freed after a search has passed it is found only when a search comes round to it
again, even when it is freed before the chunk that search found is taken. For example, map 3 starts
at chunk 108 and reaches chunk 96 after chunk 127.

Once all four maps are empty, the only free chunks are those held ahead, and ports lend them to
each other a cycle before they are needed. Each unpacker tells the pool one cycle ahead whether
the words that it registers at the next edge start a chunk, and whether such a word is the first
of its frame. The reassembly passes this on as a need unless the word's frame is already
truncated, and the pool registers the need, which then says whether the port takes a chunk in the
current cycle. A port that needs a chunk in the next cycle, and holds none after the current
cycle's take, borrows one. It borrows from the ports that hold more than their take in the
current cycle and their need in the next: second chunks first, ports in order, then first chunks.
Borrowers are served in port order, and the lent chunk is the borrower's at the next edge. A
borrower has nothing to lend, so with three borrowers only one port can lend, and at most two
chunks are lent a cycle. A chunk is held back only for a word that may take it, so a word that
starts a chunk is refused only when every other chunk held ahead is taken in that cycle or held
for such a word. The need counts a word that its writer queue or end storage then drops, and a
word whose frame loses a word for that reason in the cycle before, so in that overload a chunk can
stay with its holder for a cycle while another port's word is refused.

Retry tracker
-------------

The tracker keeps, for each stream ``s``, the count ``F[s]`` of frames ended on ``s`` and the count
``R[s]`` of responses to them (ACK or NAK on ``s^1``), both modulo 256. The outstanding frames are
numbers ``R`` to ``F - 1``, and response number ``n`` matches frame number ``n``.

- Window: 8 entries, entry ``n mod 8`` for each outstanding frame that found fewer than 8
  outstanding when it ended. Each entry holds the tag, the low 16 bits of the time base at frame end
  and a stored bit.
- Frame end on ``s`` (EOF, not aborted): if ``credit[s]`` is 0 the frame is marked credit_underflow,
  else the credit drops by one. The frame then takes number ``F[s]``, is stored in the window (or
  marked window_overflow when 8 are outstanding) and ``F[s]`` advances. A frame marked
  window_overflow is not stored, but its response is still counted in order.
- Retransmission: a frame with the retransmit bit set searches the history of ``s`` for its tag,
  newest first. On a hit the record gets retry 1 (NAKed original) or 2 (timed-out original) and the
  original's number, and the history entry is removed. On a miss it gets retry 3 (no original). A
  retransmission also enters the window as a frame of its own.
- ACK on ``s^1``: ``R[s]`` advances, or, with nothing outstanding, the ACK is counted as unexpected
  and ignored.
- NAK on ``s^1``: as ACK. If the matched entry is stored, its tag enters the history of ``s`` marked
  NAKed, with its frame number.
- RRDY on ``s^1``: ``credit[s]`` rises by one, saturating at 255.
- Timeout: in every cycle, a stream whose oldest outstanding frame is stored and has
  ``(timebase[15:0] - stamp) mod 2^16 > TIMEOUT`` retires it (``R`` advances) and puts its tag into
  the history marked timed out. At most one timeout per stream per cycle. A late ACK or NAK for a
  timed-out frame is matched to the next number, as a SAS transmitter retransmits after a timeout
  and expects no response to the original. The stamp is ``timebase`` sampled two edges after the
  EOF packet, and the timeout check that follows a packet's events uses ``timebase`` sampled two
  edges after that packet.
- Connection boundary (OPEN_ACCEPT, CLOSE or BREAK on either stream of a lane): both directions
  lose their credit, every outstanding frame is retired unacknowledged (``R := F``) and the
  window is cleared. The history is kept.
- History: 4 entries per stream, each with tag, kind and frame number. A new entry takes a free
  place, and replaces the oldest only when all four are in use.

Up to four primitives and one frame end of a packet are applied in one update, in dword order.
Aborted and short frames give a status with retry 0, flags 0 and sequence 0, and change no state.
A frame that ended on the link but lost all its words in the writer is tracked normally, because
its response will come, and reassembly drops its status with the frame.

Throughput
----------

No frame dword is lost when all of these hold:

- every ingress port is at most 85% busy, with at most 34 busy cycles in a row;
- frames are 7 to 263 dwords long, on any valid streams;
- ``drain<p>_ready`` is high on at least 95% of cycles, low on random cycles chosen independently
  for each port.

The worst case is a 9-dword frame, which takes 11 dwords on the line with its SOF and EOF and three
drain beats. At 85% that is 0.85 x 4 / 11 x 3 = 0.93 beats a cycle per port, so no ready figure
below 93% can be lossless. It also makes 0.93 writes a cycle per port, so the banks see up to 7.4
accesses a cycle rather than the 6.8 of full packets.

A drain issues at most one read a cycle, and a cycle in which it issues none is lost for good, so
at these loads it must be granted on nearly every cycle that it has work. Two choices keep it
there. The pool hands out the chunks of each map in turn, and consecutive chunks start four banks
apart, so that short frames, which use only the first banks of their chunks, spread over all 16
banks. The record queue keeps two records ready, so that a drain starts three frames of one or two
beats in every seven cycles (0.43 a cycle) although the macro needs two cycles for each record.
Minimum frames at 85% need 0.38 a cycle.

The limit on busy runs comes from the writer. Frames of 4k + 1 dwords packed back to back bring
k + 1 words in every 4k + 3 busy cycles, which is 12 words in 11 cycles for 9 dwords, while the
scheduler grants a writer at most one word a cycle. A run of busy cycles therefore leaves a
backlog, which the idle cycles after it work off. Placing the busy cycles at random in every 20
gives runs of up to 34 cycles.

Where the ports' chunks lie is left free, and the bank mapping keeps the writers apart wherever
they are. Word ``k`` of a chunk of map ``m`` lies on a bank equal to ``k + m`` modulo 4, so four
writers at the same word of their frames never meet, and a writer's next frame starts four banks
on. A mapping in which consecutive chunks are one bank apart lets four aligned writers of packed
short frames write the same three or four banks together, and the scheduler then grants about
three words a cycle against 4.4 arriving (run port_defects). The worst case that we found puts
word 0 of the four ports' next chunks on banks 4, 1, 2 and 15, with the ports' runs one cycle
apart. Over 500 random alignments, lengths of 7 to 24 dwords, ready at 100% and 95% and runs of
34 repeating at 85%, no word was lost and the deepest writer queue held five words.

For release 1.1 we compared three fixes at the queue of four words (run writer_queue_fix):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 14 14 10 10

   * - RTL
     - cells
     - registers
     - placed area (um2)
     - power at placement (mW)
     - placed WNS at SS (ps)
     - aligned runs
   * - queue of four (release 1.0)
     - 116,304
     - 35,106
     - 47,110
     - 326
     - -5.9
     - lose words
   * - writer offering two entries a cycle
     - 119,857
     - 35,106
     - 47,538
     - 323
     - +15.5
     - lose words
   * - queue of eight
     - 121,568
     - 38,538
     - 48,751
     - 318
     - +15.7
     - ``aligned_random`` loses words
   * - queue of sixteen
     - 132,401
     - 45,354
     - 52,031
     - 335
     - -25.4
     - lose nothing

Cells and registers are synthesis's counts, power is the placement report's at the slow corner and
the timer's default activity, and slack is at SS with ideal clocks. The two-entry writer loses the
same word at the same cycle as release 1.0, because its slots fill with words for the contested
banks and the scheduler still grants each writer one word a cycle. The queue of eight carries
``aligned_bursts``, but drops a word in ``aligned_random`` at cycle 786. The queue of sixteen is
the only one that loses nothing, and its deepest queue held eleven words. We chose it, for 10,248
more registers and 4,921 um2 more placed area than release 1.0. Its worst placed paths lie in the
chunk pool and the scheduler, outside the changed logic, and the flow's repair closes them.

tests/throughput.py measures the table below on the RTL as built (CI runs it as the step
``throughput``), at LANES = 4 in runs of about 4,000 cycles, with every frame compared with the model. Runs of
R busy cycles are followed by 0.15 R / 0.85 idle ones, rounded up, so runs of 24 are 82% busy.
Aligned rows put the next chunks of all four ports at the same place in their maps. Repeated runs of 34 have six idle cycles between them, and
each port starts up to three cycles after port 0.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - traffic at 85% busy
     - ready
     - dwords lost
   * - workload, 10 to 263 dwords with responses, random busy cycles in every 20
     - 100%, 95%
     - none of 29,934
   * - packed frames of each length from 7 to 17 dwords, random busy cycles in every 20
     - 100%, 95%
     - none
   * - packed 9-, 13- and 17-dword frames, runs of 17, 24 and 34 busy cycles
     - 100%
     - none
   * - packed 9-, 13- and 17-dword bursts, runs of 17 busy cycles, aligned, 30 draws
     - 100%
     - none of 50,032
   * - packed 9-dword frames, runs of 17 busy cycles, aligned
     - 100%
     - none of 34,412
   * - packed 9-dword frames, random busy cycles in every 20, aligned
     - 100%, 95%
     - none of 34,412
   * - packed 9-dword frames, runs of 34 repeated, aligned, the ports in step, 20,000 cycles
     - 100%
     - none of 222,708
   * - packed 9-, 11-, 13- and 17-dword frames, runs of 34 repeated, aligned as in
       ``aligned_runs``
     - 100%, 95%
     - none
   * - packed 9-, 11-, 13- and 17-dword frames, runs of 34 repeated, the worst alignment found
     - 100%, 95%
     - none

The longest busy run that loses nothing, with the ready at 100%:

.. list-table::
   :header-rows: 1

   * - frames
     - chunks after reset
     - aligned
   * - packed 9 dwords
     - 160 (192 loses 1,260 dwords)
     - 160 (192 loses 1,314)
   * - packed 13 dwords
     - 192 (256 loses 1,248)
     - 192 (256 loses 1,248)
   * - packed 17 dwords
     - 256 and more
     - 256 and more

The rule's 34 busy cycles leave at least 126 cycles of margin in both columns.

In the minimum-frame phase of the workload run each drain is granted a read on 82% of cycles,
which is its whole demand, and the pool keeps at least 14 free chunks over the run. With packed
9-dword frames and 95% ready the grant rate is 92%, again equal to the demand.

These figures hold at LANES = 4, the size that is built. With 16 lanes the minimum-frame phase of
the workload asks nearly one beat a cycle of each drain, which is granted a read on 88% of cycles,
and 4.6% of the workload's dwords were lost. A return buffer of 16 beats with four record slots
brought that to 1.6%.

Errors and special cases
------------------------

The record fields are defined in the interface specification, section Record. A frame ends in one
of the ways below, and each gives exactly one record unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - case
     - effect
     - record flags, counter
   * - CRC error
     - residue mismatch on a frame of 7 dwords or more
     - crc_error
   * - short frame
     - fewer than 7 dwords at the frame end, tracked as aborted
     - short, crc_error
   * - over-length frame
     - dwords beyond 384 dropped, length 384, tracked normally at its EOF
     - truncated, crc_error
   * - truncated by SOF
     - an SOF on a stream inside a frame ends the open frame, tracked as aborted, and starts a new
       one
     - truncated, crc_error
   * - truncated by connection end
     - OPEN_ACCEPT, CLOSE or BREAK ends the open frame of the stream that carries it, tracked as
       aborted (the partner stream's frame ends with its own EOF)
     - truncated, crc_error
   * - writer queue full
     - the refused word and every later word of the frame are not written, length stops at the
       first lost dword, tracked normally
     - truncated, crc_error, WRITER_OVERFLOW per word not written
   * - pool empty
     - no chunk for word 0, 32 or 64, the rest of the frame is not written, tracked normally
     - truncated, crc_error, POOL_EMPTY per word not written
   * - all words lost
     - writer queue full or pool empty from word 0
     - no record, DROPPED_FRAME
   * - zero-dword frame
     - SOF then EOF, or an abort before the first dword, gives no frame end and is not tracked
     - no record, DROPPED_FRAME
   * - second frame end in a packet
     - the later one is dropped and not tracked
     - no record, DROPPED_FRAME
   * - stray frame dwords
     - frame dwords outside a frame are ignored
     - STRAY, one per packet
   * - stray EOF
     - EOF outside a frame is ignored
     - STRAY, one per EOF
   * - unexpected ACK or NAK
     - nothing outstanding, ignored
     - UNEXPECTED_ACK_NAK
   * - window overflow
     - 8 frames outstanding, frame numbered but not stored
     - window_overflow, WINDOW_OVERFLOW
   * - credit underflow
     - frame end with no credit
     - credit_underflow, CREDIT_UNDERFLOW
   * - unknown original
     - retransmission whose tag is not in the history
     - retry 3, UNKNOWN_ORIGINAL
   * - timeout
     - oldest stored frame retired, tag into the history
     - TIMEOUT
   * - invalid stream ID
     - port mismatch, or lane ``>= LANES/4`` below 16 lanes, whole packet dropped
     - INVALID_STREAM
   * - reserved type
     - whole packet dropped
     - INVALID_TYPE

Every record also counts in FRAMES, and in CRC_ERROR and TRUNCATED when those flags are set. A
frame of fewer than 7 dwords that is also aborted carries short, truncated and crc_error. A
frame whose window entry was not stored (window overflow) can never time out, and a NAK for it
leaves nothing in the history, so its retransmission gets retry 3.

The 32-bit time base wraps without effect on the records, whose timestamps simply wrap with it. The
timeout uses the difference of the low 16 bits modulo 2^16, so a wrap there is harmless too.
Two limits follow. ``TIMEOUT = 16'hFFFF`` disables timeouts, because no difference exceeds it. A
stored frame that waits more than 2^16 ticks behind an unstored oldest frame looks young again, and
its timeout is then late by up to 2^16 ticks.

A port disabled in mid-frame leaves its open frames open. They keep their chunks until they end,
and a frame that spans the change ends with a CRC error or is aborted by its next SOF.

``F - R`` counts at most 255 outstanding frames per direction. A 256th outstanding frame makes the
direction look empty, and its responses are then counted as unexpected.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the control domain. Both are asynchronous and
active low, each passes a two-flop synchronizer on ``clk``, and both are applied synchronously,
because no ASAP7 scan flop has an asynchronous reset. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - core reset (``rst_n`` low)
     - control reset (``axi_rst_n`` low)
   * - ingress
     - ignored, nothing counted
     - runs, with the default CONTROL (all ports enabled)
   * - drain
     - ``drain<p>_valid`` low, also in mid-frame
     - runs
   * - buffer, pool, queues, tracker
     - cleared (frames in the buffer are lost, every chunk is free)
     - run
   * - counters, STATUS
     - counters cleared, AXI access to either answered with SLVERR
     - keep counting
   * - CONTROL, TIMEOUT
     - kept, readable and writable
     - defaults (4'hF, 2000), which the datapath uses at once
   * - AXI
     - works for ID, CONTROL and TIMEOUT
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low
   * - ``axi_clk``
     - runs
     - runs

The effect of a falling ``rst_n`` reaches the ports within 3 cycles. The core reset ends at the
second rising edge of ``clk`` after ``rst_n`` rises (with setup met at the first). A packet
sampled at the second edge may be taken or ignored, and one sampled at the third edge is taken. A drain frame cut by the reset ends without ``last``, and the
next frame starts with ``first`` and its record, so the controller can see the cut.

With both resets asserted, each domain is held as in its own column, and the divider that makes
``axi_clk`` is held too, so ``axi_clk`` and ``axi_clk_out`` stop low within 12 cycles. The control
registers take their reset on ``axi_clk`` edges alone, so the divider is held once every register
that the control reset sets holds its reset value. It is also held once both resets have lasted 8
cycles, whatever those registers hold, so that the divider has a known state in a four-state
simulation from unknown registers. It is held only with both resets asserted, so a reset of one
domain alone never stops the other's clock. While the control reset lasts, every AXI output is low
and the core sees the default CONTROL and TIMEOUT and no counter clear, whether or not the control
registers have taken their reset yet. The control reset is stretched in the core domain until it has
lasted four ``axi_clk`` edges with the divider running, and it ends only on a ``clk`` edge that is
also an ``axi_clk`` edge. This resets the control domain whatever the order in which the two resets
are released, including both together. A request made in the first cycle after a control reset is
held by the normal handshake until the ready outputs rise (interface specification, section
AXI4-Lite behaviour).

In test mode both reset pins go straight to the resets, around the synchronizers and the stretch.

Clocks
------

``core_clk`` enters at ``clk`` on the south edge, at the centre. Its tree must reach every flop and
every macro clock pin within an insertion of 380 ps, with 60 ps of skew. The macro clock pins are
the ``clk`` of each ``fakeram_256x64`` and the ``wclk`` and ``rclk`` of each
``fakeregfile_128x64``, 40 in all. Sign-off holds the registers on port paths within 5% of the
period (35 ps) or 30 ps of their mean arrival at every corner, and the plan holds them to 25 ps. The
port registers and the time-base register therefore sit at the same depth of the tree as every
other register.

Tree
~~~~

The tree is built by the flow's own script in the clock-tree stage (``flow/clock_tree.tcl``, run
from ``flow/cts.tcl``), not by the placer's tree builder. It is an H trunk of SLVT cells with the
clock gates at the leaf level, so every sink lies five stages below the pin, gated or not.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - stage
     - cell
     - count
     - place and load
   * - root
     - ``BUFx24``
     - 1
     - middle of the four quadrant buffers, fed from the ``clk`` pin, drives them
   * - quadrant
     - ``BUFx24``
     - 4
     - middle of its taps, drives the taps of its quarter of the core
   * - tap
     - ``BUFx24``
     - 32
     - middle of its local buffers, up to 24 of them, all in one cell of the trunk's grid over the
       core: four even rows, and column edges at the middle of each macro column, with wider
       columns split to at most 60 um
   * - local
     - ``BUFx16f``
     - 461
     - up to 12 leaf drivers within 30 um
   * - leaf driver
     - clock gate copy (``ICGx2`` to ``ICGx8DC``)
     - 932 gates and 2,583 copies
     - up to 28 registers of one gate within 24 um, or a single macro clock pin beside it
   * - leaf driver
     - leaf buffer (``BUFx4`` to ``BUFx16f``)
     - 348
     - up to 28 ungated registers within 24 um

A gate is copied once for each local group of its registers, and each copy shares the gate's
enable and sits at the middle of its group. A group of fewer than four registers joins its
nearest neighbour when the two stay within 28 registers and 48 um, because copies that drive one
or two registers were the earliest sinks and broke the skew. Each macro clock pin gets a copy of
its own, since it loads as much as a few dozen registers. Leaf buffers group the ungated
registers in the same way.

The nets from the ``clk`` pin down to the local buffers (the ``clk`` net and the root, quadrant
and tap nets) are long, so they are routed with a non-default rule of twice the width and
spacing on M4 to M7. Every clock net routes on M4 to M7.

The leaf drivers are then sized on a global route timed with the kit's extraction rules. In each
of five rounds, a driver whose output arrives within 5 ps of the latest goes one size up its
ladder, and one that arrives more than 25 ps before the latest goes one size down. Gate copies
start at ``ICGx4`` and leaf buffers at ``BUFx12``. Release 1.0 used three rounds and 35 ps. The
writer queue of release 1.1 brought 45,284 clock sinks against 35,036. On a first layout of
release 1.1, on a die that had grown with the cells, the old sizing left the port registers 25.1
ps from their mean at SS, over the 25 ps of the plan. On the final layout the old sizing met the
clock report too, but sign-off then read -13.3 ps of setup, against +7.2 ps with the new one (run
closure_1_1).

The divider's own clock gate (``u_clock_reset.u_axi_clock_gate``) hangs on a tap and drives the
``axi_clk`` leaf buffers next to the control registers, tens of microns away. Synthesis chose an
``ICGx2`` in LVT for it, which put ``axi_clk`` at 444 ps of its 450 ps cap on that first layout.
The tree now swaps it for an ``ICGx5`` in SLVT. On the final layout of release 1.1 the core clock
reaches its latest sink at 350.5 ps at SS, 9.1 ps later than in release 1.0, and ``axi_clk`` at
380.8 ps.

Release 1.2 (counts above) gates more registers and lays the block out on a larger die. Taps of
12 local buffers then put up to 18 taps on one quadrant buffer, and an even 6 x 4 grid put a
column edge through the bank channel at the core's middle, whose leaves were the latest sinks.
With taps of 24 and the column edges at the macro columns the routed tree met the clock report
(run outline_clock). Sign-off then found two faults of that layout (run closure_1_2): a quadrant
buffer at the end of a row beside a macro, past the rails' last strap via, dropped the supply by
3.0%, and leaf drivers sized down by arrival alone gave 82 ps of clock-pin slew at TT. The root
and the quadrant buffers now stand at least 8 um from the side of a macro, and the balance also
sizes a driver up when its loads see more than 50 ps of slew at SS, and not down when near that.
The final layout reaches its latest sink at 345.7 ps at SS, with 49.4 ps of skew, and ``axi_clk``
at 373.9 ps.

The placer's tree builder, used up to run routed_sdc, balanced every branch to the gated ones and
reached its latest sink through nine stages at 409.8 ps.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is taken at SS with the 5% late derate, cumulative from the ``clk`` pin, and leaves
30 ps under the cap, because the routed tree can arrive later than the global-route estimate on
which it is sized (22 ps later on one of the trial trees of run clock_trunk). A stage may use what
the stages above it left. The measured values are the project's clock report on the routed layout
of run clock_trunk, on the paths of the latest flop and the latest macro clock pin.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 21 21

   * - stage output
     - budget (ps)
     - cumulative (ps)
     - latest flop (ps)
     - latest macro pin (ps)
   * - ``clk`` pin to root
     - 100
     - 100
     - 95.4
     - 95.4
   * - quadrant
     - 95
     - 195
     - 183.8
     - 192.8
   * - tap
     - 65
     - 260
     - 252.0
     - 250.4
   * - local
     - 45
     - 305
     - 298.0
     - 286.4
   * - gate copy or leaf buffer
     - 40
     - 345
     - 335.5
     - 334.7
   * - wire to the sink
     - 5
     - 350
     - 341.4
     - 337.8

The root stage is the largest, because it carries the wire from the south pin to the middle of
the core.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - clock report, run clock_trunk
     - SS
     - FF
     - limit
   * - ``core_clk`` insertion, macro pins included
     - 341.4 ps
     - 239.1 ps
     - 380 ps
   * - ``core_clk`` skew
     - 51.1 ps
     - 39.6 ps
     - 60 ps
   * - port registers (1,464) from their mean
     - 22.0 ps (mean 292.8 ps)
     - met
     - 25 ps
   * - ``axi_clk`` insertion
     - 388.6 ps
     - met
     - 450 ps
   * - ``axi_clk`` skew
     - 35.9 ps
     - met
     - 60 ps
   * - ``axi_clk_out`` arrival
     - 90.7 ps
     - 46.3 ps
     - 150 ps

The port registers' spread has the least margin of these.

Clock gates
~~~~~~~~~~~

- one per bank, enabled by the bank's access, clocking both macros;
- two per record queue, on the write clock by push and on the read clock by pop;
- per-stream state, retry windows and register banks, by the clock-gate wrapper;
- the rest of the 632 clock gates of the synthesized netlist, which synthesis infers on enables
  of eight bits or more.

Every gate but the divider's gate and the ``axi_clk_out`` gate is copied at the leaf level as
above, so that a bank's gate, for example, becomes two gates, one beside each macro pin.

The drain output registers (``port_data_n``, ``port_record_n`` and ``free_chunk`` of each drain
engine) are excluded from inferred gating and keep their hold multiplexers. Their enable comes from
``drain<p>_ready``, which arrives 390 ps after the mean clock edge. A gate sees its clock before its
registers do, about 40 ps before on the trunk and some 200 ps on the builder's tree, where that
enable missed setup by 60 ps behind a gate.

The kit charges 2.69 pJ to every clocked ``fakeram_256x64`` cycle, which is 3.8 mW at 1.41 GHz and
more than twice the macro power the requirements assume. Gating the macros on access is therefore a
power requirement, not an option (see Power).

AXI clocks
~~~~~~~~~~

``axi_clk`` is made by a clock-gate cell on ``clk`` (``u_clock_reset.u_axi_clock_gate``) that the
divider register enables on every second cycle. Its generated clock is defined on the gate output,
and its insertion cap is 450 ps. The gate is not copied. Its registers are grouped under four leaf
buffers, and the gate itself hangs one level higher than the other leaf drivers, on its tap's net,
because the control registers sit one or two stages below it.

``axi_clk_out`` has a clock gate of its own (``u_clock_reset.u_forward_clock_gate``), with the
divider's enable and ``test_mode``, which drives only the port. The clock-tree stage takes that
gate's clock pin off the clock net while the tree is built and then connects it to the ``clk`` net
ahead of the root, so the port sees the divided clock early. The SDC defines ``axi_clk_out`` as
a generated clock on the port, with source ``clk`` and edges ``{1 2 5}``.

The arrival of ``axi_clk_out`` at the pin, counted from ``clk``, must be at most 150 ps at every
corner. That leaves the AXI master's tree at least 300 ps of the 450 ps cap. The project's clock
report checks it together with insertion, skew and the port-register spread.

Floorplan
---------

Size
~~~~

The requirements estimate the block at about 85,000 cells. Until synthesis this plan used that
figure for the whole block only, with 34,000 of the cells assumed to be flops, and it never gave
an estimate per unit. The specification's locked limit of 170,000 cells is a ceiling, not a
planned size. The planned size is the measured one: synthesis at ``LANES = 4`` gives 132,365
standard cells, 45,354 of them flops, besides the 36 macros. Release 1.0, with a writer queue of
four words, had 116,268 and 35,106. The queue of sixteen words (see Throughput) adds 6,720 flops
in the queues and 3,528 in the larger end and status queues.

The table is the output of ``scripts/unit_counts.py`` on the synthesized netlist of the final layout
(``build/flow/1_synth.v`` of run closure_1_1). Synthesis flattens the block and keeps a
hierarchical name only on flops, clock gates and macros, so the flops are counted exactly by the
instance-name prefix of their unit (``g_port[0].u_unpacker.``, ``u_retry_tracker.`` and so on).
The other 87,011 cells have generated names. The script gives each of them to the unit that most
of its loads belong to, following the logic forward to the registers it feeds, so their split
between units is an attribution rather than a count. Flops are the DFF and SDF cells, and the other
cells include the 776 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - unit
     - count
     - cells
     - flops
     - other cells
   * - unpacker
     - 4
     - 22,734
     - 5,508
     - 17,226
   * - reassembly
     - 4
     - 25,973
     - 16,744
     - 9,229
   * - buffer banks
     - 16
     - 9,533
     - 2,192
     - 7,341
   * - bank scheduler
     - 1
     - 13,421
     - 3,528
     - 9,893
   * - chunk pool
     - 1
     - 8,126
     - 1,385
     - 6,741
   * - return select
     - 1
     - 6,402
     - 2,144
     - 4,258
   * - retry tracker
     - 1
     - 19,409
     - 4,569
     - 14,840
   * - drain engines
     - 4
     - 12,642
     - 6,072
     - 6,570
   * - record queues
     - 4
     - 1,868
     - 612
     - 1,256
   * - control registers
     - 1
     - 12,171
     - 2,558
     - 9,613
   * - clock and reset
     - 1
     - 31
     - 10
     - 21
   * - the rest (time-base register, ``scan_out`` buffers, cells without a load)
     -
     - 55
     - 32
     - 23
   * - total
     -
     - 132,365
     - 45,354
     - 87,011
   * - release 1.0 (queue of four words)
     -
     - 116,268
     - 35,106
     - 81,162
   * - estimate for the whole block
     -
     - 85,000
     - 34,000
     - 51,000
   * - measured over estimate
     -
     - 1.56
     - 1.33
     - 1.71

In release 1.0 the flops came out within 3% of the assumption, and the excess was in the other
cells, which compute the next state of wide registers: the realignment, running CRC and forwarded
state of every stream in the unpackers, the window, history and timeout compares with hazard
forwarding in the tracker, the grant over 8 requesters and 4 candidates with its 4:1 write data
select in the scheduler, the free-map search and link-table reads of the pool, and the 68 counters
with their adders and read select in the control registers. The writer queues now add a third of
the flops again, and the reassembly units hold 20% of the cells.

Outline
~~~~~~~

The outline was set at the first RTL freeze from the 116,268 synthesized cells of release 1.0,
with their scan twins, and the macros at 63% starting utilization and 1.3:1. Release 1.1 kept
that outline with 132,365 cells, which raised the starting utilization to 69.5%. Release 1.2
sizes the die from its cells by the same rule again; the locked goal ``die_area_um2`` is at most
86,900 um2, the outline that the rule gives for release 1.1's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - item
     - count
     - each (um2)
     - total (um2)
   * - standard cells with their scan twins
     - 116,268
     - 0.19
     - 21,969
   * - well taps
     -
     -
     - 334
   * - ``fakeram_256x64`` (16.72 x 42 um)
     - 32
     - 702.2
     - 22,472
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4
     - 280.9
     - 1,124
   * - total
     -
     -
     - 45,899

The core is 310.61 x 233.82 um (72,626 um2), which the floorplan starts at 63.2%, inside a die of
320.98 x 246.78 um (79,210 um2, 1.30:1). Outside the macros the cells and taps fill 45% of the
remaining 49,031 um2.

For release 1.2 the floorplan report of run ``release_1_2_record`` gives the cells with their
scan twins as 26,557.3 um2 (23,249.8 um2 before the floorplan swaps the flops for their scan
twins, which adds 3,307.5 um2), the taps 355.3 um2 and the macros 23,595.3 um2, 50,507.9 um2 in all. The core is
325.73 x 245.43 um (79,943 um2), which the floorplan starts at 63.2%, inside a die of
336.10 x 258.39 um (86,844 um2, 1.30:1). Outside the macros the cells and taps fill 48% of the
remaining 56,348 um2.

The port repairs bring the cells with their scan twins to 26,803.8 um2 (3,309.4 um2 of scan
growth), and the taps to 355.1 um2. The die is still sized from release 1.2's 26,484 um2
(``outline_cell_area`` in flow/settings.tcl), because their own cells would size it at
336.96 x 259.20 um (87,340 um2), past the locked 86,900 um2. The same core then starts at 63.5%,
which the floorplan check holds within its one point of 63%.

Bank field
~~~~~~~~~~

The buffer is a 4 x 4 field of banks in the middle of the core. Bank ``b`` is in column ``b[3:2]``
(0 at the west) and row ``b[1:0]`` (0 at the north). All pins of ``fakeram_256x64`` are on one edge,
on M4. The two macros of a bank face each other across a channel that holds the bank input
register, the write select, the clock gate and the hold buffers. Macro 0 is on the west side,
mirrored (MY) so that its pins face east, and macro 1 on the east side unmirrored.

Rows under 14 um wide beside a macro get no well taps, and every cell must lie within 30 um of one.
The channel is therefore at least 18 um between the facing pin edges, or every channel row gets a
tap by script. Columns and rows of banks abut at their pinless edges, except for one horizontal
channel between rows 1 and 2.

- Column width: 16.72 + 18 + 16.72 = 51.44 um at the least channel. On the macro grid the channel
  is 18.27 um and the field 207.2 um wide. The field and the record-queue column are centred east
  to west, which leaves bands of about 45 um on the west and on the east.
- Field height: 4 x 42 = 168 um of macros. The 65.8 um left in the core go to the middle channel
  (18.5 um), the south band (28.1 um), the north edge (16.9 um) and the gaps of the macro grid.

The middle channel holds the bank scheduler, the chunk pool and each column's return select (the
four readers' column select registers), within one cycle of both bands. Its height was the
tightest figure of the floorplan, and the layout of run routed_sdc routes with it without a router
marker. Signal routes cross the macros on M5 to M7, because the macros block M1 to M4.

The macro inputs need 50 ps of hold against their clock (Liberty, typical view), so the channel
also holds the hold buffers of the bank input register.

Bands and pins
~~~~~~~~~~~~~~

- West band: the four unpackers and reassembly units, port 0 at the north, beside their pins, with
  the writer queues at the west edge of the field.
- East band: the four drain engines, port 0 at the north, beside their pins, and the four record
  queue macros at the field side of the band, mirrored (MY) so that their pins face east towards the
  drain logic. Keeping the macros off the east edge leaves that edge free for pins on M4.
- South band: the clock and reset unit at the centre beside ``clk``, the control registers, the
  time-base register, and the retry tracker at the south-west, between the unpackers and the record
  path.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - edge
     - ports
     - layers
     - pins
   * - west
     - ingress 0 to 3, north to south
     - M4, M6
     - 544, about 0.45 um of edge each
   * - east
     - drain 0 to 3, north to south
     - M4, M6
     - 800, about 0.31 um of edge each
   * - south
     - clock, resets, time base, AXI4-Lite, scan, ``axi_clk_out``
     - M5
     - 176, about 1.8 um of edge each

On the east edge each layer takes one pin per 0.62 um, which is 12 M4 or 9 M6 tracks, so the pin
count fits. Signals may use M1 to M7, and the router takes M2 to M7, which leaves M1 to the cell
pins and rails. M8 and M9 carry the chip grid.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, because the lane receivers
and the trace-memory controller are built to the same insertion cap.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - budget
     - left inside (ps)
   * - ingress pin to first register
     - 709 - 285 - 21
     - 403
   * - drain register to pin, ready pin to register
     - 709 - 390 - 21
     - 298
   * - time base pin to register
     - 709 - 320 - 21
     - 368
   * - AXI4-Lite pin to register and register to pin
     - 1418 - 700 - 21
     - 697

Setup time and the 5% derate come out of each figure.

The read path has one cycle per edge. From 709 ps the budget takes 21 ps of uncertainty, up to 60 ps
of skew and the capture setup (about 20 ps for a flop, 50 ps at a macro input), and divides the rest
by the 5% derate. The macro's own 218 ps clock-to-data, 240 ps with the 10% derate of its
typical-only view, comes out of the edge after capture.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edges
     - work in the cycle
     - logic and wire allowed
   * - 0 to 1
     - up to about 200 um from the east band to the middle channel, slot write
     - 579 ps
   * - 1 to 2
     - grant over 8 requesters and 4 candidates, up to about 140 um to the farthest bank
     - 579 ps
   * - 2 to 3
     - bank input register to the macro pins, inside the channel
     - 550 ps
   * - 3 to 4
     - macro read, 4:1 over the column's banks, up to about 85 um to the middle channel
     - 350 ps after the macro
   * - 4 to 5
     - 4:1 by column, return buffer bypass, up to about 280 um to the east band
     - 579 ps

The grant cycle (1 to 2) and the macro cycle (3 to 4) are the ones to watch.

Test
----

The design has full scan in 16 chains. The RTL ties ``scan_out[15:0]`` low and synthesis leaves
plain flops. The flow swaps every flop for its scan twin after the floorplan and stitches the
chains by placement after the first global placement. ``scan_clk`` is ``clk`` at 10 ns in the
shift mode. ``test_mode`` opens every clock gate and both divider gates, so every flop shifts on
``scan_clk``, and it takes the resets straight from their pins. Each chain holds 2,194 or 2,195
of the 35,106 flops, which is 22 us a load at 100 MHz.

For stitching, the core is cut into 16 vertical strips of equal flop count, one per chain, west to
east. A chain runs north through the west half of its strip and back south through the east
half, so both its ends lie at the south edge, where its scan pins are placed below its end flops.
A synchronizer's two flops stay together, the second after the first, so no chain ends on the
first flop of a synchronizer.

Each flop's QN drives the next flop's SI directly, so a hop needs hold padding at the fast corner
when the capturing flop sees its clock later than the launching one. Chains stitched by placement
ignore the tree, and in run routed_sdc 18,598 of the 23,469 hold buffers sat on scan-in paths.
The clock-tree stage therefore re-orders every chain after the tree is built and balanced, and
before hold repair (``flow/scan_reorder.tcl``):

- a chain keeps its own flops, its end flops beside the scan pins and its synchronizer pairs;
- its other flops are taken one local clock buffer at a time, and below each local buffer one
  leaf at a time from the latest clock arrival to the earliest, nearest flop first, so a hop runs
  to a flop on the same leaf or to one whose clock arrives earlier;
- the next local buffer is the nearest one along the chain's way north and back south whose first
  hop needs no padding, or the nearest one if there is none;
- the skew of a hop is the late clock arrival at the capturing flop less the early arrival at the
  launching one, at the fast corner, each counted from the last clock net that the two share;
- the SI nets are connected again, scan buffers left without a load are removed, and the chains
  file that the shift simulation reads is written again.

Padding is then needed mainly on the hop into the next local buffer. Hold repair uses the kit's
delay cells (``HB1xp67`` to ``HB4xp67``), which every other step is barred from, and pads only the
ends that miss the 10 ps margin.
In run closure 504 of the 4,360 hold buffers sat on scan-in pins, and in run closure_1_1, with
45,354 flops in the chains against 35,106, 790 of the 4,276.

The routed layout is repaired for hold in the shift mode too, after the functional mode. The shift
SDC counts the functional inputs from the mean ``scan_clk`` arrival, and the AXI registers behind
the divider's gate see that clock about 55 ps later, so their inputs need padding that the
functional repair does not give (70 hold buffers in run closure). Sign-off reads the paths into a
macro about 4 ps tighter than the repair does, so the shift-mode repair adds 4 ps of hold
uncertainty at the bank macros' ``clk`` pins. Repairing every shift path to 14 ps instead padded
1,600 more scan hops (run closure_1_1). The record queues' ``wclk`` pins and the functional repair
do not get it yet, and a record queue's write data holds the worst hold at sign-off, +6.95 ps.

Power
-----

The grid is sized from an early estimate, in which each macro is taken at the larger of the
requirements' figure and the Liberty figure at the planned activity. Each bank is accessed on at
most 2 x 4 x 0.93 / 16 = 0.46 of cycles, and each access clocks both of its macros once. Each record
queue is pushed and popped once per frame, at most 0.85 x 4 / 9 = 0.38 frames a cycle with
minimum frames.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - part
     - basis
     - each (mW)
     - total (mW)
   * - 32 ``fakeram_256x64``
     - 2.69 pJ x 0.46 x 1.41 GHz + 0.13 mW leakage, against 1.6 mW
     - 1.89
     - 60.4
   * - 4 ``fakeregfile_128x64``
     - 2 clocks x 2.69 pJ x 0.38 x 1.41 GHz + 0.13 mW, against 1.0 mW
     - 3.0
     - 12.0
   * - flops (assumed 34,000, 40% of the cells)
     - 1.5 fJ a clocked cycle with pin and wire load, half clocked
     -
     - 36
   * - other logic
     - 1.5 fF a net at 10% activity, with internal power
     -
     - 13
   * - leakage of the cells
     - estimate
     -
     - 5
   * - total
     -
     -
     - 126

Without gating the macros would take 156 mW alone. Every figure in the table is an estimate, and
the macro views are typical only. Synthesis gave 35,106 flops, 30% of 116,268 cells rather than
40% of 85,000 (see Floorplan). On the workload at SS sign-off measured 140.5 mW in run closure,
of which 56.7 mW are in the macros (13.5 mW of that added from the requirements' macro figures)
and 24.1 mW in the clock. Release 1.1 measured 146.5 mW in run closure_1_1, of which 57.1 mW are
in the macros and 27.2 mW in the clock, which drives 10,248 more flops. The clock is 8.7 mW over the placer's tree of run routed_sdc, because
the trunk copies the clock gates to the leaves and drives them with SLVT cells.

The table gives that power by unit and class, from sign-off's per-instance power of run
closure_1_1 (the layout of commit eb04b71, sign-off's record run) and the final netlist, with
``make power-breakdown``. Cells that synthesis or the flow left unnamed take the unit of most of
their loads, looking through buffers, as in the unit counts. The clock trunk (root, quadrant, tap
and local buffers) serves every unit and has a row of its own. Columns are dynamic power in mW,
except the cells' leakage, and the macros include sign-off's additions. A flop's internal power
is split by a fit of every flop's internal power to the toggle rates of its CLK, D and QN pins in
sign-off's activity file, which gives 0.512 fJ a clock transition (1.44 uW for a flop clocked
every cycle) with a residual of 0.02 uW. The flop clock column is that term, and the flop data
column holds the rest with the output's switching power.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 7 7 7 7 8 7 8 9

   * - unit
     - clock buffers
     - clock gates
     - flop clock
     - flop data
     - logic
     - repair buffers
     - hold buffers
     - macros
     - cell leakage
     - total
     - cell area (um2)
   * - unpacker
     - 2.29
     - 0.39
     - 6.46
     - 3.98
     - 6.87
     - 1.17
     - 0.20
     - 0.00
     - 0.30
     - 21.68
     - 4,437
   * - reassembly
     - 0.32
     - 1.64
     - 1.56
     - 2.27
     - 1.46
     - 0.88
     - 0.01
     - 0.00
     - 0.93
     - 9.06
     - 7,779
   * - buffer banks
     - 0.00
     - 0.62
     - 0.49
     - 0.73
     - 2.08
     - 6.14
     - 0.27
     - 52.86
     - 0.31
     - 63.50
     - 2,185
   * - bank scheduler
     - 0.29
     - 0.85
     - 1.69
     - 1.31
     - 1.80
     - 0.77
     - 0.00
     - 0.00
     - 0.29
     - 7.00
     - 2,712
   * - chunk pool
     - 0.27
     - 0.13
     - 0.47
     - 0.03
     - 0.12
     - 0.08
     - 0.00
     - 0.00
     - 0.18
     - 1.28
     - 1,342
   * - return select
     - 1.47
     - 0.00
     - 3.09
     - 0.57
     - 0.31
     - 0.30
     - 0.00
     - 0.00
     - 0.10
     - 5.85
     - 1,418
   * - retry tracker
     - 1.00
     - 0.33
     - 2.32
     - 0.43
     - 0.73
     - 0.27
     - 0.00
     - 0.00
     - 0.33
     - 5.41
     - 3,482
   * - drain engines
     - 0.61
     - 0.72
     - 2.02
     - 1.59
     - 1.64
     - 1.69
     - 0.06
     - 0.00
     - 0.37
     - 8.70
     - 3,267
   * - record queues
     - 0.07
     - 0.06
     - 0.18
     - 0.01
     - 0.03
     - 0.02
     - 0.01
     - 4.23
     - 0.03
     - 4.63
     - 400
   * - control registers
     - 1.54
     - 0.00
     - 3.63
     - 0.06
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.23
     - 5.46
     - 1,959
   * - clock and reset
     - 0.00
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.03
     - 6
   * - clock trunk
     - 13.69
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.16
     - 13.86
     - 169
   * - the rest
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.03
     - 0.02
     - 0.00
     - 0.00
     - 0.01
     - 0.05
     - 133
   * - total
     - 21.56
     - 4.75
     - 21.93
     - 10.98
     - 15.09
     - 11.34
     - 0.55
     - 57.09
     - 3.23
     - 146.50
     - 29,289

Against the estimate of 126 mW, the macros came in 15.3 mW lower and the standard cells 35.4 mW
higher, at 89.4 mW against about 54 mW for flops, logic and leakage. The largest causes are:

- the clock network outside the flops, 27.2 mW, for which the estimate had no line: 21.8 mW in
  the buffers named ``clock_*`` (10.9 mW in 445 local buffers, 8.0 mW in 558 leaf buffers and
  2.6 mW in 56 taps) and 5.4 mW in 2,065 clock gates and their 755 copies;
- the repair's buffers, 11.8 mW with leakage, also without a line: 6.0 mW in buffers and 4.3 mW
  in inverter pairs named ``rebuffer*``, and 1.0 mW in slew buffers; 6.1 mW of it is in buffer
  trees that end mostly at the bank macros' inputs;
- the registers that load every cycle. The flops take 34.1 mW, within the 36 mW estimated,
  although there are 45,354 rather than 34,000, because 32,600 of them sit behind a gate and
  take 10.3 mW (0.24 uW each at the median). The 12,754 ungated flops take 23.8 mW, most of
  them 1.45 to 2.16 uW each. The unpacker's flops take 10.6 mW (``s2_dwords`` 1.7, ``s1_dwords_n`` 1.6,
  ``in_dwords`` 1.3 and ``word_first_n`` 1.2 mW, 512 flops each, all loaded every cycle), return
  select's ``column_data`` 3.5 mW (2,048 ungated flops, loaded with zero when not selected), the
  control registers' counters 3.2 mW (2,176 flops), the drain engines' ``port_data_n`` and
  ``port_record_n`` 1.5 mW, the retry tracker's ``step`` 1.1 mW and the scheduler's
  ``wbus_data_n`` 0.8 mW.

Logic came to 15.1 mW against 13 mW, and the cells' leakage to 3.2 mW against 5 mW (1.8 mW in
SLVT cells, 1.3 mW in LVT and 0.1 mW in RVT). The macros' own leakage, 4.6 mW, is in their column.

Release 1.2 takes 136.1 mW on the same workload on the layout of commit 516a94f (``make
power-breakdown`` on ``signoff run --only power`` of that layout), 10.4 mW below release 1.1 and
10.1 mW above the estimate; the final layout, with the fixes of run closure_1_2, takes 136.3 mW
(run release_1_2_record). By class, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - release 1.1
     - release 1.2
     - change
   * - clock buffers (trunk and leaf)
     - 21.56
     - 18.78
     - -2.78
   * - clock gates and their copies
     - 4.75
     - 6.83
     - +2.08
   * - flop clock pins
     - 21.93
     - 14.42
     - -7.51
   * - flop data
     - 10.98
     - 10.47
     - -0.51
   * - logic
     - 15.09
     - 13.04
     - -2.05
   * - repair buffers
     - 11.34
     - 11.81
     - +0.47
   * - hold buffers
     - 0.55
     - 0.63
     - +0.08
   * - macros, with the additions
     - 57.09
     - 56.66
     - -0.43
   * - leakage of the cells
     - 3.23
     - 3.43
     - +0.20
   * - total
     - 146.50
     - 136.07
     - -10.43

The gated flops are 39,872 of 45,370 (32,600 of 45,354 in release 1.1); the 5,498 ungated ones
take 9.7 mW, most of them 1.4 to 2.1 uW each, and the largest group left is the unpackers'
``in_dwords`` (512 flops, 1.3 mW), whose enable failed the clock checks (runs/power_recovery.rst).
What stays above the estimate is the clock network, 26.7 mW with no line in the estimate (12.4 mW
in 461 local buffers, 4.4 mW in 348 leaf buffers, 7.7 mW in the clock gates and their copies,
2.1 mW in the trunk above the local buffers), and the repair's buffers, 11.8 mW, 6.5 mW of them in
the buffer trees into the bank macros' inputs.

The static drop is at most 3% of the supply on each rail, all of it at this level. Sign-off takes
the drop at the SS corner (0.63 V), which allows 18.9 mV and makes the current 126 mW / 0.63 V =
200 mA a rail. The core average is 3.1 uA/um2. Over a macro the density is 1.89 mW / 0.63 V on
702 um2, which is 4.3 uA/um2, so the macro field is checked separately from the average.

The grid has M1 rails, straps on M5 and M6 (which cross the macros and reach their M4 supply
pins) and straps on M7. Sign-off feeds it at the chip's bump positions on a stated pitch, not over
every strap. A strap of width ``w`` at pitch ``s``, fed at both ends ``p`` apart and loaded at
density ``J``, drops ``J s R p^2 / (8 w)`` at its middle, with ``R`` about 0.4 ohm per square on M5
to M7. Keeping that within half the limit (9.45 mV) at the macro density needs a strap density
``w / s`` of at least ``J R p^2 / (8 x 9.45 mV)``. For a feed pitch of 50 um that is 5.6% of
each strap layer, and ungated macros would need 11.7%.

Verification
------------

The self-checking testbench is written from this document and the interface specification. Every
run compares each drained frame and record with the reference model, and the counters at its end.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic and what it checks
   * - workload
     - 85% on every port, mixed lengths with NAKs and retransmissions, then minimum frames answered
       by ACK and RRDY; throughput, losses and activity for power
   * - latency
     - probes on the farthest bank; the read bound and the EOF-to-request count
   * - reset_core
     - core reset in mid-traffic, with drain frames cut
   * - reset_control
     - control reset while long frames drain, timeouts across it, a disabled port enabled again
   * - reset_both
     - both resets in every release order and together, with an AXI access in the first cycle
       after each
   * - overflow
     - a full buffer with the drains stopped, writer queue overflow, recovery at the normal load,
       then two-dword frames in every busy cycle on each port in turn (15 of 24 end entries), then
       random and long low spells of ``drain<p>_ready`` and short frames behind a writer queue that
       fills in a burst
   * - hazards
     - partner-direction events one to three cycles apart, the s, t, s pattern, responses and
       connection ends meeting a timeout
   * - review
     - the failing cases of the design review record
   * - errors
     - every case of the error table, timeouts across the time-base wrap, a disabled port, a counter
       cleared by a register write, credit saturation; then, on both directions of every port,
       three stored frames time out one after another and five are NAKed, every frame is sent
       again in a shuffled order, and frames of zero and one dword start and end inside a packet
   * - conflicts
     - each port sends one frame at a time, so the first chunk of every record is known and checked
       against the allocation order; port ``p`` takes ``32 - 4p`` chunks, which brings every
       port's next chunk to the start of its map, and 16 bursts then start on all four ports
       together; then packed bursts, and the end queue wraps on every port with a record waiting
       at its last entry
   * - aligned_bursts
     - packed 9-, 13- and 17-dword bursts in runs of 17 busy cycles with the next chunks of all
       four ports at the start of their maps (see Throughput), four draws, every record exact
   * - aligned_random
     - the same alignment, then packed 9-dword frames with 17 busy cycles placed at random in every
       20 (runs of up to 34, four of them forced) and ready low on 5% of random cycles, every
       record exact
   * - aligned_runs
     - after 0, 12, 8 and 4 one-chunk frames, packed 11-dword frames on all four ports in runs of
       34 busy cycles with six idle ones between, the ports up to three cycles apart, and ready
       low on 5% of random cycles, every record exact; not a sign-off run
   * - bank_pairs
     - after 0, 14, 9 and 4 one-chunk frames, three bursts of packed 21-dword frames on all four
       ports, on the same random busy cycles with ports 1 to 3 three, nine and four cycles late,
       each from idle writers; writers 2 and 3 lose the first round and pick one bank in the
       second, from their slots 3 and 1, every record exact; not a sign-off run
   * - end_queue_fill
     - on each port in turn, five-dword frames on both streams fill the writer queue and a
       two-dword frame then ends in every cycle, which fills the end queue (see End queue); not a
       sign-off run
   * - end_queue_entries
     - 24 rounds, the first from reset and each later one after a core reset; in round ``r``
       each port in turn stores ``r`` frames and then fills its end queue as end_queue_fill does,
       so that the full queue stands once on each of the 24 entries of every port; two frames
       after each fill must come out; not a sign-off run
   * - one_port_buffer
     - port 0 alone, with its drain stopped, sends 128 one-chunk frames on both streams while the
       other ports stay idle; STATUS must read 0 before the drain starts, and every frame must come
       out; not a sign-off run
   * - one_port_borrowed
     - as one_port_buffer, after ports 1 to 3 have used up their own maps, borrowed from map 0 and
       drained; not a sign-off run
   * - pool_handover_race
     - port 2 uses up every map with its drain stopped and then borrows two of the chunks that
       ports 0, 1 and 3 hold ahead, while port 3 opens a frame of its own from two cycles before to
       one cycle after the first packet of port 2's last frame before it borrows, in four trials;
       every record exact; not a sign-off run
   * - pool_four_ports_fill
     - five trials, each after a core reset, in which every port sends 32 one-chunk frames on one
       stream with its drain stopped, first all together and then with each port in turn two
       cycles behind the others; STATUS must read 0 before the drains start and 128 after them, and
       no frame may be lost; not a sign-off run
   * - pool_one_port_after_fill
     - port 0 stores and drains 40 one-chunk frames, then the four ports fill the buffer as in
       pool_four_ports_fill with port 0 behind, and once all has drained port 0 alone sends 128
       one-chunk frames with its drain stopped; STATUS must read 0 after each fill, and no frame
       may be lost; not a sign-off run
   * - pool_random_fill
     - ten trials, the first from reset and each later one after a core reset, with the drains
       stopped; in each, one to four ports chosen at random send frames of 7 to 263 dwords (many
       of 120 to 140 and 250 to 263) on random streams, from start offsets of 0 to 6 cycles and
       with 0 to 20 idle cycles after each frame, the two streams of a port side by side in about
       half the trials; the frames of a trial need exactly 128 chunks in every second trial and
       120 to 127 in the others, so none may be lost; then 48 trials at the last free chunks, each
       after a core reset, in which a fill of one-chunk frames leaves two to four chunks free and
       frames follow that need exactly those: one port opens frames on its two streams 0 to 3
       cycles apart, or opens one within 4 cycles of its 200-dword frame on the other stream
       crossing its chunk boundary, with frames on up to two other ports; STATUS, FRAMES,
       DROPPED_FRAME and POOL_EMPTY are read before the drains start and STATUS again after them;
       not a sign-off run
   * - pool_random_draws
     - the first ten trials of pool_random_fill drawn from seeds 2 and 6, twenty in all, among
       them the two fills in which an earlier hand-over rule lost a frame; not a sign-off run
   * - pool_two_streams
     - every port stores 31 one-chunk frames in step with its drain stopped, leaving four chunks
       free; then ports 1, 2 and 3 open one-chunk frames on stream 0 at one edge, and port 2 a
       second on stream 1 a cycle later, the two interleaved a packet a cycle; STATUS must read 0
       after the traffic and no frame may be lost; not a sign-off run
   * - invalid_ids
     - reserved-type and IDLE packets with every stream ID, DATA and CONTROL packets with invalid
       ones, also between the packets of open frames; the INVALID_STREAM and INVALID_TYPE counts;
       not a sign-off run
   * - reset_pulse
     - core resets with ``rst_n`` low across a single edge, in random traffic with a frame draining
       on every port, then at each of 48 successive edges of one packet sequence (credit, a
       frame of 80 dwords, answers, NAKs and retransmissions, CLOSE); the records after each
       reset, and the counters and free chunks read between resets; not a sign-off run
   * - timeout_cascade
     - the time base is held, and two steps of 31 ticks at ``TIMEOUT = 30`` expire up to eight
       stored frames of a direction at once, which must time out in consecutive cycles; ACK and
       NAK at several points of the cascade, frame ends during it and in the entries it frees,
       both directions at once, then the frames sent again; the counts are read after each step;
       not a sign-off run

Sign-off takes at most twelve runs, so the former runs backpressure and tracker are the last
phases of overflow and errors, with their own traffic and checks. The runs that are not sign-off
runs run in tests/run_bench.sh, which runs every case folder, and in the CI step ``own_runs``. The
same records and counter increments come out of the moved phases as out of the runs they were.

tests/run_bench.sh builds in a monitor that counts, on every cycle, the slots held by each writer
and reader and the words in each writer queue. In ``aligned_random`` every writer held all four
slots (on 1 to 5 cycles), and in the workload run every reader did (on 8 to 22 cycles).

The layout netlist has checks of its own:

- a scan shift simulation through all 16 chains, which loads and unloads every chain and compares
  every flop with the chain order and its inversion at each stage;
- the same simulation on bad inputs (a wrong chains file, a cut SI and swapped SI nets), which must
  fail exactly the chains that were broken;
- a four-state reset check, in which no control output may be unknown after reset (``scan_out`` is
  left out, because each is the last flop of a chain and has no reset);
- equivalence with the RTL, with ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` removed,
  beside the equivalence of the synthesized netlist;
- the clock report, with insertion, skew, port-register spread and the ``axi_clk_out`` arrival.

Capture mode is not simulated, and the shift simulation runs without delays (no SDF).

``make model`` runs two Murphi models outside CI: one of the retry protocol's messages and one of
the per-lane read and write-back pipeline. What they leave out is stated with them.

Open decisions
--------------

Every rule of this document that the testbench can see is settled, and the runs check them. The
grid is settled too: with bumps on a 40 um pitch and 1.6 um straps on M8 and M9, sign-off reads
1.68% (10.6 mV) at the worst rail on the workload in run closure. The two items that were open
are now in the flow: the clock trunk of R9, which meets the insertion cap (see Clocks), and the
re-ordering of the scan chains after the clock tree (see Test), which took the hold buffers on
scan-in pins from 18,598 to 504 in run closure.

References
----------

- *Engineer's design handbook: advice on integrating hard IP blocks*, section Don'ts, item 1:
  routing and placement limits around a hard block, which the channels and halos above follow.
- *Back-end design of an electronic product panel control chip*, section 2.2 (floorplan): sizing the
  power grid from an early power estimate, before timing closure.
