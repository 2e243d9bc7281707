// Record queue of one drain port: 128 records in a register-file macro behind a head register.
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

  logic head_free;
  logic bypass;
  logic macro_write;
  logic macro_read;

  // A push into an empty queue goes straight to the head register and skips the macro.
  assign head_free = !head_valid || rec_pop;
  assign bypass = rec_push && stored == 0 && !read_pending && head_free;
  assign macro_write = rec_push && !bypass;
  assign macro_read = stored != 0 && !read_pending && head_free;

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

  // HEAD REGISTER
  // A macro read is issued only when the head is free or being popped, so the returning word
  // always finds the head empty.
  logic [RECORD_BITS-1:0] macro_data;

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (read_pending || bypass)
      head_valid <= 1'b1;
    else if (rec_pop)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      head_data <= macro_data;
    else if (bypass)
      head_data <= rec_push_data;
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

endmodule
