// One buffer bank: write input register, write-bus select and two 256x64 macros on a gated clock.
module sfr_buffer_bank
  import sfr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_mode,

  input  logic                                bank_read,        // macro cycle, from scheduler registers
  input  logic [ROW_BITS-1:0]                 bank_read_row,
  input  logic [2:0]                          bank_write_sel,   // {valid, writer}
  input  logic [PORTS-1:0][ROW_BITS-1:0]      wbus_row,
  input  logic [PORTS-1:0][WORD_BITS-1:0]     wbus_data,

  output logic [WORD_BITS-1:0]                bank_data
);

  // BANK INPUT REGISTER
  logic                 write_q;
  logic [ROW_BITS-1:0]  row_q;
  logic [WORD_BITS-1:0] data_q;

  logic                 write_valid;
  logic [1:0]           writer;

  assign write_valid = bank_write_sel[2];
  assign writer = bank_write_sel[1:0];

  always_ff @(posedge clk) begin
    if (rst)
      write_q <= 1'b0;
    else
      write_q <= write_valid;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      row_q <= wbus_row[writer];
      data_q <= wbus_data[writer];
    end
  end

  // Reads are not registered here. The scheduler drives the strobe and row in the macro cycle
  // from its grant and slot registers, which keeps the bank select out of the grant cycle.
  logic [ROW_BITS-1:0] address;

  assign address = write_q ? row_q : bank_read_row;

  // MACRO CLOCK GATE
  // The enable comes from registers here and in the scheduler, so it settles early in the cycle.
  logic access;
  logic macro_clk;

  assign access = bank_read | write_q;

  sfr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(test_mode),
    .gated_clk  (macro_clk)
  );

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : g_half
    sfr_sram_256x64 u_sram (
      .clk       (macro_clk),
      .enable    (access),
      .write     (write_q),
      .address   (address),
      .write_data(data_q[64*half +: 64]),
      .read_data (bank_data[64*half +: 64])
    );
  end

  // CHECKS
  a_one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_read && write_q))
    else $error("bank read and write on one macro edge");

endmodule
