=====================================
Periconia-SFR interface specification
=====================================

This is what the block shows at its ports and registers, built with ``LANES = 4``. The packet and
frame encodings, the retry rules and the behaviour under each reset are in the *Periconia-SFR
design plan*, sections Packets, Frames, Retry tracker, Errors and special cases, and Resets.
``<p>`` is the port number, 0 to 3. Every port is sampled or driven on rising edges of ``clk``,
except the AXI4-Lite port, which is on ``axi_clk``, the divided clock forwarded as
``axi_clk_out``.

Ports
-----

Ingress
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ingress<p>_valid``
     - in
     - 1
     - ``clk``
     - a packet is present this cycle
   * - ``ingress<p>_type``
     - in
     - 2
     - ``clk``
     - IDLE, DATA, CONTROL or reserved
   * - ``ingress<p>_payload``
     - in
     - 128
     - ``clk``
     - four dwords, dword ``i`` in bits ``[32*i +: 32]``, dword 0 first on the line
   * - ``ingress<p>_stream``
     - in
     - 5
     - ``clk``
     - stream ID: [4:3] port, [2:1] lane, [0] direction

A packet is taken at every rising edge of ``clk`` at which ``ingress<p>_valid`` is high. There is
no ready, and the block never refuses a packet.

Drain
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``drain<p>_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``drain<p>_data``
     - out
     - 128
     - ``clk``
     - frame word, dword ``j`` in bits ``[32*j +: 32]``
   * - ``drain<p>_keep``
     - out
     - 4
     - ``clk``
     - bit ``j`` set when dword ``j`` belongs to the frame
   * - ``drain<p>_first``
     - out
     - 1
     - ``clk``
     - first beat of a frame
   * - ``drain<p>_last``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``drain<p>_record``
     - out
     - 64
     - ``clk``
     - the frame's record on the first beat, 0 on the others
   * - ``drain<p>_ready``
     - in
     - 1
     - ``clk``
     - the controller takes the beat

Time base
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``timebase``
     - in
     - 32
     - ``clk``
     - free-running time base, sampled every cycle, one tick per timeout unit

AXI4-Lite slave
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address, bits [1:0] ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address, bits [1:0] ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (2'b00) or SLVERR (2'b10)

The port has no AWPROT or ARPROT.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk``, 709 ps, and ``scan_clk``, 10 ns, in the shift mode
   * - ``axi_clk_out``
     - out
     - 1
     -
     - ``axi_clk`` forwarded, for the AXI master
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - opens every clock gate, the divider gates included, and takes the resets from the pins
       (0 in use)
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable (0 in use)
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs (low in the RTL, connected by the flow)

Drain port protocol
-------------------

A beat is transferred at a rising edge of ``clk`` at which ``drain<p>_valid`` and
``drain<p>_ready`` are both high. Every output comes straight from a register, and valid never
depends on ready. Once valid is high, valid and every other output keep their values until the
transfer, except that a core reset drops valid at once. While valid is low the other outputs carry
no meaning.

