// Retry tracker: in-order ACK and NAK matching, credit, timeouts and retransmission links per lane.
module sfr_retry_tracker
  import sfr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic [31:0]                  timebase,
  input  logic [15:0]                  timeout,

  input  logic [PORTS-1:0]             evt_valid,
  input  logic [PORTS-1:0][4:0]        evt_stream,
  input  logic [PORTS-1:0][3:0][2:0]   evt_prim,
  input  logic [PORTS-1:0]             evt_frame_end,
  input  logic [PORTS-1:0][1:0]        evt_frame_pos,
  input  logic [PORTS-1:0][15:0]       evt_tag,
  input  logic [PORTS-1:0]             evt_retransmit,
  input  logic [PORTS-1:0]             evt_aborted,

  output logic [PORTS-1:0]             status_valid,
  output logic [PORTS-1:0][9:0]        status,
  input  logic [PORTS-1:0]             status_pop,

  output logic [PORTS-1:0][2:0]        count_UNEXPECTED_ACK_NAK,
  output logic [PORTS-1:0][2:0]        count_NAK,
  output logic [PORTS-1:0][3:0]        count_TIMEOUT,
  output logic [PORTS-1:0]             count_WINDOW_OVERFLOW,
  output logic [PORTS-1:0]             count_CREDIT_UNDERFLOW,
  output logic [PORTS-1:0]             count_UNKNOWN_ORIGINAL,
  output logic [PORTS-1:0]             count_RETRANSMISSION,
  output logic [PORTS-1:0][3:0]        count_UNACKED_AT_CLOSE
);

  // TIME BASE AND LIMIT
  // Window stamps and timeout checks use the same copy, so their difference does not depend on how
  // far the time base is delayed on its way here. The limit term lets each check be a compare and a
  // carry against the stamp instead of a subtraction followed by a compare. Its sum is written as a
  // lookahead tree, because synthesis built a ripple adder that missed the clock after placement.
  logic [15:0] timebase_d;
  logic [15:0] timeout_d;
  logic [15:0] timebase_q;
  logic [16:0] limit_q;

  always_ff @(posedge clk) begin
    timebase_d <= timebase[15:0];
    timeout_d <= timeout;
    timebase_q <= timebase_d;
    limit_q <= sum_with_carry({1'b0, ~timebase_d}, {1'b0, timeout_d}, 1'b1);
  end

  function automatic logic [16:0] sum_with_carry(
    input logic [16:0] left,
    input logic [16:0] right,
    input logic carry_in
  );
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    logic [16:0] carries;
    generate_bits = left & right;
    propagate_bits = left | right;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 17; span = span * 2) begin
      for (int index = 16; index >= span; index--) begin
        generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - span]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - span];
      end
    end
    carries = {generate_bits[15:0], carry_in};
    return left ^ right ^ carries;
  endfunction

  // PORT SLICES
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    sfr_tracker_port #(
      .LANES_PER_PORT(LANES / 4)
    ) u_port (
      .clk                      (clk),
      .rst                      (rst),
      .test_mode                (test_mode),
      .timebase                 (timebase_q),
      .limit                    (limit_q),
      .evt_valid                (evt_valid[p]),
      .evt_stream               (evt_stream[p]),
      .evt_prim                 (evt_prim[p]),
      .evt_frame_end            (evt_frame_end[p]),
      .evt_frame_pos            (evt_frame_pos[p]),
      .evt_tag                  (evt_tag[p]),
      .evt_retransmit           (evt_retransmit[p]),
      .evt_aborted              (evt_aborted[p]),
      .status_valid             (status_valid[p]),
      .status                   (status[p]),
      .status_pop               (status_pop[p]),
      .count_UNEXPECTED_ACK_NAK (count_UNEXPECTED_ACK_NAK[p]),
      .count_NAK                (count_NAK[p]),
      .count_TIMEOUT            (count_TIMEOUT[p]),
      .count_WINDOW_OVERFLOW    (count_WINDOW_OVERFLOW[p]),
      .count_CREDIT_UNDERFLOW   (count_CREDIT_UNDERFLOW[p]),
      .count_UNKNOWN_ORIGINAL   (count_UNKNOWN_ORIGINAL[p]),
      .count_RETRANSMISSION     (count_RETRANSMISSION[p]),
      .count_UNACKED_AT_CLOSE   (count_UNACKED_AT_CLOSE[p])
    );
  end

  // The high half of the time base is used by the frame timestamps elsewhere.
  logic unused;
  assign unused = ^timebase[31:16];

endmodule
