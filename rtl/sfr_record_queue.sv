// Record queue of one drain port: 128 records in a register-file macro behind two output registers.
module sfr_record_queue
  import sfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    rec_push,
  input  logic [RECORD_BITS-1:0]  rec_push_data,

  output logic                    rec_valid,
  output logic [RECORD_BITS-1:0]  rec_data,
  input  logic                    rec_pop
);

  localparam int POINTER_BITS = $clog2(QUEUE_RECORDS);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;          // records in the macro
  logic                    read_pending;    // macro read data arrives this cycle
  logic                    head_valid;
  logic [RECORD_BITS-1:0]  head_data;
  logic                    next_valid;      // second record, behind the head
  logic [RECORD_BITS-1:0]  next_data;

  logic [1:0] held_after_pop;   // records in the head and next registers after this cycle's pop
  logic bypass;
  logic macro_write;
  logic macro_read;

  // The head and the next register are filled ahead of the pops, so a pop finds the record after it
  // at once although the macro takes two cycles to refill. Records reach them in queue order: a
  // push goes past the macro only when the macro is empty and no read is on its way.
  assign held_after_pop = 2'(head_valid) + 2'(next_valid) - 2'(rec_pop);
  assign bypass = rec_push && stored == 0 && !read_pending && held_after_pop != 2'd2;
  assign macro_write = rec_push && !bypass;
  assign macro_read = stored != 0 && held_after_pop + 2'(read_pending) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (macro_write)
        write_pointer <= write_pointer + 1'b1;
      if (macro_read)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored + (POINTER_BITS + 1)'(macro_write) - (POINTER_BITS + 1)'(macro_read);
      read_pending <= macro_read;
    end
  end

  // HEAD AND NEXT REGISTERS
  // A macro read is issued only when a register will be free for its word.
  logic [RECORD_BITS-1:0] macro_data;
  logic                   arriving;
  logic [RECORD_BITS-1:0] arriving_data;
  logic                   head_load;
  logic                   next_load;

  assign arriving = read_pending || bypass;
  assign arriving_data = read_pending ? macro_data : rec_push_data;
  assign head_load = (!head_valid || rec_pop) && (next_valid || arriving);
  assign next_load = arriving && (head_valid && !rec_pop || next_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid && !rec_pop || next_valid || arriving;
      next_valid <= head_valid && next_valid && !rec_pop
                    || arriving && (head_valid && !rec_pop || next_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= next_valid ? next_data : arriving_data;
    if (next_load)
      next_data <= arriving_data;
  end

  assign rec_valid = head_valid;
  assign rec_data = head_data;

  // MACRO
  logic write_clk;
  logic read_clk;

  sfr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (macro_write),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  sfr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (macro_read),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  sfr_regfile_128x64 u_regfile (
    .read_clk     (read_clk),
    .read_enable  (macro_read),
    .read_address (read_pointer),
    .read_data    (macro_data),
    .write_clk    (write_clk),
    .write_enable (macro_write),
    .write_address(write_pointer),
    .write_data   (rec_push_data)
  );

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(macro_write && stored == (POINTER_BITS + 1)'(QUEUE_RECORDS)))
    else $error("record queue overflow");

  a_pop_when_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rec_pop && !head_valid))
    else $error("record popped from an empty queue");

  a_room_for_arrival: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(arriving && held_after_pop == 2'd2))
    else $error("record arrived with the head and next registers full");

endmodule
