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
  output logic control_reset,
  output logic control_hold      // the stretched control reset, also in test mode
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
  // The divider and the stretch take the synchronized resets alone, because synthesis may fold the
  // select into their logic so that a pin reaches those registers with test mode off.
  logic core_reset_request;
  logic control_reset_request;

  assign core_reset_request = !core_reset_sync_n;
  assign control_reset_request = !control_reset_sync_n;

  assign core_reset = test_mode ? !rst_n : core_reset_request;

  // DIVIDER
  // The divider stops only while both domains are in reset, once the control registers hold their
  // reset values. Those registers take the reset on axi_clk edges alone, so a stop decided from the
  // reset requests could freeze a power-up bvalid or rvalid until the release. It also stops once
  // both resets have lasted eight cycles, whatever those registers hold. That bound gives the
  // divider a known state in four-state simulation, where the registers stay unknown until an edge
  // reaches them, and the control reset masks what they drive in the meantime.
  localparam int SETTLE_CYCLES = 8;

  logic                     both_reset;
  logic [SETTLE_CYCLES-1:0] both_reset_line;
  logic                     both_reset_settled;
  logic                     divider;

  assign both_reset = core_reset_request && control_reset_request;

  always_ff @(posedge clk) begin
    both_reset_line <= {both_reset_line[SETTLE_CYCLES-2:0], both_reset};
  end

  assign both_reset_settled = &both_reset_line;

  always_ff @(posedge clk) begin
    if (both_reset && (control_quiet || both_reset_settled))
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

  assign control_hold = stretch_count != 3'd0;
  assign control_reset = test_mode ? !axi_rst_n : control_hold;

  // CHECKS
  // The AXI outputs are masked by control_hold and timed from the axi_clk edge at which it ends,
  // so it must never end on any other edge.
  a_hold_ends_on_axi_edge: assert property (@(posedge clk) $fell(control_hold) |-> $past(divider));

endmodule
