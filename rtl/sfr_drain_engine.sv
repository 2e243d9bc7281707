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
  output logic [CHUNK_BITS-1:0]       link_read_chunk,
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
  localparam int RECORD_SLOT_BITS = $clog2(RECORD_SLOTS);

  // RECORD SLOTS
  // A record is held from its pop until its frame's first beat is sent. The issue side copies
  // what it needs when it starts the frame, so the slot is free once the first beat is out.
  logic [RECORD_SLOTS-1:0][RECORD_BITS-1:0] record_slot;
  logic [RECORD_SLOT_BITS:0]                record_write_pointer;
  logic [RECORD_SLOT_BITS:0]                record_issue_pointer;
  logic [RECORD_SLOT_BITS:0]                record_output_pointer;
  logic                                     record_full;
  logic                                     record_waiting;   // popped but not started

  assign record_full = (record_write_pointer - record_output_pointer) == (RECORD_SLOT_BITS + 1)'(RECORD_SLOTS);
  assign record_waiting = record_issue_pointer != record_write_pointer;
  assign rec_pop = rec_valid && !record_full;

  always_ff @(posedge clk) begin
    if (rec_pop)
      record_slot[record_write_pointer[RECORD_SLOT_BITS-1:0]] <= rec_data;
  end

  // NEXT FRAME
  // A record popped this cycle can start its frame at once when no other record is waiting.
  logic [RECORD_SLOT_BITS-1:0] waiting_slot;
  logic                       next_available;
  logic [LENGTH_BITS-1:0]     next_length;
  logic [CHUNK_BITS-1:0]      next_chunk;
  logic [FRAME_WORD_BITS-1:0] next_last_word;
  logic [3:0]                 next_last_keep;

  assign waiting_slot = record_issue_pointer[RECORD_SLOT_BITS-1:0];
  assign next_available = record_waiting || rec_pop;
  assign next_length = record_waiting ? record_slot[waiting_slot][REC_LENGTH_LSB +: LENGTH_BITS]
                                      : rec_data[REC_LENGTH_LSB +: LENGTH_BITS];
  assign next_chunk = record_waiting ? record_slot[waiting_slot][REC_CHUNK_LSB +: CHUNK_BITS]
                                     : rec_data[REC_CHUNK_LSB +: CHUNK_BITS];
  assign next_last_word = FRAME_WORD_BITS'((next_length - 1'b1) >> 2);

  always_comb begin
    case (next_length[1:0])
      2'd1:    next_last_keep = 4'b0001;
      2'd2:    next_last_keep = 4'b0011;
      2'd3:    next_last_keep = 4'b0111;
      default: next_last_keep = 4'b1111;
    endcase
  end

  // ISSUE STATE
  logic                       issue_busy;
  logic [FRAME_WORD_BITS-1:0] issue_word;
  logic [CHUNK_BITS-1:0]      issue_chunk;
  logic [FRAME_WORD_BITS-1:0] issue_last_word;
  logic [3:0]                 issue_last_keep;

  logic [ENTRY_BITS:0]        allocate_pointer;
  logic [ENTRY_BITS:0]        output_pointer;
  logic                       entry_free;
  logic                       issue;
  logic                       issue_frame_end;
  logic                       issue_chunk_end;
  logic                       start_frame;

  assign entry_free = (allocate_pointer - output_pointer) != (ENTRY_BITS + 1)'(RETURN_ENTRIES);
  assign issue = issue_busy && entry_free && (!rd_valid || rd_accept);
  assign issue_frame_end = issue_word == issue_last_word;
  assign issue_chunk_end = &issue_word[4:0];
  assign start_frame = next_available && (!issue_busy || (issue && issue_frame_end));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
      record_write_pointer <= '0;
      record_issue_pointer <= '0;
    end else begin
      if (rec_pop)
        record_write_pointer <= record_write_pointer + 1'b1;
      if (start_frame) begin
        issue_busy <= 1'b1;
        record_issue_pointer <= record_issue_pointer + 1'b1;
      end else if (issue && issue_frame_end) begin
        issue_busy <= 1'b0;
      end
    end
  end

  // The next chunk comes from the link table, which is read every cycle at the current chunk,
  // so it is ready long before the chunk's last word.
  always_ff @(posedge clk) begin
    if (start_frame) begin
      issue_word <= '0;
      issue_chunk <= next_chunk;
      issue_last_word <= next_last_word;
      issue_last_keep <= next_last_keep;
    end else if (issue) begin
      issue_word <= issue_word + 1'b1;
      if (issue_chunk_end)
        issue_chunk <= link_read_next;
    end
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
    if (issue) begin
      rd_bank <= issue_chunk[BANK_BITS-1:0] + issue_word[BANK_BITS-1:0];
      rd_row <= {issue_chunk, issue_word[4]};
      rd_tag <= TAG_BITS'(allocate_pointer[ENTRY_BITS-1:0]);
    end
  end

  // RETURN BUFFER
  // Entries are taken in issue order, so the output pointer gives the frame order back.
  logic [RETURN_ENTRIES-1:0][WORD_BITS-1:0]  entry_data;
  logic [RETURN_ENTRIES-1:0]                 entry_filled;
  logic [RETURN_ENTRIES-1:0]                 entry_first;
  logic [RETURN_ENTRIES-1:0]                 entry_last;
  logic [RETURN_ENTRIES-1:0][3:0]            entry_keep;
  logic [RETURN_ENTRIES-1:0]                 entry_frees_chunk;
  logic [RETURN_ENTRIES-1:0][CHUNK_BITS-1:0] entry_chunk;

  logic [ENTRY_BITS-1:0] allocate_index;
  logic [ENTRY_BITS-1:0] output_index;
  logic [ENTRY_BITS-1:0] return_index;

  assign allocate_index = allocate_pointer[ENTRY_BITS-1:0];
  assign output_index = output_pointer[ENTRY_BITS-1:0];
  assign return_index = ret_tag[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst)
      allocate_pointer <= '0;
    else if (issue)
      allocate_pointer <= allocate_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      entry_first[allocate_index] <= issue_word == '0;
      entry_last[allocate_index] <= issue_frame_end;
      entry_keep[allocate_index] <= issue_frame_end ? issue_last_keep : 4'b1111;
      entry_frees_chunk[allocate_index] <= issue_frame_end || issue_chunk_end;
      entry_chunk[allocate_index] <= issue_chunk;
    end
  end

  // Every returning beat is written, bypassed or not, to keep the late ready off the write enables.
  always_ff @(posedge clk) begin
    if (ret_valid)
      entry_data[return_index] <= ret_data;
  end

  // PORT REGISTER
  logic                  port_free;
  logic                  take_return;
  logic                  source_valid;
  logic                  port_load;
  logic [WORD_BITS-1:0]  source_data;

  assign port_free = !drain_valid || drain_ready;
  assign take_return = ret_valid && return_index == output_index;
  assign source_valid = entry_filled[output_index] || take_return;
  assign port_load = source_valid && port_free;
  assign source_data = take_return ? ret_data : entry_data[output_index];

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
      drain_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= port_load && entry_frees_chunk[output_index];
      if (port_load) begin
        output_pointer <= output_pointer + 1'b1;
        drain_valid <= 1'b1;
        if (entry_first[output_index])
          record_output_pointer <= record_output_pointer + 1'b1;
      end else if (drain_ready) begin
        drain_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      drain_data <= source_data;
      drain_keep <= entry_keep[output_index];
      drain_first <= entry_first[output_index];
      drain_last <= entry_last[output_index];
      drain_record <= entry_first[output_index] ? record_slot[record_output_pointer[RECORD_SLOT_BITS-1:0]] : '0;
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

  a_read_bound: assert property (@(posedge clk) disable iff (rst)
    ret_valid && issued_before($past(rst, 5), $past(issue, 5), $past(issue_tag, 5), ret_tag)
    && return_index == output_index && port_free |-> port_load && take_return)
    else $error("uncontended read missed the five-edge bound");

  a_return_not_early: assert property (@(posedge clk) disable iff (rst)
    ret_valid |-> !issued_before($past(rst, 1), $past(issue, 1), $past(issue_tag, 1), ret_tag)
               && !issued_before($past(rst, 2), $past(issue, 2), $past(issue_tag, 2), ret_tag)
               && !issued_before($past(rst, 3), $past(issue, 3), $past(issue_tag, 3), ret_tag)
               && !issued_before($past(rst, 4), $past(issue, 4), $past(issue_tag, 4), ret_tag))
    else $error("read data returned before its pipeline allows");

  logic [ENTRY_BITS-1:0] return_distance;

  assign return_distance = return_index - output_index;

  a_return_expected: assert property (@(posedge clk) disable iff (rst)
    ret_valid |-> !entry_filled[return_index] && {1'b0, return_distance} < allocate_pointer - output_pointer)
    else $error("read data returned to an entry that waits for none");

  a_record_length: assert property (@(posedge clk) disable iff (rst)
    start_frame |-> next_length != '0 && next_length <= LENGTH_BITS'(MAX_FRAME_DWORDS))
    else $error("record length out of range");

endmodule
