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
  input  logic [1:0]                 retire,         // and retires a frame of it
  input  logic [1:0][TRACK_WINDOW-1:0] write,        // window entries written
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
    // The check of this cycle is applied in the next one, and only if no frame of the direction
    // was retired meanwhile, so that it still names the oldest entry. A frame end that wraps the
    // outstanding count to 0 also cancels it (retire is set for it).
    logic [2:0]  head;
    logic [2:0]  check_head;           // copy of head for the stamp select alone
    logic [TRACK_WINDOW-1:0] check_select;
    logic [15:0] head_stamp;
    logic        head_stored;
    logic        later;                // stamp above the time base
    logic        below;                // stamp + limit below 2**16
    logic        expired;
    logic        check;
    logic        candidate;
    logic        retired;
    logic        pending;

    assign head = count[direction].responses[2:0];
    assign head_tag[direction] = tags[direction][head];

    always_comb begin
      check_select = TRACK_WINDOW'(1) << check_head;
      head_stamp = '0;
      for (int entry = 0; entry < TRACK_WINDOW; entry++) begin
        if (check_select[entry]) head_stamp = head_stamp | stamp[entry];
      end
      head_stored = |(check_select & count[direction].stored);
    end

    // (timebase - stamp) mod 2**16 > TIMEOUT holds when stamp + limit stays below 2**16, or below
    // 2**17 for a stamp above the time base, whose difference wrapped. Both tests are carries out
    // of 16-bit sums, built as lookahead trees so that the check does not ripple.
    assign later = carry_out(head_stamp, ~timebase);
    assign below = !carry_out(head_stamp, limit[15:0]);
    assign expired = limit[16] ? later && below : later || below;
    assign pending = count[direction].outstanding != 8'd0;
    assign check = pending && head_stored && expired;
    assign go[direction] = candidate && !retired;

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate <= 1'b0;
        retired <= 1'b0;
      end else begin
        candidate <= check;
        retired <= count_select[direction] ? retire[direction] : go[direction];
      end
    end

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
        check_head <= '0;
      end else begin
        counts <= count_select[direction] ? count_next[direction] : aged;
        check_head <= count_select[direction] ? count_next[direction].responses[2:0] : aged.responses[2:0];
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
