// Behavioural model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer row;

  // ACCESS
  // Only a read cycle gives defined data. The output is unknown after a write or an idle edge,
  // because the macro's view promises nothing there.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (row = 0; row < 256; row = row + 1)
        memory[row] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
