// Drain engine of one port: reads each recorded frame from the buffer and sends it in order.
module sfr_drain_engine
  import sfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // RECORD QUEUE
  input  logic                        rec_valid,
  input  logic [RECORD_BITS-1:0]      rec_data,
  output logic                        rec_pop,

  // CHUNK POOL
  output logic                        free_valid,
  output logic [CHUNK_BITS-1:0]       free_chunk,
  output logic                        link_read_valid,
  output logic [CHUNK_BITS-1:0]       link_read_chunk,
  input  logic                        link_read_done,
  input  logic [CHUNK_BITS-1:0]       link_read_next,

  // SCHEDULER
  output logic                        rd_valid,
  output logic [BANK_BITS-1:0]        rd_bank,
  output logic [ROW_BITS-1:0]         rd_row,
  output logic [TAG_BITS-1:0]         rd_tag,
  input  logic                        rd_accept,

  // RETURN SELECT
  input  logic                        ret_valid,
  input  logic [TAG_BITS-1:0]         ret_tag,
  input  logic [WORD_BITS-1:0]        ret_data,

  // DRAIN PORT
  output logic                        drain_valid,
  output logic [WORD_BITS-1:0]        drain_data,
  output logic [3:0]                  drain_keep,
  output logic                        drain_first,
  output logic                        drain_last,
  output logic [RECORD_BITS-1:0]      drain_record,
  input  logic                        drain_ready
);

  localparam int ENTRY_BITS = $clog2(RETURN_ENTRIES);
  localparam int SLOT_BITS = $clog2(RECORD_SLOTS);

  // ISSUE STATE
  // A frame starts once the previous one is fully issued, and its word 0 goes out in the same
  // cycle straight from the record queue head, unless the request register is held. The record
  // moves to a record slot then, or as soon as one frees, so the queue head acts as a third slot
  // when reads return late.
  logic                       issue_busy;       // words of the frame still to issue
  logic [FRAME_WORD_BITS-1:0] issue_word;
  logic [CHUNK_BITS-1:0]      issue_chunk;
  logic [FRAME_WORD_BITS-1:0] issue_last_word;
  logic [1:0]                 issue_tail;       // dwords in the last word, 0 for four
  logic [CHUNK_BITS-1:0]      next_chunk;       // link of issue_chunk, once next_valid
  logic                       next_valid;

  logic [ENTRY_BITS:0]        allocate_pointer;
  logic [ENTRY_BITS:0]        output_pointer;
  logic [SLOT_BITS:0]         record_write_pointer;
  logic [SLOT_BITS:0]         record_output_pointer;

  logic                       can_issue;
  logic                       record_room;
  logic                       head_started;     // queue head is issuing, not yet popped
  logic                       start_frame;
  logic                       start_issue;
  logic                       continue_frame;
  logic                       issue;
  logic                       issue_frame_end;
  logic                       issue_chunk_end;

  logic [LENGTH_BITS-1:0]     start_length;
  logic [CHUNK_BITS-1:0]      start_chunk;
  logic [FRAME_WORD_BITS-1:0] start_last_word;

  assign start_length = rec_data[REC_LENGTH_LSB +: LENGTH_BITS];
  assign start_chunk = rec_data[REC_CHUNK_LSB +: CHUNK_BITS];
  assign start_last_word = FRAME_WORD_BITS'((start_length - 1'b1) >> 2);

  // Both buffers are full when the pointers differ in their wrap bit only.
  assign can_issue = allocate_pointer != {!output_pointer[ENTRY_BITS], output_pointer[ENTRY_BITS-1:0]}
                     && (!rd_valid || rd_accept);
  assign record_room = record_write_pointer
                       != {!record_output_pointer[SLOT_BITS], record_output_pointer[SLOT_BITS-1:0]};

  // The last word of a chunk waits for the link of the chunk after it.
  assign issue_frame_end = issue_word == issue_last_word;
  assign issue_chunk_end = &issue_word[4:0];
  assign continue_frame = issue_busy && can_issue && (issue_frame_end || !issue_chunk_end || next_valid);
  assign start_frame = !issue_busy && rec_valid && !head_started;
  assign start_issue = start_frame && can_issue;
  assign issue = continue_frame || start_issue;
  assign rec_pop = (start_frame || head_started) && record_room;

  always_ff @(posedge clk) begin
    if (rst)
      head_started <= 1'b0;
    else
      head_started <= (start_frame || head_started) && !record_room;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
    end else if (start_frame) begin
      issue_busy <= !can_issue || start_last_word != '0;
    end else if (continue_frame && issue_frame_end) begin
      issue_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      issue_word <= FRAME_WORD_BITS'(can_issue);
      issue_chunk <= start_chunk;
      issue_last_word <= start_last_word;
      issue_tail <= start_length[1:0];
    end else if (continue_frame) begin
      issue_word <= issue_word + 1'b1;
      if (issue_chunk_end)
        issue_chunk <= next_chunk;
    end
  end

  // LINK PREFETCH
  // The link of a chunk is asked for as soon as the chunk starts, if the frame goes beyond it, so
  // it arrives long before the chunk's last word.
  logic start_needs_link;
  logic cross_needs_link;

  assign start_needs_link = start_frame && start_last_word[6:5] != '0;
  assign cross_needs_link = continue_frame && issue_chunk_end && !issue_frame_end
                            && issue_last_word[6:5] != issue_word[6:5] + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_read_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (start_needs_link || cross_needs_link)
        link_read_valid <= 1'b1;
      else if (link_read_done)
        link_read_valid <= 1'b0;
      if (link_read_done)
        next_valid <= 1'b1;
      else if (continue_frame && issue_chunk_end)
        next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_read_done)
      next_chunk <= link_read_next;
  end

  assign link_read_chunk = issue_chunk;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else if (issue)
      rd_valid <= 1'b1;
    else if (rd_accept)
      rd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_issue) begin
      rd_bank <= word_bank(start_chunk, '0);
      rd_row <= {start_chunk, 1'b0};
    end else if (continue_frame) begin
      rd_bank <= word_bank(issue_chunk, issue_word);
      rd_row <= {issue_chunk, issue_word[4]};
    end
    if (issue)
      rd_tag <= TAG_BITS'(allocate_pointer[ENTRY_BITS-1:0]);
  end

  // RETURN BUFFER
  // Entries are taken in issue order, so the output pointer gives the frame order back.
  logic [RETURN_ENTRIES-1:0][WORD_BITS-1:0]  entry_data;
  logic [RETURN_ENTRIES-1:0]                 entry_filled;
  logic [RETURN_ENTRIES-1:0]                 entry_last;
  logic [RETURN_ENTRIES-1:0][1:0]            entry_tail;
  logic [RETURN_ENTRIES-1:0]                 entry_frees_chunk;
  logic [RETURN_ENTRIES-1:0][CHUNK_BITS-1:0] entry_chunk;

  logic [ENTRY_BITS-1:0] allocate_index;
  logic [ENTRY_BITS-1:0] output_index;
  logic [ENTRY_BITS-1:0] return_index;
  logic                  issue_last;

  assign allocate_index = allocate_pointer[ENTRY_BITS-1:0];
  assign output_index = output_pointer[ENTRY_BITS-1:0];
  assign return_index = ret_tag[ENTRY_BITS-1:0];
  assign issue_last = start_issue ? start_last_word == '0 : issue_frame_end;

  always_ff @(posedge clk) begin
    if (rst)
      allocate_pointer <= '0;
    else if (issue)
      allocate_pointer <= allocate_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      entry_last[allocate_index] <= issue_last;
      entry_tail[allocate_index] <= start_issue ? start_length[1:0] : issue_tail;
      entry_frees_chunk[allocate_index] <= issue_last || (continue_frame && issue_chunk_end);
      entry_chunk[allocate_index] <= start_issue ? start_chunk : issue_chunk;
    end
  end

  // Every returning beat is written, bypassed or not, to keep the late ready off the write enables.
  always_ff @(posedge clk) begin
    if (ret_valid)
      entry_data[return_index] <= ret_data;
  end

  // RECORD SLOTS
  // A record waits here from its pop until its frame's first beat. Two slots carry minimum frames
  // back to back: the pop comes six edges before the first beat reaches the port register, and
  // frames of three beats start every third cycle.
  logic [RECORD_SLOTS-1:0][RECORD_BITS-1:0] record_slot;

  always_ff @(posedge clk) begin
    if (rec_pop)
      record_slot[record_write_pointer[SLOT_BITS-1:0]] <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      record_write_pointer <= '0;
    else if (rec_pop)
      record_write_pointer <= record_write_pointer + 1'b1;
  end

  // PORT REGISTER
  // The port registers are held inverted. The kit's flop has only a QN output, so the pins then
  // take it directly, and the select in front of the registers absorbs the inversion.
  logic                   port_empty;
  logic [WORD_BITS-1:0]   port_data_n;
  logic [3:0]             port_keep_n;
  logic                   port_first_n;
  logic                   port_last_n;
  logic [RECORD_BITS-1:0] port_record_n;

  assign drain_valid = !port_empty;
  assign drain_data = ~port_data_n;
  assign drain_keep = ~port_keep_n;
  assign drain_first = !port_first_n;
  assign drain_last = !port_last_n;
  assign drain_record = ~port_record_n;

  logic                  port_free;
  logic                  take_return;
  logic                  source_valid;
  logic                  port_load;
  logic                  next_first;     // the next beat starts a frame
  logic                  source_last;
  logic [WORD_BITS-1:0]  source_data;
  logic [3:0]            source_keep;

  assign port_free = port_empty || drain_ready;
  assign take_return = ret_valid && return_index == output_index;
  assign source_valid = entry_filled[output_index] || take_return;
  assign port_load = source_valid && port_free;
  assign source_data = take_return ? ret_data : entry_data[output_index];
  assign source_last = entry_last[output_index];
  assign source_keep = source_last && entry_tail[output_index] != 2'd0
                       ? 4'((1 << entry_tail[output_index]) - 1) : 4'b1111;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_filled <= '0;
    end else begin
      for (int e = 0; e < RETURN_ENTRIES; e++) begin
        if (ret_valid && return_index == ENTRY_BITS'(e) && !(take_return && port_free))
          entry_filled[e] <= 1'b1;
        else if (port_load && output_index == ENTRY_BITS'(e))
          entry_filled[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_pointer <= '0;
      record_output_pointer <= '0;
      next_first <= 1'b1;
      port_empty <= 1'b1;
      port_keep_n <= '1;
      port_first_n <= 1'b1;
      port_last_n <= 1'b1;
      free_valid <= 1'b0;
    end else begin
      free_valid <= port_load && entry_frees_chunk[output_index];
      if (port_load) begin
        output_pointer <= output_pointer + 1'b1;
        next_first <= source_last;
        port_empty <= 1'b0;
        port_keep_n <= ~source_keep;
        port_first_n <= !next_first;
        port_last_n <= !source_last;
        if (next_first)
          record_output_pointer <= record_output_pointer + 1'b1;
      end else if (drain_ready) begin
        port_empty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_n <= ~source_data;
      port_record_n <= next_first ? ~record_slot[record_output_pointer[SLOT_BITS-1:0]] : '1;
      free_chunk <= entry_chunk[output_index];
    end
  end

  // CHECKS
  // A beat that comes back four edges after its request register was loaded met no contention.
  // When nothing is ahead of it and the port register is free it must be in the port register at
  // the next edge, the fifth after the request register.
  logic [TAG_BITS-1:0] issue_tag;

  assign issue_tag = TAG_BITS'(allocate_index);

  // The history is read only where no reset lies inside it, since issue is unknown before reset.
  function automatic logic issued_before(input logic was_reset, input logic was_issue,
                                         input logic [TAG_BITS-1:0] was_tag, input logic [TAG_BITS-1:0] tag);
    return !was_reset && was_issue && was_tag == tag;
  endfunction

  a_read_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ret_valid && issued_before($past(rst, 5), $past(issue, 5), $past(issue_tag, 5), ret_tag)
    && return_index == output_index && port_free |-> port_load && take_return)
    else $error("uncontended read missed the five-edge bound");

  a_return_not_early: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ret_valid |-> !issued_before($past(rst, 1), $past(issue, 1), $past(issue_tag, 1), ret_tag)
               && !issued_before($past(rst, 2), $past(issue, 2), $past(issue_tag, 2), ret_tag)
               && !issued_before($past(rst, 3), $past(issue, 3), $past(issue_tag, 3), ret_tag)
               && !issued_before($past(rst, 4), $past(issue, 4), $past(issue_tag, 4), ret_tag))
    else $error("read data returned before its pipeline allows");

  logic [ENTRY_BITS-1:0] return_distance;

  assign return_distance = return_index - output_index;

  a_return_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ret_valid |-> !entry_filled[return_index] && {1'b0, return_distance} < allocate_pointer - output_pointer)
    else $error("read data returned to an entry that waits for none");

  a_record_length: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start_frame |-> start_length != '0 && start_length <= LENGTH_BITS'(MAX_FRAME_DWORDS))
    else $error("record length out of range");

  a_record_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    port_load && next_first |-> record_write_pointer != record_output_pointer)
    else $error("first beat with no record popped");

  a_link_answer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    link_read_done |-> link_read_valid && !next_valid)
    else $error("link answer without a request");

  // The pool answers within a few cycles, so the last word of a chunk never waits for its link.
  a_link_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue_busy && can_issue && issue_chunk_end && !issue_frame_end |-> next_valid)
    else $error("chunk end reached before the link of the chunk arrived");

endmodule
