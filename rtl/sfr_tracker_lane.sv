// Retry tracker record of one lane, both directions, with their timeout checks.
module sfr_tracker_lane
  import sfr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic [15:0]                timebase,
  input  logic [16:0]                limit,          // ~timebase + TIMEOUT + 1

  // Counts and window, updated in the count stage
  input  logic [1:0]                 count_select,   // the packet in the count stage updates the direction
  input  track_count_t [1:0]         count_next,
  input  logic [1:0][TRACK_WINDOW-1:0] write,        // window entries written
  input  logic [1:0][TRACK_WINDOW-1:0] fresh,        // written unless a timeout is taken
  input  logic [15:0]                write_tag,
  output track_count_t [1:0]         count,
  output logic [1:0][TRACK_WINDOW-1:0][15:0] tags,
  output logic [1:0][15:0]           head_tag,       // tag of the oldest outstanding entry
  output logic [1:0]                 go,             // timeout taken this cycle

  // History, updated one cycle later in the history stage
  input  logic [1:0]                 past_select,
  input  track_past_t [1:0]          past_next,
  output track_past_t [1:0]          past
);

  for (genvar direction = 0; direction < 2; direction++) begin : g_direction

    // WINDOW PAYLOAD
    // Each entry has its own gate and is written only at a frame end, so the tag and time base
    // buses reach every entry without a select.
    logic [TRACK_WINDOW-1:0][15:0] stamp;

    for (genvar entry = 0; entry < TRACK_WINDOW; entry++) begin : g_entry
      logic entry_clk;
      logic [15:0] entry_tag;
      logic [15:0] entry_stamp;

      sfr_clock_gate u_gate (
        .clk        (clk),
        .enable     (write[direction][entry]),
        .test_enable(test_mode),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_tag <= write_tag;
        entry_stamp <= timebase;
      end

      assign tags[direction][entry] = entry_tag;
      assign stamp[entry] = entry_stamp;
    end

    // TIMEOUT CHECK
    // The expiry of every entry is registered and read at the head that the last update left, so
    // the check sees the primitives and the timeout of the cycle before. An entry written in that
    // cycle must read as not expired, because its result came from the stamp it replaced. The mask
    // leaves the timeout out to keep the timeout select off this path, which is safe because a
    // frame end that only a timeout lets in writes the timed-out entry, never the next head.
    logic [2:0] head;
    logic [TRACK_WINDOW-1:0] expired;
    logic [TRACK_WINDOW-1:0] aged_out;   // registered expiry of each entry
    logic pending;

    assign head = count[direction].responses[2:0];
    assign head_tag[direction] = tags[direction][head];

    // (timebase - stamp) mod 2**16 > TIMEOUT holds when stamp + limit stays below 2**16, or below
    // 2**17 for a stamp above the time base, whose difference wrapped. Both tests are carries out
    // of 16-bit sums, built as lookahead trees so that the check does not ripple.
    always_comb begin
      logic later;                       // stamp above the time base
      logic below;                       // stamp + limit below 2**16
      for (int entry = 0; entry < TRACK_WINDOW; entry++) begin
        later = carry_out(stamp[entry], ~timebase);
        below = !carry_out(stamp[entry], limit[15:0]);
        expired[entry] = (limit[16] ? later && below : later || below) && !fresh[direction][entry];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        aged_out <= '0;
      end else begin
        aged_out <= expired;
      end
    end

    assign pending = count[direction].outstanding != 8'd0;
    assign go[direction] = pending && count[direction].stored[head] && aged_out[head];

    // COUNTS
    track_count_t aged;
    track_count_t counts;
    logic count_clk;

    always_comb begin
      aged = count[direction];
      aged.responses = count[direction].responses + 4'd1;
      aged.outstanding = count[direction].outstanding - 8'd1;
      aged.stored[head] = 1'b0;
    end

    sfr_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (rst || count_select[direction] || go[direction]),
      .test_enable(test_mode),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        counts <= '0;
      end else begin
        counts <= count_select[direction] ? count_next[direction] : aged;
      end
    end

    assign count[direction] = counts;

    // HISTORY
    // A timeout without a packet enters the history in the next cycle, in step with the packets.
    logic          timed_out;
    logic [3:0]    timed_out_number;
    logic [15:0]   timed_out_tag;
    track_past_t   shifted;
    track_past_t   history;
    logic          past_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        timed_out <= 1'b0;
      end else begin
        timed_out <= go[direction] && !count_select[direction];
      end
      timed_out_number <= count[direction].responses;
      timed_out_tag <= head_tag[direction];
    end

    always_comb begin
      for (int index = 0; index < TRACK_HISTORY - 1; index++) begin
        shifted[index] = history[index + 1];
      end
      shifted[TRACK_HISTORY-1].valid = 1'b1;
      shifted[TRACK_HISTORY-1].timed_out = 1'b1;
      shifted[TRACK_HISTORY-1].number = timed_out_number;
      shifted[TRACK_HISTORY-1].tag = timed_out_tag;
    end

    sfr_clock_gate u_past_gate (
      .clk        (clk),
      .enable     (rst || past_select[direction] || timed_out),
      .test_enable(test_mode),
      .gated_clk  (past_clk)
    );

    // Tags and numbers need no reset, since their valid bits are cleared.
    always_ff @(posedge past_clk) begin
      history <= past_select[direction] ? past_next[direction] : shifted;
      if (rst) begin
        for (int index = 0; index < TRACK_HISTORY; index++) begin
          history[index].valid <= 1'b0;
        end
      end
    end

    assign past[direction] = history;
  end

  // CARRY LOOKAHEAD
  function automatic logic carry_out(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int bit_index = 15; bit_index >= span; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                   | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
      end
    end
    return generate_bits[15];
  endfunction

endmodule