A frame of ``L`` dwords (the record's length field) takes ``ceil(L/4)`` beats. Beat ``i`` carries
frame word ``i``, that is frame dwords ``4i`` to ``4i+3``. ``keep`` is 4'b1111 on every beat but the
last, and on the last beat it marks the remaining dwords from dword 0 up (4'b0001, 4'b0011, 4'b0111
or 4'b1111). Dwords whose keep bit is clear carry no frame data. ``first`` and the record are set on
beat 0 only, and ``last`` on the final beat, so a one-beat frame has both.

Frames of ingress port ``p`` leave on drain port ``p`` in the order their records were pushed. A
frame cut by a core reset ends without ``last``, and the next frame after the reset starts with
``first`` and its record.

Record
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - value
   * - [63:32]
     - timestamp
     - ``timebase`` sampled with the packet that carried the SOF
   * - [31:27]
     - stream
     - global stream ID
   * - [26:20]
     - first chunk
     - chunk that holds frame word 0
   * - [19:11]
     - length
     - dwords stored, 1 to 384
   * - [10]
     - crc_error
     - residue mismatch, short frame or truncated frame
   * - [9]
     - truncated
     - writer queue full, pool empty, over 384 dwords, or aborted by SOF or a connection boundary
   * - [8]
     - short
     - fewer than 7 dwords
   * - [7:6]
     - retry
     - 0 new frame, 1 retransmission of a NAKed original, 2 retransmission of a timed-out original,
       3 retransmission with no original found
   * - [5]
     - window_overflow
     - the frame found 8 frames outstanding and was not stored
   * - [4]
     - credit_underflow
     - the frame ended with no credit
   * - [3:0]
     - sequence
     - low 4 bits of this frame's number on its stream for retry 0 or 3, of the original's number
       for retry 1 or 2, and 0 for aborted or short frames

For a frame truncated by a full writer queue or an empty pool, the length stops at the first dword
that was not stored. For an over-length frame it is 384.

Control registers
-----------------

The registers are 32 bits wide at 12-bit byte addresses. Fields not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 18 42

   * - offset
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5346_5204
     - [31:8] 0x534652, [7:0] ``LANES``, which is 0x04 as built
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_000F
     - [3:0] port enable, one bit per port (a disabled port drops its packets uncounted)
   * - 0x008
     - TIMEOUT
     - RW
     - 0x0000_07D0
     - [15:0] timeout in time-base ticks (2000), where 16'hFFFF disables timeouts
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0080
     - [7:0] free chunks (0 to 128), [8] core in reset
   * - 0x100 + 0x40 p + 4 i
     - counter ``i`` of port ``p``
     - RW, write clears
     - 0
     - [31:0] count, wrapping, for ``i`` from 0 to 15 below
   * - 0x200 + 4 p
     - UNACKED_AT_CLOSE of port ``p``
     - RW, write clears
     - 0
     - [31:0] count, wrapping (counter 16)

All other addresses read 0 with OKAY, and writes to them are ignored with OKAY. The counters
occupy 0x100 to 0x1FF and 0x200 to 0x20F. Counter 16 sits apart, because 17 counters do not fit
a stride of 0x40.

ID, CONTROL and TIMEOUT are in the control domain and are reset by ``axi_rst_n``. STATUS and the
counters are in the core domain and are reset by ``rst_n``.

Counters
~~~~~~~~

A port's counters count events of that port: packets of ingress port ``p``, frames and records
of its streams, and tracker events of its streams. Each counter can rise by more than one in a
cycle, up to the figure in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 24 55 15

   * - i
     - name
     - one count is
     - most a cycle
   * - 0
     - FRAMES
     - a record pushed
     - 1
   * - 1
     - CRC_ERROR
     - a record with crc_error set
     - 1
   * - 2
     - TRUNCATED
     - a record with truncated set
     - 1
   * - 3
     - DROPPED_FRAME
     - a frame end without a record (zero dwords, second frame end in a packet, all words lost)
     - 3
   * - 4
     - INVALID_STREAM
     - a DATA or CONTROL packet with an invalid stream ID
     - 1
   * - 5
     - INVALID_TYPE
     - a reserved-type packet
     - 1
   * - 6
     - STRAY
     - a packet with frame dwords outside a frame, and each EOF outside a frame
     - 4
   * - 7
     - WRITER_OVERFLOW
     - a frame word not written because the writer queue or the end queue was full, and each later
       word of that frame
     - 2
   * - 8
     - POOL_EMPTY
     - a frame word not written because no chunk was free, and each later word of that frame
     - 2
   * - 9
     - UNEXPECTED_ACK_NAK
     - an ACK or NAK with nothing outstanding
     - 4
   * - 10
     - NAK
     - a NAK matched to an outstanding frame
     - 4
   * - 11
     - TIMEOUT
     - a frame retired by timeout
     - ``LANES/2``, which is 2 as built
   * - 12
     - WINDOW_OVERFLOW
     - a frame that found 8 outstanding
     - 1
   * - 13
     - CREDIT_UNDERFLOW
     - a frame end with no credit
     - 1
   * - 14
     - UNKNOWN_ORIGINAL
     - a retransmission with no original in the history
     - 1
   * - 15
     - RETRANSMISSION
     - a retransmission linked to its original (retry 1 or 2)
     - 1
   * - 16
     - UNACKED_AT_CLOSE
     - every frame outstanding (``F - R`` mod 256 per direction) at a connection boundary, paid out
       at up to 15 a cycle, so the count can trail the boundary by up to 34 cycles as built (136
       at 16 lanes)
     - 15

A counter counts when its unit acts on the event, which for FRAMES, CRC_ERROR and TRUNCATED is the
record push. A testbench compares counts after the traffic has drained.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The slave takes AW and W in either order or together, and holds one write and one read at a time.
  ``awready`` and ``wready`` stay low from the accepted write until its response is taken, and
  ``arready`` likewise for a read.
- Responses are OKAY, except that an access to STATUS or to a counter during a core reset gets
  SLVERR. A write then has no effect, and a read returns 0, or 0x0000_0100 for STATUS.
- CONTROL is written by byte 0 and TIMEOUT by bytes 0 and 1, each under its strobe.
- A write to a counter clears it, whatever its data and strobes.
- ``bvalid`` rises at the first ``axi_clk`` edge after the last of the write's address and data
  handshakes, and ``rvalid`` at the first ``axi_clk`` edge after the read address handshake.
- A new CONTROL or TIMEOUT value is in use for packets sampled from the second ``clk`` edge after
  ``bvalid`` rises. Packets sampled from the write's last handshake up to that edge may see either
  value.
- During a control reset ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low,
  from the fifth ``clk`` edge after ``axi_rst_n`` falls. They rise within 8 ``axi_clk`` cycles
  after ``axi_rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two writers on one bank in one cycle
     - One is granted and the other keeps its slot for a later cycle. The order is free and not
       visible at the ports.
   * - a writer and a reader on one bank in one cycle
     - The writer is granted and the reader waits. They never address the same word, because a
       frame is read only after its record is pushed and a chunk is reused only after the grant of
       its last read.
   * - two readers on one bank in one cycle
     - One is granted. The order is free, and each drain port still sends its beats in order.
   * - allocation and free of chunks in one cycle
     - Up to four of each are served, and a chunk freed in a cycle is back in its map two cycles
       later. No chunk goes to two ports, and which borrowing port is served first is free. STATUS
       changes by the frees less the allocations.
   * - an EOF and an ACK for one lane in one packet
     - The frame end changes the direction of the packet's stream and the ACK the other one, so
       the order is free.
   * - an EOF and an RRDY in one packet
     - The RRDY credits the other direction, so the order is free.
   * - a connection boundary and other primitives in one packet
     - They are applied in dword order. A frame ended before the boundary is numbered and then
       retired, and an RRDY after the boundary keeps its credit.
   * - a timeout and an ACK or NAK for one stream in one cycle
     - The packet's primitives are applied first, and the timeout check sees the result.
   * - a NAK and the retransmission of its frame on consecutive cycles
     - Events of one port are applied in packet order, so the retransmission finds the NAKed tag.
   * - AXI write and read of one register in one cycle
     - The read returns the value before the write.
   * - a counter read while it counts
     - The read returns the count at the ``axi_clk`` edge after the read address handshake.
   * - a counter clear and an increment in one cycle
     - The counter takes the increment, so no event is lost.
   * - a counter clear followed by a read
     - A read accepted after the write response returns the cleared count plus later increments.

Timing at the ports
-------------------

Every budget counts from the mean clock arrival at the block's own port registers. Minimum delays
are 0 ps. The setup uncertainty is 21 ps and the hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - ports
     - clock
     - outside delay (ps)
     - inside (ps)
     - edge, layers
   * - ``ingress<p>_*``
     - ``core_clk``
     - input 285
     - 403
     - west, M4 and M6
   * - ``drain<p>_*`` outputs
     - ``core_clk``
     - output 390
     - 298
     - east, M4 and M6
   * - ``drain<p>_ready``
     - ``core_clk``
     - input 390
     - 298
     - east, M4 and M6
   * - ``timebase``
     - ``core_clk``
     - input 320
     - 368
     - south, M5
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 700
     - 697
     - south, M5

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded with 4 fF, which is a
repeater within about 15 um of the pin. ``rst_n`` and ``axi_rst_n`` are asynchronous and reach
their synchronizers within one core cycle. Each reset must stay low across at least one rising
edge of a running ``clk``. A shorter pulse, or one while ``clk`` is stopped, is not seen. The port registers lie within 25 ps of their mean
arrival.

The integrator must:

- clock the lane receivers and the trace-memory controller to the mean arrival of the block's port
  registers, within the 380 ps cap;
- clock the AXI master from ``axi_clk_out``, which has a clock gate of its own with the divider's
  enable and arrives at most 150 ps after ``clk`` at the pin, and give the master's tree the
  remaining insertion, counted from ``clk``, up to the 450 ps cap of the control clock;
- expect ``axi_clk_out`` to stop low while both resets are asserted.
