// Frame word placement into chunks, writer queue and record assembly for one port.
module sfr_reassembly
  import sfr_pkg::*;
#(
  parameter int PORT = 0,
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic [1:0]              word_valid,
  input  logic [2:0]              word_stream,
  input  logic [1:0][127:0]       word_data,
  input  logic [1:0][6:0]         word_index,
  input  logic                    frame_end_valid,
  input  logic [2:0]              frame_end_stream,
  input  logic [8:0]              frame_end_dwords,
  input  logic                    frame_end_crc_ok,
  input  logic                    frame_end_short,
  input  logic                    frame_end_aborted,
  input  logic                    frame_end_overlength,
  input  logic [31:0]             frame_end_timestamp,
  input  logic [2:0]              frame_drops,

  input  logic                    status_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]              status,         // bits 9:8 are padding
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    status_pop,

  input  logic                    chunk_next,        // from the unpacker, a cycle ahead
  input  logic                    chunk_next_start,
  input  logic [2:0]              chunk_next_stream,
  output logic                    chunk_need,        // the next cycle's word may take a chunk

  input  logic                    alloc_valid,
  input  logic [6:0]              alloc_chunk,
  output logic                    alloc_take,
  output logic                    link_write,
  output logic [6:0]              link_from,
  output logic [6:0]              link_to,

  output logic                    wr_valid,
  output logic [3:0]              wr_bank,
  output logic [7:0]              wr_row,
  output logic [127:0]            wr_data,
  output logic [2:0]              wr_stream,
  input  logic                    wr_accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES/2-1:0]      wr_pending,     // only bits 1:0 carry epochs
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                    rec_push,
  output logic [63:0]             rec_data,

  output logic                    count_FRAMES,
  output logic                    count_CRC_ERROR,
  output logic                    count_TRUNCATED,
  output logic [2:0]              count_DROPPED_FRAME,
  output logic [1:0]              count_WRITER_OVERFLOW,
  output logic [1:0]              count_POOL_EMPTY
);

  localparam int STREAMS = LANES / 2;

  // QUEUE SIZES
  // An open frame with a stored word is owed an end entry, and an ended frame waits mainly for its
  // own words, queued here, in a scheduler slot, on the write bus or in the bank input register.
  // The tracker answers every frame end four cycles later, and the order queue allows twice that.
  localparam int WORD_DEPTH = 4 * REQUEST_SLOTS;   // a power of two, for the wrapping pointers
  localparam int WORDS_IN_FLIGHT = WORD_DEPTH + REQUEST_SLOTS + 2;
  localparam int END_DEPTH = STREAMS + WORDS_IN_FLIGHT;
  localparam int STATUS_QUEUE_DEPTH = END_DEPTH + 1;   // one per entry, the head included
  localparam int ORDER_DEPTH = 8;

  localparam int WORD_POINTER_BITS = $clog2(WORD_DEPTH);
  localparam int WORD_COUNT_BITS = $clog2(WORD_DEPTH + 1);   // also sizes the wrapping word counts
  localparam int END_POINTER_BITS = $clog2(END_DEPTH);
  localparam int END_COUNT_BITS = $clog2(END_DEPTH + 1);
  localparam int STATUS_POINTER_BITS = $clog2(STATUS_QUEUE_DEPTH);
  localparam int STATUS_COUNT_BITS = $clog2(STATUS_QUEUE_DEPTH + 1);
  localparam int ORDER_POINTER_BITS = $clog2(ORDER_DEPTH);
  localparam int OPEN_BITS = $clog2(STREAMS + 1);

  // STREAM STATE

  typedef struct packed {
    logic [6:0] words;          // words stored
    logic       truncated;
    logic       pool_cause;     // truncated by an empty pool, not by a full queue
    logic [6:0] first_chunk;
    logic [6:0] chunk;          // chunk of the latest stored word
  } frame_state_t;

  frame_state_t frame [STREAMS];
  frame_state_t current;
  logic [2:0]   stream;

  always_comb begin
    stream = word_valid[0] ? word_stream : frame_end_stream;
    current = '0;
    for (int index = 0; index < STREAMS; index++) begin
      if (stream == 3'(index)) begin
        current = frame[index];
      end
    end
  end

  // WORD PLACEMENT
  // A frame keeps only the words before its first lost word, so its stored words always start at word 0.

  typedef struct packed {
    logic [3:0]   bank;
    logic [7:0]   row;
    logic [127:0] data;
  } word_entry_t;

  logic [WORD_COUNT_BITS-1:0] word_count;   // words in the queue
  logic [WORD_COUNT_BITS-1:0] word_held;    // words left after this cycle's accept
  logic        accepted;
  logic [END_COUNT_BITS-1:0]  end_count;    // entries in end storage
  logic [OPEN_BITS-1:0]       open_frames;  // open frames with a stored word
  logic        end_room;
  logic        start;
  logic [6:0]  base_words;
  logic        base_truncated;
  logic        base_pool_cause;
  logic [1:0]  crossing;
  logic [1:0]  lost;
  logic [1:0]  lost_to_pool;
  logic [1:0]  keep;
  logic [1:0][6:0] chunk;
  word_entry_t [1:0] entry;
  frame_state_t updated;

  always_comb begin
    start = word_valid[0] && word_index[0] == '0;
    base_words = start ? '0 : current.words;
    base_truncated = start ? 1'b0 : current.truncated;
    base_pool_cause = start ? 1'b0 : current.pool_cause;

    for (int slot = 0; slot < 2; slot++) begin
      crossing[slot] = word_index[slot][4:0] == '0;
    end

    // word 0
    lost[0] = word_valid[0]
      && (base_truncated || (crossing[0] && !alloc_valid)
          || word_held == WORD_COUNT_BITS'(WORD_DEPTH) || (start && !end_room));
    lost_to_pool[0] = base_truncated ? base_pool_cause : crossing[0] && !alloc_valid;
    keep[0] = word_valid[0] && !lost[0];
    chunk[0] = crossing[0] ? alloc_chunk : current.chunk;

    // word 1, which follows word 0 of the same frame
    lost[1] = word_valid[1]
      && (base_truncated || lost[0] || (crossing[1] && !alloc_valid)
          || word_held >= WORD_COUNT_BITS'(WORD_DEPTH - 1));
    lost_to_pool[1] = base_truncated ? base_pool_cause
      : lost[0] ? lost_to_pool[0] : crossing[1] && !alloc_valid;
    keep[1] = word_valid[1] && !lost[1];
    chunk[1] = crossing[1] ? alloc_chunk : chunk[0];

    for (int slot = 0; slot < 2; slot++) begin
      entry[slot].bank = word_bank(chunk[slot], word_index[slot]);
      entry[slot].row = {chunk[slot], word_index[slot][4]};
      entry[slot].data = word_data[slot];
    end

    alloc_take = (keep[0] && crossing[0]) || (keep[1] && crossing[1]);
    link_write = (keep[0] && crossing[0] && !start) || (keep[1] && crossing[1]);
    link_from = keep[1] && crossing[1] ? chunk[0] : current.chunk;
    link_to = alloc_chunk;

    updated.words = base_words + 7'(keep[0]) + 7'(keep[1]);
    updated.truncated = base_truncated || lost[0] || lost[1];
    updated.pool_cause = lost[1] ? lost_to_pool[1] : lost[0] ? lost_to_pool[0] : base_pool_cause;
    updated.first_chunk = start && keep[0] ? chunk[0] : current.first_chunk;
    updated.chunk = keep[1] ? chunk[1] : keep[0] ? chunk[0] : current.chunk;
  end

  // CHUNK NEED
  // A forecast word takes a chunk unless its frame is already truncated. A word lost in this cycle
  // still counts, so the need may stand for a word that takes none, but never misses a take.
  logic next_truncated;

  always_comb begin
    next_truncated = 1'b0;
    for (int index = 0; index < STREAMS; index++) begin
      if (chunk_next_stream == 3'(index)) begin
        next_truncated = frame[index].truncated;
      end
    end
    if (word_valid[0] && word_stream == chunk_next_stream) begin
      next_truncated = base_truncated;
    end
    chunk_need = chunk_next && (chunk_next_start || !next_truncated);
  end

  // Every stream takes the same value; its own clock gate decides which one loads it.
  frame_state_t frame_next;

  assign frame_next = rst ? '0 : updated;

  for (genvar index = 0; index < STREAMS; index++) begin : g_frame
    logic gated_clk;

    sfr_clock_gate u_gate (
      .clk(clk),
      .enable(rst || ((word_valid[0] || frame_end_valid) && stream == 3'(index))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    frame_state_t held;

    always_ff @(posedge gated_clk) begin
      held <= frame_next;
    end

    assign frame[index] = held;
  end

  // WRITER QUEUE
  // The two words of a cycle always land in entries of opposite parity, so each half of the storage
  // has a single write source. Words are written whether or not they are kept, so the entry clock
  // enables do not wait for the placement decision. Only the pointer moves by the kept words.

  logic [WORD_POINTER_BITS-1:0] word_write;
  logic [WORD_POINTER_BITS-1:0] word_read;
  logic [WORD_COUNT_BITS-1:0]   queued_words;     // words ever queued, wrapping
  logic [WORD_COUNT_BITS-1:0]   accepted_words;   // words ever accepted, wrapping
  word_entry_t head;
  word_entry_t even_entry;
  word_entry_t odd_entry;
  logic [WORD_DEPTH-1:0] word_enable;
  word_entry_t word_store [WORD_DEPTH];

  always_comb begin
    logic [WORD_POINTER_BITS-1:0] second;
    second = word_write + 1'b1;
    even_entry = word_write[0] ? entry[1] : entry[0];
    odd_entry = word_write[0] ? entry[0] : entry[1];
    for (int index = 0; index < WORD_DEPTH; index++) begin
      word_enable[index] =
        (word_valid[0] && word_held != WORD_COUNT_BITS'(WORD_DEPTH)
         && word_write == WORD_POINTER_BITS'(index))
        || (word_valid[1] && word_held < WORD_COUNT_BITS'(WORD_DEPTH - 1)
            && second == WORD_POINTER_BITS'(index));
    end
  end

  for (genvar index = 0; index < WORD_DEPTH; index++) begin : g_word
    logic gated_clk;

    sfr_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable[index]),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    word_entry_t held;

    always_ff @(posedge gated_clk) begin
      held <= index % 2 == 0 ? even_entry : odd_entry;
    end

    assign word_store[index] = held;
  end

  // The scheduler takes its entry into a slot register, so the queue is read in place.
  assign head = word_store[word_read];
  assign wr_valid = word_count != '0;
  assign accepted = wr_valid && wr_accept;
  assign word_held = word_count - WORD_COUNT_BITS'(accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
      queued_words <= '0;
      accepted_words <= '0;
    end else begin
      word_write <= word_write + WORD_POINTER_BITS'(keep[0]) + WORD_POINTER_BITS'(keep[1]);
      word_read <= word_read + WORD_POINTER_BITS'(accepted);
      word_count <= word_count + WORD_COUNT_BITS'(keep[0]) + WORD_COUNT_BITS'(keep[1])
        - WORD_COUNT_BITS'(accepted);
      queued_words <= queued_words + WORD_COUNT_BITS'(keep[0]) + WORD_COUNT_BITS'(keep[1]);
      accepted_words <= accepted_words + WORD_COUNT_BITS'(accepted);
    end
  end

  assign wr_bank = head.bank;
  assign wr_row = head.row;
  assign wr_data = head.data;

  // WRITE EPOCHS
  // The stream field of a write carries its epoch instead, so the scheduler's pending bits follow
  // the two epochs. Per-stream bits never clear while one stream keeps writing, and the records of
  // that stream then wait until the end queue is full. An epoch closes only once the one before it
  // has been written, so at most two are in flight. The pending copy here covers the accepts up to
  // two cycles back, so a switch waits a cycle after one that accepted a word.
  logic       epoch;
  logic       epoch_settled;
  logic [1:0] pending;        // registered copy of wr_pending, per epoch
  logic       epoch_switch;

  assign wr_stream = 3'(epoch);
  assign epoch_switch = epoch_settled && !pending[!epoch];

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 1'b0;
      epoch_settled <= 1'b0;
      pending <= '0;
    end else begin
      epoch <= epoch ^ epoch_switch;
      epoch_settled <= !(epoch_switch && accepted);
      pending <= wr_pending[1:0];
    end
  end

  // An entry is closed by the first switch after its last word was accepted, since all its words
  // then lie in epochs that are closed. It is written after the next switch, which waits until
  // those epochs have left the scheduler. The accepts are seen from the registered count, a cycle
  // late, to keep the word placement out of these compares.
  typedef struct packed {
    logic done;       // every word queued before the entry was accepted
    logic closed;
    logic written;
  } end_progress_t;

  function automatic end_progress_t progress(input end_progress_t now, input logic reached,
                                             input logic switching);
    end_progress_t next;
    next.done = now.done || reached;
    next.closed = now.closed || (switching && next.done);
    next.written = now.written || (switching && now.closed);
    return next;
  endfunction

  // END QUEUE
  // Only frames with stored words get an entry. A frame end without one still has a tracker status,
  // which is dropped when it arrives.

  typedef struct packed {
    logic [2:0]  stream;
    logic [6:0]  first_chunk;
    logic [8:0]  length;
    logic        crc_error;
    logic        truncated;
    logic        short_frame;
    logic [31:0] timestamp;
  } end_entry_t;

  end_entry_t end_new;
  logic       end_record;        // the ending frame has a stored word
  logic [WORD_COUNT_BITS-1:0] end_tail;   // queued word count after the frame's last word
  logic       end_write_valid;

  always_comb begin
    logic truncated;
    truncated = frame_end_aborted || frame_end_overlength || updated.truncated;
    end_record = keep[0] || base_words != '0;
    end_new.stream = frame_end_stream;
    end_new.first_chunk = updated.first_chunk;
    end_new.length = updated.truncated ? {updated.words, 2'b00} : frame_end_dwords;
    end_new.crc_error = !frame_end_crc_ok || frame_end_short || truncated;
    end_new.truncated = truncated;
    end_new.short_frame = frame_end_short;
    end_new.timestamp = frame_end_timestamp;
    end_tail = queued_words + WORD_COUNT_BITS'(keep[0]) + WORD_COUNT_BITS'(keep[1]);
    end_write_valid = frame_end_valid && end_record;
  end

  logic [END_POINTER_BITS-1:0] end_write;
  logic [END_POINTER_BITS-1:0] end_read;
  logic             end_head_valid;
  end_entry_t       end_head;
  logic [WORD_COUNT_BITS-1:0] end_head_tail;
  end_progress_t    end_head_progress;
  end_progress_t    end_head_now;
  logic             end_retire;
  logic             end_load;
  end_entry_t       end_store [END_DEPTH];
  logic [WORD_COUNT_BITS-1:0] tail_store [END_DEPTH];
  end_progress_t    progress_store [END_DEPTH];

  assign end_load = (!end_head_valid || end_retire) && end_count != '0;

  for (genvar index = 0; index < END_DEPTH; index++) begin : g_end
    logic gated_clk;

    sfr_clock_gate u_gate (
      .clk(clk),
      .enable(end_write_valid && end_write == END_POINTER_BITS'(index)
              && end_count != END_COUNT_BITS'(END_DEPTH)),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    end_entry_t held;
    logic [WORD_COUNT_BITS-1:0] tail;

    always_ff @(posedge gated_clk) begin
      held <= end_new;
      tail <= end_tail;
    end

    assign end_store[index] = held;
    assign tail_store[index] = tail;

    always_ff @(posedge clk) begin
      if (end_write_valid && end_write == END_POINTER_BITS'(index)) begin
        progress_store[index] <= '0;
      end else begin
        progress_store[index] <= progress(progress_store[index], accepted_words == tail,
                                          epoch_switch);
      end
    end
  end

  // The read pointer never passes the last entry, so the select covers only real entries.
  end_entry_t                 end_next;
  logic [WORD_COUNT_BITS-1:0] end_next_tail;
  end_progress_t              end_next_progress;

  always_comb begin
    end_next = '0;
    end_next_tail = '0;
    end_next_progress = '0;
    for (int index = 0; index < END_DEPTH; index++) begin
      if (end_read == END_POINTER_BITS'(index)) begin
        end_next = end_store[index];
        end_next_tail = tail_store[index];
        end_next_progress = progress_store[index];
      end
    end
  end

  assign end_head_now = progress(end_head_progress, accepted_words == end_head_tail, epoch_switch);

  always_ff @(posedge clk) begin
    if (end_load) begin
      end_head <= end_next;
      end_head_tail <= end_next_tail;
      end_head_progress <= progress(end_next_progress, accepted_words == end_next_tail,
                                    epoch_switch);
    end else begin
      end_head_progress <= end_head_now;
    end
  end

  // The room flag is registered from the next counts to keep the adder off the word placement path.
  logic                      opened;
  logic                      closed;
  logic [OPEN_BITS-1:0]      open_next;
  logic [END_COUNT_BITS-1:0] end_count_next;

  always_comb begin
    opened = start && keep[0];
    closed = end_write_valid;
    open_next = open_frames + OPEN_BITS'(opened) - OPEN_BITS'(closed);
    end_count_next = end_count + END_COUNT_BITS'(end_write_valid) - END_COUNT_BITS'(end_load);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_write <= '0;
      end_read <= '0;
      end_count <= '0;
      end_head_valid <= 1'b0;
      open_frames <= '0;
      end_room <= 1'b1;
    end else begin
      if (end_write_valid) begin
        end_write <= end_write == END_POINTER_BITS'(END_DEPTH - 1) ? '0 : end_write + 1'b1;
      end
      if (end_load) begin
        end_read <= end_read == END_POINTER_BITS'(END_DEPTH - 1) ? '0 : end_read + 1'b1;
      end
      end_count <= end_count_next;
      end_head_valid <= end_load || (end_head_valid && !end_retire);
      open_frames <= open_next;
      end_room <= (END_COUNT_BITS + 1)'(open_next) + (END_COUNT_BITS + 1)'(end_count_next)
        < (END_COUNT_BITS + 1)'(END_DEPTH);
    end
  end

  // TRACKER STATUS
  // Every status is taken as it arrives, so the tracker never holds more than one. The order queue
  // tells for each frame end whether it has an entry, and the statuses of entries wait in order.
  logic [ORDER_DEPTH-1:0]         order_record;
  logic [ORDER_POINTER_BITS-1:0]  order_write;
  logic [ORDER_POINTER_BITS-1:0]  order_read;
  logic [ORDER_POINTER_BITS:0]    order_count;
  logic                           status_keep;

  assign status_pop = status_valid;
  assign status_keep = status_valid && order_record[order_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + ORDER_POINTER_BITS'(frame_end_valid);
      order_read <= order_read + ORDER_POINTER_BITS'(status_valid);
      order_count <= order_count + (ORDER_POINTER_BITS + 1)'(frame_end_valid)
        - (ORDER_POINTER_BITS + 1)'(status_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end_valid) begin
      order_record[order_write] <= end_record;
    end
  end

  logic [STATUS_QUEUE_DEPTH-1:0][7:0]  status_store;
  logic [STATUS_POINTER_BITS-1:0] status_write;
  logic [STATUS_POINTER_BITS-1:0] status_read;
  logic [STATUS_COUNT_BITS-1:0]   status_count;
  logic [7:0]                     head_status;

  assign head_status = status_store[status_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      status_write <= '0;
      status_read <= '0;
      status_count <= '0;
    end else begin
      if (status_keep) begin
        status_write <= status_write == STATUS_POINTER_BITS'(STATUS_QUEUE_DEPTH - 1)
          ? '0 : status_write + 1'b1;
      end
      if (end_retire) begin
        status_read <= status_read == STATUS_POINTER_BITS'(STATUS_QUEUE_DEPTH - 1)
          ? '0 : status_read + 1'b1;
      end
      status_count <= status_count + STATUS_COUNT_BITS'(status_keep)
        - STATUS_COUNT_BITS'(end_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (status_keep) begin
      status_store[status_write] <= status[7:0];
    end
  end

  // RECORD PUSH
  assign end_retire = end_head_valid && status_count != '0 && end_head_now.written;

  // The kit's flops have only an inverted output and synthesis keeps the polarity of every register,
  // so the record register holds the complement, which saves an inverter a bit.
  logic [63:0] rec_data_n;

  always_ff @(posedge clk) begin
    if (end_retire) begin
      rec_data_n <= ~{end_head.timestamp, 2'(PORT), end_head.stream, end_head.first_chunk,
                      end_head.length, end_head.crc_error, end_head.truncated, end_head.short_frame,
                      head_status};
    end
  end

  assign rec_data = ~rec_data_n;

  // COUNTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_push <= 1'b0;
      count_FRAMES <= 1'b0;
      count_CRC_ERROR <= 1'b0;
      count_TRUNCATED <= 1'b0;
      count_DROPPED_FRAME <= '0;
      count_WRITER_OVERFLOW <= '0;
      count_POOL_EMPTY <= '0;
    end else begin
      rec_push <= end_retire;
      count_FRAMES <= end_retire;
      count_CRC_ERROR <= end_retire && end_head.crc_error;
      count_TRUNCATED <= end_retire && end_head.truncated;
      count_DROPPED_FRAME <= frame_drops + 3'(frame_end_valid && !end_record);
      count_WRITER_OVERFLOW <= 2'(lost[0] && !lost_to_pool[0]) + 2'(lost[1] && !lost_to_pool[1]);
      count_POOL_EMPTY <= 2'(lost[0] && lost_to_pool[0]) + 2'(lost[1] && lost_to_pool[1]);
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(end_write_valid && end_count == END_COUNT_BITS'(END_DEPTH)))
        else $error("end queue overflow on port %0d", PORT);
      assert (!(frame_end_valid && !status_valid
                && order_count == (ORDER_POINTER_BITS + 1)'(ORDER_DEPTH)))
        else $error("order queue overflow on port %0d", PORT);
      assert (!(status_valid && order_count == '0))
        else $error("tracker status without a frame end on port %0d", PORT);
      assert (!(status_keep && !end_retire
                && status_count == STATUS_COUNT_BITS'(STATUS_QUEUE_DEPTH)))
        else $error("status queue overflow on port %0d", PORT);
      assert (!word_valid[1] || word_valid[0])
        else $error("second word without a first on port %0d", PORT);
    end
  end

endmodule
