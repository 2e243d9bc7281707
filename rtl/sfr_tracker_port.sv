// Retry tracker of one ingress port: packet decode, lane update, status FIFO and counts.
module sfr_tracker_port
  import sfr_pkg::*;
#(
  parameter int LANES_PER_PORT = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic [15:0]      timebase,
  input  logic [16:0]      limit,          // ~timebase + TIMEOUT + 1

  input  logic             evt_valid,
  input  logic [4:0]       evt_stream,
  input  logic [3:0][2:0]  evt_prim,
  input  logic             evt_frame_end,
  input  logic [1:0]       evt_frame_pos,
  input  logic [15:0]      evt_tag,
  input  logic             evt_retransmit,
  input  logic             evt_aborted,

  output logic             status_valid,
  output logic [9:0]       status,
  input  logic             status_pop,

  output logic [2:0]       count_UNEXPECTED_ACK_NAK,
  output logic [2:0]       count_NAK,
  output logic [3:0]       count_TIMEOUT,
  output logic             count_WINDOW_OVERFLOW,
  output logic             count_CREDIT_UNDERFLOW,
  output logic             count_UNKNOWN_ORIGINAL,
  output logic             count_RETRANSMISSION,
  output logic [3:0]       count_UNACKED_AT_CLOSE
);

  // DECODE
  // Everything here follows from the packet alone. A direction's own frame end and the responses it
  // receives come on different streams, so one packet updates one direction of its lane as the
  // frame direction and the other as the response direction.
  typedef struct packed {
    logic [3:0]  early;                // ACK or NAK before every connection end of the packet
    logic [3:0]  early_nak;
    logic [3:0][1:0] rank;             // early responses in the dwords before
    logic [2:0]  early_count;
    logic [1:0]  late_count;           // responses after a connection end, all unexpected
    logic [2:0]  rrdy;                 // RRDY after the last connection end
    logic        frame_end;            // a status is owed
    logic        frame;                // a frame end that is numbered
    logic        connection_before;    // connection end in a dword before the frame end
    logic        connection_after;
    logic        retransmit;
    logic [15:0] tag;
  } packet_t;

  packet_t decoded;
  packet_t packet;
  logic connection;                                  // a connection end in the packet
  logic [LANES_PER_PORT-1:0][1:0] frame_select;      // lane and direction of the frame end
  logic [LANES_PER_PORT-1:0][1:0] response_select;

  always_comb begin
    logic response;
    logic seen;

    decoded = '0;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      response = evt_prim[i] == EVT_ACK || evt_prim[i] == EVT_NAK;
      decoded.rank[i] = decoded.early_count[1:0];
      if (response && !seen) begin
        decoded.early[i] = 1'b1;
        decoded.early_nak[i] = evt_prim[i] == EVT_NAK;
        decoded.early_count = decoded.early_count + 3'd1;
      end
      if (response && seen) begin
        decoded.late_count = decoded.late_count + 2'd1;
      end
      if (evt_prim[i] == EVT_CONN_END) begin
        seen = 1'b1;
        if (2'(i) < evt_frame_pos) decoded.connection_before = 1'b1;
        if (2'(i) > evt_frame_pos) decoded.connection_after = 1'b1;
      end
    end
    connection = seen && evt_valid;

    seen = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (evt_prim[i] == EVT_CONN_END) seen = 1'b1;
      if (evt_prim[i] == EVT_RRDY && !seen) decoded.rrdy = decoded.rrdy + 3'd1;
    end

    frame_select = '0;
    response_select = '0;
    for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
      if (evt_valid && int'(evt_stream[2:1]) == lane) begin
        frame_select[lane][evt_stream[0]] = 1'b1;
        response_select[lane][!evt_stream[0]] = 1'b1;
      end
    end
    decoded.frame_end = evt_frame_end;
    decoded.frame = evt_frame_end && !evt_aborted;
    decoded.retransmit = evt_retransmit;
    decoded.tag = evt_tag;
    if (!evt_valid) decoded = '0;
  end

  // The lane selects drive wide selects, so they are registered in several copies: for the counts,
  // for each half of the window tags and for the write back.
  logic [LANES_PER_PORT-1:0][1:0] frame_read;
  logic [LANES_PER_PORT-1:0][1:0] frame_write;
  logic [LANES_PER_PORT-1:0][1:0] response_read;
  logic [1:0][LANES_PER_PORT-1:0][1:0] response_tags;
  logic [LANES_PER_PORT-1:0][1:0] response_write;
  logic own_connection;                              // two copies of the connection bit
  logic partner_connection;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet <= '0;
      own_connection <= 1'b0;
      partner_connection <= 1'b0;
      frame_read <= '0;
      frame_write <= '0;
      response_read <= '0;
      response_tags <= '0;
      response_write <= '0;
    end else begin
      packet <= decoded;
      own_connection <= connection;
      partner_connection <= connection;
      frame_read <= frame_select;
      frame_write <= frame_select;
      response_read <= response_select;
      response_tags <= {2{response_select}};
      response_write <= response_select;
    end
  end

  // LANES
  track_count_t [LANES_PER_PORT-1:0][1:0] lane_count;
  track_past_t [LANES_PER_PORT-1:0][1:0] lane_past;
  logic [LANES_PER_PORT-1:0][1:0][TRACK_WINDOW-1:0][15:0] lane_tags;
  logic [LANES_PER_PORT-1:0][1:0][15:0] lane_head_tag;
  logic [LANES_PER_PORT-1:0][1:0] lane_go;

  // STAGE RESULTS
  track_count_t own_next;
  track_count_t partner_next;
  track_past_t own_past_next;
  track_past_t partner_past_next;
  logic store;
  logic [2:0] store_entry;
  logic window_full;                   // no room for the frame unless a timeout is taken

  // HANDED FROM THE COUNT STAGE TO THE HISTORY STAGE
  typedef struct packed {
    logic        frame_end;
    logic        frame;
    logic        retransmit;
    logic [15:0] tag;
    logic        overflow;
    logic        underflow;
    logic [3:0]  number;               // the frame's own number
    track_history_t own_record;
    logic [4:0]  insert_valid;         // response direction: timeout, then NAKs in dword order
    track_history_t [4:0] insert_record;
  } history_step_t;

  history_step_t step;
  history_step_t step_next;
  logic [1:0][LANES_PER_PORT-1:0][1:0] step_frame_write;     // copies of the step's selects
  logic [LANES_PER_PORT-1:0][1:0] step_response_write;
  logic [1:0] step_own_timeout;                       // timeout of the frame direction, twice
  logic [1:0][LANES_PER_PORT-1:0][1:0] step_frame_read;     // one copy for each half of the history
  logic [1:0][LANES_PER_PORT-1:0][1:0] step_response_read;

  for (genvar lane = 0; lane < LANES_PER_PORT; lane++) begin : g_lane
    logic [1:0] count_select;
    track_count_t [1:0] count_next;
    logic [1:0][TRACK_WINDOW-1:0] write;
    logic [1:0][TRACK_WINDOW-1:0] fresh;
    logic [1:0] past_select;
    track_past_t [1:0] past_next;

    always_comb begin
      for (int direction = 0; direction < 2; direction++) begin
        count_select[direction] = frame_write[lane][direction] || response_write[lane][direction];
        count_next[direction] = frame_write[lane][direction] ? own_next : partner_next;
        write[direction] = '0;
        fresh[direction] = '0;
        if (frame_write[lane][direction] && store) begin
          write[direction][store_entry] = 1'b1;
        end
        if (frame_write[lane][direction] && packet.frame && !window_full) begin
          fresh[direction][store_entry] = 1'b1;
        end
        past_select[direction] = step_frame_write[0][lane][direction] || step_response_write[lane][direction];
        for (int index = 0; index < TRACK_HISTORY; index++) begin
          past_next[direction][index] = step_frame_write[index / 2][lane][direction]
                                        ? own_past_next[index] : partner_past_next[index];
        end
      end
    end

    sfr_tracker_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .timebase     (timebase),
      .limit        (limit),
      .count_select (count_select),
      .count_next   (count_next),
      .write        (write),
      .fresh        (fresh),
      .write_tag    (packet.tag),
      .count        (lane_count[lane]),
      .tags         (lane_tags[lane]),
      .head_tag     (lane_head_tag[lane]),
      .go           (lane_go[lane]),
      .past_select  (past_select),
      .past_next    (past_next),
      .past         (lane_past[lane])
    );
  end

  // COUNT STAGE: READ THE PACKET'S LANE
  track_count_t own;
  track_count_t partner;
  logic [TRACK_WINDOW-1:0][15:0] partner_tags;
  logic [15:0] own_head_tag;
  logic [15:0] partner_head_tag;
  logic own_go;
  logic partner_go;

  always_comb begin
    own = '0;
    partner = '0;
    partner_tags = '0;
    own_head_tag = '0;
    partner_head_tag = '0;
    own_go = 1'b0;
    partner_go = 1'b0;
    for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (frame_read[lane][direction]) begin
          own = track_count_t'(own | lane_count[lane][direction]);
          own_head_tag = own_head_tag | lane_head_tag[lane][direction];
          own_go = own_go | lane_go[lane][direction];
        end
        if (response_read[lane][direction]) begin
          partner = track_count_t'(partner | lane_count[lane][direction]);
          partner_head_tag = partner_head_tag | lane_head_tag[lane][direction];
          partner_go = partner_go | lane_go[lane][direction];
        end
        for (int half = 0; half < 2; half++) begin
          if (response_tags[half][lane][direction]) begin
            for (int entry = 4 * half; entry < 4 * half + 4; entry++) begin
              partner_tags[entry] = partner_tags[entry] | lane_tags[lane][direction][entry];
            end
          end
        end
      end
    end
  end

  // COUNT STAGE: RESPONSE DIRECTION
  // A timeout due this cycle comes first, then the responses in dword order. Response i matches
  // frame R + timeout + rank i if that many frames are outstanding. The stored bits are read from the
  // state before the update, which is safe because one update retires at most five frames of eight.
  logic [3:0] matched;
  logic [2:0] unexpected;
  logic [1:0][2:0] nak_count;          // matched NAKs without and behind a timeout
  logic [2:0] partner_retire;          // timeout and matched responses
  logic [7:0] partner_unacked;

  always_comb begin
    logic [2:0] entry;
    logic [TRACK_WINDOW-1:0] entry_select;
    logic [4:0][2:0] naks_below;       // NAKs of rank below r
    logic [8:0] credit_sum;
    logic [5:0] above;                 // more than k frames outstanding
    logic [5:0][7:0] less;             // outstanding minus k
    logic [5:0][3:0] later;            // R plus k
    logic [1:0][5:0] asked;            // the timeout and early responses reach k, per timeout case
    logic [1:0][5:0] taken_by;         // exactly k frames retired, per timeout case
    logic [5:0] taken;
    logic [1:0][7:0] unacked_by;
    logic [1:0][3:0] responses_by;
    logic [1:0][2:0] unexpected_by;
    logic [1:0][TRACK_WINDOW-1:0] stored_by;

    // The retired count is min(timeout + early responses, outstanding), chosen one-hot so that the
    // new R and outstanding count are a select among values formed from the state alone. The
    // timeout arrives late, so these values are formed for both of its cases and it selects last.
    for (int k = 0; k < 6; k++) begin
      above[k] = partner.outstanding > 8'(k);
      less[k] = partner.outstanding - 8'(k);
      later[k] = partner.responses + 4'(k);
      asked[0][k] = k == 0 || 3'(packet.early_count) >= 3'(k);
      asked[1][k] = k == 0 || 3'(packet.early_count) >= 3'(k - 1);
    end
    for (int timeout = 0; timeout < 2; timeout++) begin
      for (int k = 0; k < 6; k++) begin
        taken_by[timeout][k] = (k == 0 || (asked[timeout][k] && above[k - 1]))
                               && !(k < 5 && asked[timeout][k + 1] && above[k]);
      end

      // The unexpected responses are the early ones not matched, with the late ones. Of the k
      // frames retired, all but a timeout were matched.
      unacked_by[timeout] = '0;
      responses_by[timeout] = '0;
      unexpected_by[timeout] = '0;
      for (int k = 0; k < 6; k++) begin
        if (taken_by[timeout][k]) begin
          unacked_by[timeout] = unacked_by[timeout] | less[k];
          responses_by[timeout] = responses_by[timeout] | later[k];
          unexpected_by[timeout] = unexpected_by[timeout] | (packet.early_count + 3'(packet.late_count)
                                                             - 3'(k) + 3'(k != 0 && timeout == 1));
        end
      end

      // Entry R + d is retired when more than d frames are.
      stored_by[timeout] = partner.stored;
      for (int index = 0; index < TRACK_WINDOW; index++) begin
        for (int d = 0; d < 5; d++) begin
          if (3'(index) - partner.responses[2:0] == 3'(d) && asked[timeout][d + 1] && above[d]) begin
            stored_by[timeout][index] = 1'b0;
          end
        end
      end
    end
    taken = partner_go ? taken_by[1] : taken_by[0];

    matched = '0;
    step_next.insert_valid = '0;
    step_next.insert_record = '0;

    step_next.insert_valid[0] = partner_go;
    step_next.insert_record[0].valid = 1'b1;
    step_next.insert_record[0].timed_out = 1'b1;
    step_next.insert_record[0].number = partner.responses;
    step_next.insert_record[0].tag = partner_head_tag;

    // The entry is decoded without the timeout, which arrives late, and then rotated by it.
    for (int i = 0; i < 4; i++) begin
      entry = partner.responses[2:0] + 3'(packet.rank[i]);
      entry_select = TRACK_WINDOW'(1) << entry;
      if (partner_go) entry_select = {entry_select[TRACK_WINDOW-2:0], entry_select[TRACK_WINDOW-1]};
      matched[i] = packet.early[i]
                   && (partner_go ? above[3'(packet.rank[i]) + 3'd1] : above[3'(packet.rank[i])]);
      step_next.insert_valid[i + 1] = matched[i] && packet.early_nak[i]
                                      && |(entry_select & partner.stored);
      step_next.insert_record[i + 1].valid = 1'b1;
      step_next.insert_record[i + 1].timed_out = 1'b0;
      step_next.insert_record[i + 1].number = partner_go ? partner.responses + 4'(packet.rank[i]) + 4'd1
                                                         : partner.responses + 4'(packet.rank[i]);
      step_next.insert_record[i + 1].tag = '0;
      for (int index = 0; index < TRACK_WINDOW; index++) begin
        if (entry_select[index]) begin
          step_next.insert_record[i + 1].tag = step_next.insert_record[i + 1].tag | partner_tags[index];
        end
      end
    end

    // A NAK of rank r is matched when more than r + timeout frames are outstanding. The NAKs below
    // each rank are counted from the packet alone, and the outstanding count selects one of them.
    for (int rank = 0; rank <= 4; rank++) begin
      naks_below[rank] = '0;
      for (int i = 0; i < 4; i++) begin
        naks_below[rank] = naks_below[rank]
                           + 3'(packet.early[i] && packet.early_nak[i] && int'(packet.rank[i]) < rank);
      end
    end
    for (int timeout = 0; timeout < 2; timeout++) begin
      nak_count[timeout] = '0;
      for (int rank = 0; rank <= 4; rank++) begin
        if ((rank == 0 || above[rank - 1 + timeout]) && (rank == 4 || !above[rank + timeout])) begin
          nak_count[timeout] = nak_count[timeout] | naks_below[rank];
        end
      end
    end

    unexpected = partner_go ? unexpected_by[1] : unexpected_by[0];
    partner_unacked = partner_go ? unacked_by[1] : unacked_by[0];
    partner_retire = '0;
    for (int k = 0; k < 6; k++) begin
      if (taken[k]) partner_retire = partner_retire | 3'(k);
    end

    partner_next = partner;
    if (partner_connection) begin
      partner_next.responses = partner.frames;
      partner_next.outstanding = '0;
      partner_next.stored = '0;
      credit_sum = 9'(packet.rrdy);
    end else begin
      partner_next.responses = partner_go ? responses_by[1] : responses_by[0];
      partner_next.outstanding = partner_unacked;
      partner_next.stored = partner_go ? stored_by[1] : stored_by[0];
      credit_sum = 9'(partner.credit) + 9'(packet.rrdy);
    end
    partner_next.credit = credit_sum > 9'd255 ? 8'd255 : credit_sum[7:0];
  end

  // COUNT STAGE: FRAME DIRECTION
  // A timeout due this cycle comes first. The frame end takes credit and is numbered and stored.
  // Connection ends act before or after the frame end according to their dwords.
  logic underflow;
  logic overflow;
  logic [8:0] own_unacked;

  // The timeout of the frame direction arrives late, so the outstanding count and everything formed
  // from it are built for both cases and selected at the end.
  always_comb begin
    logic [1:0][7:0] remaining;
    logic [1:0][7:0] outstanding_next;
    logic [1:0][8:0] unacked;
    logic [1:0] full;

    for (int timeout = 0; timeout < 2; timeout++) begin
      remaining[timeout] = own.outstanding - 8'(timeout);
      full[timeout] = !packet.connection_before && remaining[timeout] >= 8'(TRACK_WINDOW);
      outstanding_next[timeout] = remaining[timeout] + 8'(packet.frame);
      // With a connection end on each side of the frame end, the frame is counted at the second one.
      if (packet.frame && packet.connection_after && packet.connection_before) begin
        unacked[timeout] = 9'(remaining[timeout]) + 9'd1;
      end else if (packet.frame && packet.connection_after) begin
        unacked[timeout] = 9'(remaining[timeout] + 8'd1);
      end else begin
        unacked[timeout] = 9'(remaining[timeout]);
      end
    end

    underflow = packet.connection_before || own.credit == 8'd0;
    window_full = full[0];
    overflow = own_go ? full[1] : full[0];
    store = packet.frame && !overflow;
    store_entry = own.frames[2:0];

    own_next = own;
    own_next.frames = own.frames + 4'(packet.frame);
    if (own_connection) begin
      own_next.credit = '0;
      if (packet.frame && packet.connection_before && !packet.connection_after) begin
        own_next.responses = own.frames;
        own_next.outstanding = 8'd1;
        own_next.stored = TRACK_WINDOW'(1) << own.frames[2:0];
      end else begin
        own_next.responses = own.frames + 4'(packet.frame);
        own_next.outstanding = '0;
        own_next.stored = '0;
      end
    end else begin
      own_next.credit = own.credit - 8'(packet.frame && !underflow);
      own_next.responses = own_go ? own.responses + 4'd1 : own.responses;
      own_next.outstanding = own_go ? outstanding_next[1] : outstanding_next[0];
      if (own_go) own_next.stored[own.responses[2:0]] = 1'b0;
      if (store) own_next.stored[own.frames[2:0]] = 1'b1;
    end

    own_unacked = '0;
    if (own_connection) own_unacked = own_go ? unacked[1] : unacked[0];

    step_next.frame_end = packet.frame_end;
    step_next.frame = packet.frame;
    step_next.retransmit = packet.retransmit;
    step_next.tag = packet.tag;
    step_next.overflow = overflow;
    step_next.underflow = underflow;
    step_next.number = own.frames;
    step_next.own_record.valid = 1'b1;
    step_next.own_record.timed_out = 1'b1;
    step_next.own_record.number = own.responses;
    step_next.own_record.tag = own_head_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      step_frame_write <= '0;
      step_response_write <= '0;
      step_own_timeout <= '0;
      step_frame_read <= '0;
      step_response_read <= '0;
    end else begin
      step <= step_next;
      step_frame_write <= {2{frame_read}};
      step_response_write <= response_read;
      step_own_timeout <= {2{own_go}};
      step_frame_read <= {2{frame_read}};
      step_response_read <= {2{response_read}};
    end
  end

  // HISTORY STAGE
  // The history is read and written only here, one cycle after the counts, so the packets reach it
  // in the same order and no forwarding is needed.
  track_past_t own_past;
  track_past_t partner_past;

  always_comb begin
    own_past = '0;
    partner_past = '0;
    for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int index = 0; index < TRACK_HISTORY; index++) begin
          if (step_frame_read[index / 2][lane][direction]) begin
            own_past[index] = track_history_t'(own_past[index] | lane_past[lane][direction][index]);
          end
          if (step_response_read[index / 2][lane][direction]) begin
            partner_past[index] = track_history_t'(partner_past[index] | lane_past[lane][direction][index]);
          end
        end
      end
    end
  end

  assign partner_past_next = insert_history(partner_past, step.insert_valid, step.insert_record);

  // A retransmission takes the newest entry with its tag; the entries older than it move up one place.
  // The search runs over the stored entries and the timeout record side by side, so that it need not
  // wait for the shift that the timeout makes.
  logic hit;
  logic [1:0] retry;
  logic [3:0] frame_number;

  always_comb begin
    track_history_t [TRACK_HISTORY:0] candidate;   // stored entries, then the timeout record
    logic [TRACK_HISTORY:0] match;
    logic [TRACK_HISTORY:0] first;
    logic [TRACK_HISTORY-1:0] below_hit;           // the entry at this place is at or below the hit
    logic shift;

    shift = step_own_timeout[0];
    for (int k = 0; k < TRACK_HISTORY; k++) begin
      candidate[k] = own_past[k];
    end
    candidate[TRACK_HISTORY] = step.own_record;

    for (int k = 0; k <= TRACK_HISTORY; k++) begin
      match[k] = candidate[k].valid && candidate[k].tag == step.tag;
    end
    match[0] = match[0] && !shift;                 // pushed out by the timeout record
    match[TRACK_HISTORY] = match[TRACK_HISTORY] && shift;
    hit = step.frame && step.retransmit && match != '0;
    first = '0;
    for (int k = TRACK_HISTORY; k >= 0; k--) begin
      if (match[k] && first == '0) first[k] = 1'b1;
    end

    retry = (step.frame && step.retransmit) ? RETRY_NO_ORIGINAL : RETRY_NEW;
    frame_number = step.number;
    if (hit) begin
      for (int k = 0; k <= TRACK_HISTORY; k++) begin
        if (first[k]) begin
          frame_number = candidate[k].number;
          retry = candidate[k].timed_out ? RETRY_AFTER_TIMEOUT : RETRY_AFTER_NAK;
        end
      end
    end

    // Place i holds candidate i + shift; after a hit, the places at or below it take the one below.
    below_hit = '0;
    for (int i = 0; i < TRACK_HISTORY; i++) begin
      for (int k = 0; k <= TRACK_HISTORY; k++) begin
        if (first[k] && k >= i + int'(step_own_timeout[1])) below_hit[i] = 1'b1;
      end
    end
    for (int i = 0; i < TRACK_HISTORY; i++) begin
      if (hit && below_hit[i]) begin
        if (i == 0) begin
          own_past_next[i] = candidate[0];
          own_past_next[i].valid = 1'b0;
        end else begin
          own_past_next[i] = step_own_timeout[1] ? candidate[i] : candidate[i - 1];
        end
      end else begin
        own_past_next[i] = step_own_timeout[1] ? candidate[i + 1] : candidate[i];
      end
    end
  end

  // HISTORY INSERTION
  // The m-th newest entry takes the candidate that has m valid candidates after it; the entries not
  // reached move towards the oldest end by the number inserted.
  function automatic track_past_t insert_history(
    input track_past_t old,
    input logic [4:0] valid,
    input track_history_t [4:0] record
  );
    track_past_t result;
    logic [2:0] total;
    logic [2:0] after;
    result = '0;
    total = '0;
    for (int q = 0; q < 5; q++) begin
      total = total + 3'(valid[q]);
    end
    for (int index = 0; index < TRACK_HISTORY; index++) begin
      if (TRACK_HISTORY - 1 - index < int'(total)) begin
        for (int q = 0; q < 5; q++) begin
          after = '0;
          for (int u = q + 1; u < 5; u++) begin
            after = after + 3'(valid[u]);
          end
          if (valid[q] && int'(after) == TRACK_HISTORY - 1 - index) begin
            result[index] = record[q];
          end
        end
      end else begin
        for (int source = index; source < TRACK_HISTORY; source++) begin
          if (source == index + int'(total)) result[index] = old[source];
        end
      end
    end
    return result;
  endfunction

  // STATUS
  logic [7:0] frame_status;

  always_comb begin
    frame_status = '0;
    if (step.frame) begin
      frame_status[REC_RETRY_LSB +: 2] = retry;
      frame_status[REC_WINDOW_OVERFLOW] = step.overflow;
      frame_status[REC_CREDIT_UNDERFLOW] = step.underflow;
      frame_status[REC_SEQUENCE_LSB +: 4] = frame_number;
    end
  end

  logic [7:0] status_data;

  sfr_tracker_status #(
    .DEPTH(STATUS_DEPTH),
    .WIDTH(8)
  ) u_status (
    .clk      (clk),
    .rst      (rst),
    .push     (step.frame_end),
    .push_data(frame_status),
    .out_valid(status_valid),
    .out_data (status_data),
    .pop      (status_pop)
  );

  assign status = {2'b00, status_data};

  // COUNTS
  // UNACKED_AT_CLOSE can add up to 510 frames in one cycle, so it is owed and paid out at up to 15 a
  // cycle. The owed count stays below 2056, since all the port's directions hold at most 2040 frames,
  // and at most one frame a cycle joins them.
  logic [3:0] timeout_count;
  logic [7:0] unacked_partner;
  logic [8:0] unacked_own;
  logic [11:0] owed;
  logic        owed_more;              // more than a payment is owed
  logic [3:0]  paid;
  logic [11:0] owed_next;

  // After a payment of 15 the owed count is {high - 1, low} + 1, so it is added to the new frames
  // with a carry in. The three terms are reduced to two by a carry-save row and summed by a lookahead
  // tree, since ripple adders here missed the clock after placement.
  always_comb begin
    logic [11:0] rest;
    logic [11:0] kept;
    logic [11:0] partner_term;
    logic [11:0] own_term;
    logic [11:0] save_sum;
    logic [11:0] save_carry;

    timeout_count = '0;
    for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
      timeout_count = timeout_count + 4'(lane_go[lane][0]) + 4'(lane_go[lane][1]);
    end
    owed_more = |owed[11:4];
    paid = owed_more ? 4'd15 : owed[3:0];

    rest[3:0] = owed[3:0];
    for (int index = 4; index < 12; index++) begin
      rest[index] = owed[index] ^ ~|(owed & 12'(((1 << index) - 1) & 12'hFF0));
    end
    kept = owed_more ? rest : 12'd0;
    partner_term = 12'(unacked_partner);
    own_term = 12'(unacked_own);
    save_sum = kept ^ partner_term ^ own_term;
    save_carry = ((kept & partner_term) | (kept & own_term) | (partner_term & own_term)) << 1;
    owed_next = sum_with_carry(save_sum, save_carry, owed_more);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_UNEXPECTED_ACK_NAK <= '0;
      count_NAK <= '0;
      count_TIMEOUT <= '0;
      count_WINDOW_OVERFLOW <= 1'b0;
      count_CREDIT_UNDERFLOW <= 1'b0;
      count_UNKNOWN_ORIGINAL <= 1'b0;
      count_RETRANSMISSION <= 1'b0;
      count_UNACKED_AT_CLOSE <= '0;
      unacked_partner <= '0;
      unacked_own <= '0;
      owed <= '0;
    end else begin
      count_UNEXPECTED_ACK_NAK <= unexpected;
      count_NAK <= partner_go ? nak_count[1] : nak_count[0];
      count_TIMEOUT <= timeout_count;
      count_WINDOW_OVERFLOW <= packet.frame && overflow;
      count_CREDIT_UNDERFLOW <= packet.frame && underflow;
      count_UNKNOWN_ORIGINAL <= step.frame && step.retransmit && !hit;
      count_RETRANSMISSION <= hit;
      count_UNACKED_AT_CLOSE <= paid;
      unacked_partner <= partner_connection ? partner_unacked : 8'd0;
      unacked_own <= own_unacked;
      owed <= owed_next;
    end
  end

  function automatic logic [11:0] sum_with_carry(
    input logic [11:0] left,
    input logic [11:0] right,
    input logic carry_in
  );
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    logic [11:0] carries;
    generate_bits = left & right;
    propagate_bits = left | right;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 12; span = span * 2) begin
      for (int index = 11; index >= span; index--) begin
        generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - span]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - span];
      end
    end
    carries = {generate_bits[10:0], carry_in};
    return left ^ right ^ carries;
  endfunction

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(frame_read)) else $error("tracker packet for more than one lane");
    end
  end

  // Only the local lane and direction of the stream are used; the unpacker sends its own port only.
  logic unused;
  assign unused = ^evt_stream[4:3];

endmodule
