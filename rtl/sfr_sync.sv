// Two-flop synchronizer for level signals.
module sfr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first_stage;   // metastable stage, feeds only the second
  logic [WIDTH-1:0] sync_second_stage;

  always_ff @(posedge clk) begin
    sync_first_stage <= async_in;
    sync_second_stage <= sync_first_stage;
  end

  assign sync_out = sync_second_stage;

endmodule
