// Divided control clock, reset synchronizers and test-mode overrides.
module sfr_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  input  logic control_quiet,   // every register that control_reset sets holds its reset value
  output logic axi_clk,
  output logic forwarded_clk,   // axi_clk for the axi_clk_out port
  output logic axi_edge_next,   // the coming clk edge is also an axi_clk edge
  output logic core_reset,
  output logic control_reset
);

  localparam int STRETCH_EDGES = 4;

  // RESET SYNCHRONIZERS
  logic core_reset_sync_n;
  logic control_reset_sync_n;

  sfr_sync u_core_reset_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(core_reset_sync_n)
  );

  sfr_sync u_control_reset_sync (
    .clk     (clk),
    .async_in(axi_rst_n),
    .sync_out(control_reset_sync_n)
  );

  // TEST-MODE RESET SELECT
  // Scan takes both resets straight from the pins so that the tester controls them without clock latency.
  logic core_reset_request;
  logic control_reset_request;

  assign core_reset_request = test_mode ? !rst_n : !core_reset_sync_n;
  assign control_reset_request = test_mode ? !axi_rst_n : !control_reset_sync_n;

  assign core_reset = core_reset_request;

  // DIVIDER
  // The divider stops only while both domains are in reset and the control registers already hold
  // their reset values. Those registers take the reset on axi_clk edges alone, so a stop decided
  // from the reset requests could freeze a power-up bvalid or rvalid until the release.
  logic both_reset;
  logic divider;

  assign both_reset = core_reset_request && control_reset_request;

  always_ff @(posedge clk) begin
    if (both_reset && control_quiet)
      divider <= 1'b0;
    else
      divider <= !divider;
  end

  assign axi_edge_next = divider;

  sfr_clock_gate u_axi_clock_gate (
    .clk        (clk),
    .enable     (divider),
    .test_enable(test_mode),
    .gated_clk  (axi_clk)
  );

  // The port has a gate of its own, so that the layout can feed it from the clock root while
  // axi_clk is balanced with the core registers.
  sfr_clock_gate u_forward_clock_gate (
    .clk        (clk),
    .enable     (divider),
    .test_enable(test_mode),
    .gated_clk  (forwarded_clk)
  );

  // CONTROL RESET STRETCH
  // The count drops only on clk edges that are also axi_clk edges, so the control registers see the
  // reset on at least four of their own edges after the divider starts, in any release order.
  logic [2:0] stretch_count;

  always_ff @(posedge clk) begin
    if (control_reset_request)
      stretch_count <= 3'(STRETCH_EDGES);
    else if (divider && stretch_count != 3'd0)
      stretch_count <= stretch_count - 3'd1;
  end

  assign control_reset = test_mode ? !axi_rst_n : (stretch_count != 3'd0);

endmodule
