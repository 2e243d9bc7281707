// Ingress port unpacker: frame delineation, realignment and CRC check per stream.
module sfr_unpacker
  import sfr_pkg::*;
  import sfr_crc32::*;
#(
  parameter int PORT = 0,
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  port_enable,
  input  logic [31:0]           timebase,

  input  logic                  ingress_valid,
  input  logic [1:0]            ingress_type,
  input  logic [127:0]          ingress_payload,
  input  logic [4:0]            ingress_stream,

  output logic [1:0]            word_valid,
  output logic [2:0]            word_stream,
  output logic [1:0][127:0]     word_data,
  output logic [1:0][6:0]       word_index,
  output logic                  frame_end_valid,
  output logic [2:0]            frame_end_stream,
  output logic [8:0]            frame_end_dwords,
  output logic                  frame_end_crc_ok,
  output logic                  frame_end_short,
  output logic                  frame_end_aborted,
  output logic                  frame_end_overlength,
  output logic [31:0]           frame_end_timestamp,
  output logic [2:0]            frame_drops,
  output logic                  chunk_next,       // a word at the next edge starts a chunk
  output logic                  chunk_next_start, // and is the first word of its frame
  output logic [2:0]            chunk_next_stream,

  output logic                  evt_valid,
  output logic [4:0]            evt_stream,
  output logic [3:0][2:0]       evt_prim,
  output logic                  evt_frame_end,
  output logic [1:0]            evt_frame_pos,
  output logic [15:0]           evt_tag,
  output logic                  evt_retransmit,
  output logic                  evt_aborted,

  output logic                  count_INVALID_STREAM,
  output logic                  count_INVALID_TYPE,
  output logic [2:0]            count_STRAY
);

  localparam int STREAMS = LANES / 2;
  localparam int PORT_LANES = LANES / 4;

  // Kind of the first frame marker of a packet.
  localparam logic [1:0] MARK_NONE = 2'd0;
  localparam logic [1:0] MARK_SOF = 2'd1;
  localparam logic [1:0] MARK_EOF = 2'd2;
  localparam logic [1:0] MARK_END = 2'd3;   // connection end

  // STREAM STATE TYPE
  // The CRC register covers every frame dword so far, also those still waiting in the partial field.

  typedef struct packed {
    logic             in_frame;
    logic             overlength;
    logic [8:0]       count;        // dwords so far, held at 384 plus the dword position in the word
    logic [31:0]      crc;
    logic [2:0][31:0] partial;      // dwords of the unfinished word
    logic [31:0]      timestamp;
    logic [15:0]      tag;
    logic             retransmit;
  } stream_state_t;

  stream_state_t      state [STREAMS];
  stream_state_t      current;
  stream_state_t      next;
  logic [STREAMS-1:0] s2_select;   // stream of the packet in stage 2, one-hot

  // INPUT REGISTER

  logic             in_valid;
  logic [1:0]       in_type;
  logic [3:0][31:0] in_dwords;
  logic [4:0]       in_stream;
  logic             in_reset;   // reset as seen by the packet in the input register

  // The port register takes the pins directly, so reset is applied one stage later.
  always_ff @(posedge clk) begin
    in_valid <= ingress_valid;
    in_type <= ingress_type;
    in_dwords <= ingress_payload;
    in_stream <= ingress_stream;
    in_reset <= rst;
  end

  // DWORD CLASSIFICATION

  logic       live;
  logic       stream_ok;
  logic       is_data;
  logic       is_control;
  logic       carried;
  logic [3:0] frame_dword;
  logic [3:0] sof;
  logic [3:0] eof;
  logic [3:0] connection_end;
  logic [3:0][2:0] prim_event;

  always_comb begin
    live = in_valid && !in_reset && !rst && port_enable;
    stream_ok = in_stream[4:3] == 2'(PORT) && 32'(in_stream[2:1]) < PORT_LANES;
    is_data = in_type == TYPE_DATA;
    is_control = in_type == TYPE_CONTROL;
    carried = live && stream_ok && (is_data || is_control);

    for (int position = 0; position < 4; position++) begin
      logic       is_primitive;
      logic [7:0] code;
      is_primitive = is_control && in_dwords[position][31:24] == PRIMITIVE_MARK;
      code = in_dwords[position][23:16];
      frame_dword[position] = is_data || (is_control && !is_primitive);
      sof[position] = is_primitive && code == PRIM_SOF;
      eof[position] = is_primitive && code == PRIM_EOF;
      connection_end[position] = is_primitive
        && (code == PRIM_OPEN_ACCEPT || code == PRIM_CLOSE || code == PRIM_BREAK);
      prim_event[position] = EVT_NONE;
      if (is_primitive) begin
        case (code)
          PRIM_ACK: prim_event[position] = EVT_ACK;
          PRIM_NAK: prim_event[position] = EVT_NAK;
          PRIM_RRDY: prim_event[position] = EVT_RRDY;
          PRIM_OPEN_ACCEPT, PRIM_CLOSE, PRIM_BREAK: prim_event[position] = EVT_CONN_END;
          default: prim_event[position] = EVT_NONE;
        endcase
      end
    end
  end

  // MARKER WALK
  // Everything after the first marker is independent of the stream state, so it is settled here.

  logic [3:0] head_mask;        // frame dwords before the first marker
  logic [1:0] first_kind;
  logic [1:0] first_position;
  logic       inner_end;        // first frame with dwords that starts and ends inside the packet
  logic [1:0] inner_end_position;
  logic [2:1] inner_end_mask;   // between two markers, so inside dwords 1 and 2
  logic       inner_end_aborted;
  logic [1:0] inner_drops;
  logic [1:0] inner_stray_eofs;
  logic       inner_stray_dword;
  logic       tail_open;        // a frame started in the packet is still open at its end
  logic [3:0] tail_mask;

  always_comb begin
    logic seen;
    head_mask = '0;
    first_kind = MARK_NONE;
    first_position = '0;
    inner_end = 1'b0;
    inner_end_position = '0;
    inner_end_mask = '0;
    inner_end_aborted = 1'b0;
    inner_drops = '0;
    inner_stray_eofs = '0;
    inner_stray_dword = 1'b0;
    tail_open = 1'b0;
    tail_mask = '0;
    seen = 1'b0;

    for (int position = 0; position < 4; position++) begin
      logic marker;
      marker = sof[position] || eof[position] || connection_end[position];

      if (!seen) begin
        if (marker) begin
          seen = 1'b1;
          first_position = 2'(position);
          first_kind = sof[position] ? MARK_SOF : eof[position] ? MARK_EOF : MARK_END;
          tail_open = sof[position];
        end else if (frame_dword[position]) begin
          head_mask[position] = 1'b1;
        end
      end else if (marker) begin
        if (tail_open) begin
          if (tail_mask == '0 || inner_end) begin
            inner_drops = inner_drops + 2'd1;
          end else begin
            inner_end = 1'b1;
            inner_end_position = 2'(position);
            inner_end_mask = tail_mask[2:1];
            inner_end_aborted = !eof[position];
          end
        end else if (eof[position]) begin
          inner_stray_eofs = inner_stray_eofs + 2'd1;
        end
        tail_open = sof[position];
        tail_mask = '0;
      end else if (frame_dword[position]) begin
        if (tail_open) begin
          tail_mask[position] = 1'b1;
        end else begin
          inner_stray_dword = 1'b1;
        end
      end
    end
  end

  // CRC DWORD PICKS
  // The head dwords continue the open frame and the tail dwords start the next one, each side packed
  // in order. With two head dwords or more the tail has at most one, so the two sides share one fold
  // of packed dwords 1 to 3 and the other side keeps only its dword 0.

  logic [3:0] pick_lead;     // packed dword 0 of the side with the shared fold
  logic [3:0] pick_spare;    // packed dword 0 of the other side
  logic [3:1] pick_second;
  logic [3:2] pick_third;
  logic       pick_fourth;
  logic       head_long;

  always_comb begin
    logic [3:0][3:0] head_pick;   // [packed dword][packet dword]
    logic [2:0][3:0] tail_pick;
    for (int slot = 0; slot < 4; slot++) begin
      for (int position = 0; position < 4; position++) begin
        head_pick[slot][position] = head_mask[position]
          && $countones(head_mask & 4'((1 << position) - 1)) == slot;
        if (slot < 3) begin
          tail_pick[slot][position] = tail_mask[position]
            && $countones(tail_mask & 4'((1 << position) - 1)) == slot;
        end
      end
    end
    head_long = $countones(head_mask) >= 2;
    pick_lead = head_long ? head_pick[0] : tail_pick[0];
    pick_spare = head_long ? tail_pick[0] : head_pick[0];
    pick_second = head_pick[1][3:1] | tail_pick[1][3:1];
    pick_third = head_pick[2][3:2] | tail_pick[2][3:2];
    pick_fourth = head_pick[3][3];
  end

  // STAGE 1 REGISTER

  logic             s1_valid;
  logic [2:0]       s1_stream;
  logic [3:0][31:0] s1_dwords_n;
  logic [31:0]      s1_timestamp;
  logic [3:0][2:0]  s1_prim;
  logic [3:0]       s1_head_mask;
  logic [1:0]       s1_first_kind;
  logic [1:0]       s1_first_position;
  logic             s1_inner_end;
  logic [1:0]       s1_inner_end_position;
  logic [2:1]       s1_inner_end_mask;
  logic             s1_inner_end_aborted;
  logic [1:0]       s1_inner_drops;
  logic [1:0]       s1_inner_stray_eofs;
  logic             s1_inner_stray_dword;
  logic             s1_tail_open;
  logic [3:1]       s1_tail_mask;
  logic [3:0]       s1_pick_lead;
  logic [3:0]       s1_pick_spare;
  logic [3:1]       s1_pick_second;
  logic [3:2]       s1_pick_third;
  logic             s1_pick_fourth;
  logic             s1_head_long;
  logic             s1_invalid_stream;
  logic             s1_invalid_type;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_invalid_stream <= 1'b0;
      s1_invalid_type <= 1'b0;
    end else begin
      s1_valid <= carried;
      s1_invalid_stream <= live && (is_data || is_control) && !stream_ok;
      s1_invalid_type <= live && in_type == TYPE_RESERVED;
    end
  end

  // The kit's flops have only an inverted output and synthesis keeps the polarity of every register,
  // so a wide register that copies another one holds the complement, which saves an inverter a bit.
  // A tail follows a marker, so it never holds dword 0. The stage loads only for a valid packet, and
  // throughout reset so that reset leaves it defined.
  always_ff @(posedge clk) begin
    if (in_valid || in_reset) begin
      s1_stream <= in_stream[2:0];
      s1_dwords_n <= ~in_dwords;
      s1_timestamp <= timebase;
      s1_prim <= prim_event;
      s1_head_mask <= head_mask;
      s1_first_kind <= first_kind;
      s1_first_position <= first_position;
      s1_inner_end <= inner_end;
      s1_inner_end_position <= inner_end_position;
      s1_inner_end_mask <= inner_end_mask;
      s1_inner_end_aborted <= inner_end_aborted;
      s1_inner_drops <= inner_drops;
      s1_inner_stray_eofs <= inner_stray_eofs;
      s1_inner_stray_dword <= inner_stray_dword;
      s1_tail_open <= tail_open;
      s1_tail_mask <= tail_mask[3:1];
      s1_pick_lead <= pick_lead;
      s1_pick_spare <= pick_spare;
      s1_pick_second <= pick_second;
      s1_pick_third <= pick_third;
      s1_pick_fourth <= pick_fourth;
      s1_head_long <= head_long;
    end
  end

  // FILL AHEAD
  // The dword position in the word and the CRC register are read one stage early, from the packet
  // in stage 2 when that one writes the stream, so that stage 2 starts with its slot selects and
  // its CRC in registers.

  logic [1:0]      fill_ahead;
  logic [31:0]     crc_ahead;
  logic [3:0][2:0] head_slot;

  always_comb begin
    logic forward;
    fill_ahead = '0;
    crc_ahead = '0;
    forward = rst;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (s1_stream == 3'(stream)) begin
        fill_ahead = state[stream].count[1:0];
        crc_ahead = state[stream].crc;
        forward = forward || s2_select[stream];
      end
    end
    if (forward) begin
      fill_ahead = next.count[1:0];
      crc_ahead = next.crc;
    end

    for (int position = 0; position < 4; position++) begin
      head_slot[position] = 3'(fill_ahead) + 3'($countones(s1_head_mask & 4'((1 << position) - 1)));
      if (!s1_head_mask[position]) begin
        head_slot[position] = 3'd7;
      end
    end
  end

  // CRC FOLD
  // The dwords of each side are folded back here to the place of their first dword, so that stage 2
  // only XORs a fold into the register and runs it on by the number of dwords. That keeps the data
  // matrices out of the loop through the stream state.

  logic [31:0] fold_shared;
  logic [31:0] fold_spare;
  logic        head_only;
  logic [2:0]  advance_count;

  always_comb begin
    logic [3:0][31:0] dwords;
    logic [3:0][31:0] packed_dwords;
    dwords = ~s1_dwords_n;
    packed_dwords = '0;
    fold_spare = '0;
    for (int position = 0; position < 4; position++) begin
      if (s1_pick_lead[position]) begin
        packed_dwords[0] = packed_dwords[0] | dwords[position];
      end
      if (s1_pick_spare[position]) begin
        fold_spare = fold_spare | dwords[position];
      end
    end
    for (int position = 1; position < 4; position++) begin
      if (s1_pick_second[position]) begin
        packed_dwords[1] = packed_dwords[1] | dwords[position];
      end
    end
    for (int position = 2; position < 4; position++) begin
      if (s1_pick_third[position]) begin
        packed_dwords[2] = packed_dwords[2] | dwords[position];
      end
    end
    if (s1_pick_fourth) begin
      packed_dwords[3] = dwords[3];
    end
    fold_shared = crc32_rewind(packed_dwords);

    head_only = s1_first_kind == MARK_NONE;
    advance_count = 3'($countones(head_only ? s1_head_mask : {s1_tail_mask, 1'b0}));
  end

  // STAGE 2 REGISTER

  logic             s2_valid;
  logic [2:0]       s2_stream;
  logic [3:0][31:0] s2_dwords;
  logic [31:0]      s2_timestamp_n;
  logic [3:0][2:0]  s2_prim;
  logic [1:0]       s2_first_kind;
  logic [1:0]       s2_first_position;
  logic [2:0]       s2_head_count;
  logic [1:0]       s2_fill;
  logic [3:0][2:0]  s2_head_slot;   // merged slot of each head dword, 7 for none
  logic             s2_inner_end;
  logic [1:0]       s2_inner_end_position;
  logic             s2_inner_end_aborted;
  logic [2:1]       s2_inner_end_mask;
  logic [1:0]       s2_inner_drops;
  logic [1:0]       s2_inner_stray_eofs;
  logic             s2_inner_stray_dword;
  logic             s2_tail_open;
  logic [3:1]       s2_tail_mask;
  logic             s2_tail_retransmit;
  logic [31:0]      s2_crc;
  logic [3:0]       s2_crc_keep;    // a copy for each byte: the register goes on, else it restarts
  logic [31:0]      s2_head_fold;
  logic [31:0]      s2_fold;        // of the head, or of the tail when the head ends
  logic [4:0]       s2_advance;     // one-hot dword count for the register

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // A tail of three dwords is dwords 1 to 3, so its frame dword 2 is packet dword 3. Like stage 1,
  // the stage loads for a valid packet and throughout reset. The delayed reset stands in for rst,
  // which is on the reset pin's timing exception and would keep a hold multiplexer on every bit.
  always_ff @(posedge clk) begin
    if (s1_valid || in_reset) begin
      s2_stream <= s1_stream;
      s2_dwords <= ~s1_dwords_n;
      s2_timestamp_n <= ~s1_timestamp;
      s2_prim <= s1_prim;
      s2_first_kind <= s1_first_kind;
      s2_first_position <= s1_first_position;
      s2_head_count <= 3'($countones(s1_head_mask));
      s2_fill <= fill_ahead;
      s2_head_slot <= head_slot;
      s2_inner_end <= s1_inner_end;
      s2_inner_end_position <= s1_inner_end_position;
      s2_inner_end_aborted <= s1_inner_end_aborted;
      s2_inner_end_mask <= s1_inner_end_mask;
      s2_inner_drops <= s1_inner_drops;
      s2_inner_stray_eofs <= s1_inner_stray_eofs;
      s2_inner_stray_dword <= s1_inner_stray_dword;
      s2_tail_open <= s1_tail_open;
      s2_tail_mask <= s1_tail_mask;
      s2_tail_retransmit <= &s1_tail_mask && !s1_dwords_n[3][HEADER_RETRANSMIT_BIT];
      s2_crc <= crc_ahead;
      s2_head_fold <= s1_head_long ? fold_shared : fold_spare;
      s2_fold <= s1_head_long == head_only ? fold_shared : fold_spare;
      s2_advance <= 5'(1 << advance_count);
    end
  end

  // A select left set by the reset edge would write its packet over the cleared state in the cycle
  // after a one-cycle reset, so reset clears the selects like s2_valid.
  always_ff @(posedge clk) begin
    s2_crc_keep <= {4{head_only && !rst}};   // so that reset leaves every CRC register defined
    for (int stream = 0; stream < STREAMS; stream++) begin
      s2_select[stream] <= s1_valid && !rst && s1_stream == 3'(stream);
    end
  end

  // STREAM STATE
  // The state is read and written back in stage 2, so the next packet of a stream always finds it.
  // A stage 2 select is set only for a packet that carries something.

  always_comb begin
    current = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      current = current | (s2_select[stream] ? state[stream] : '0);
    end
  end

  // Every stream takes the same next value; its own clock gate decides which one loads it.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic gated_clk;

    sfr_clock_gate u_gate (
      .clk(clk),
      .enable(rst || s2_select[stream]),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    stream_state_t held;

    always_ff @(posedge gated_clk) begin
      held <= next;
    end

    assign state[stream] = held;
  end

  // CHUNK FORECAST
  // Tells the chunk pool a cycle ahead whether the next words start a chunk. It restates the word
  // placement below from flags of each stream, without the dword count adder.

  logic [STREAMS-1:0] at_first;     // open, below 384 dwords, at word 0 of a chunk
  logic [STREAMS-1:0] at_frame_start;
  logic [STREAMS-1:0] at_last;      // open, below 256 dwords, at word 31 of a chunk
  logic [STREAMS-1:0] open_room;    // open, below 384 dwords
  logic [STREAMS-1:0] open_seen;    // open with a dword counted

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic open_below;
      open_below = state[stream].in_frame && !(state[stream].count[8] && state[stream].count[7]);
      open_room[stream] = open_below;
      at_first[stream] = open_below && state[stream].count[6:2] == '0;
      at_frame_start[stream] = open_below && state[stream].count[8:2] == '0;
      at_last[stream] = open_below && !state[stream].count[8] && state[stream].count[6:2] == '1;
      open_seen[stream] = state[stream].in_frame && state[stream].count != '0;
    end
  end

  always_comb begin
    logic [3:0] sum;        // dwords of the word in progress after the head
    logic       first;
    logic       frame_start;
    logic       last;
    logic       room_open;
    logic       seen;
    logic       in_frame;
    logic       full;
    logic       ends;
    logic       inner_word;
    sum = 4'(s2_fill) + 4'(s2_head_count);
    first = |(at_first & s2_select);
    frame_start = |(at_frame_start & s2_select);
    last = |(at_last & s2_select);
    room_open = |(open_room & s2_select);
    seen = |(open_seen & s2_select) || s2_head_count != '0;
    in_frame = |((open_room | open_seen) & s2_select);
    full = room_open && sum > 4'd3;
    ends = s2_first_kind != MARK_NONE;
    inner_word = s2_inner_end && !full && !(in_frame && ends && seen);
    chunk_next = s2_valid
      && ((first && (sum > 4'd3 || (ends && sum != '0)))
          || (full && last && ends && sum > 4'd4)
          || inner_word);
    chunk_next_start = s2_valid
      && ((frame_start && (sum > 4'd3 || (ends && sum != '0))) || inner_word);
    chunk_next_stream = s2_stream;
  end

  // REALIGNMENT
  // One select places every head dword straight at its slot behind the partial dwords. Slots past
  // the last dword stay zero, which the flush word relies on.

  logic [6:0][31:0] merged;
  logic [1:0][31:0] inner_dwords;
  logic [2:0][31:0] tail_dwords;
  logic [1:0]       inner_count;
  logic [1:0]       tail_count;

  always_comb begin
    logic [3:1][1:0] tail_rank;

    for (int slot = 0; slot < 7; slot++) begin
      merged[slot] = '0;
      if (slot < 3 && 2'(slot) < s2_fill) begin
        merged[slot] = current.partial[slot];
      end
      for (int position = slot < 3 ? 0 : slot - 3; position < 4; position++) begin
        if (s2_head_slot[position] == 3'(slot)) begin
          merged[slot] = merged[slot] | s2_dwords[position];
        end
      end
    end

    inner_count = 2'($countones(s2_inner_end_mask));
    inner_dwords[0] = s2_inner_end_mask[1] ? s2_dwords[1] : s2_inner_end_mask[2] ? s2_dwords[2] : '0;
    inner_dwords[1] = &s2_inner_end_mask ? s2_dwords[2] : '0;

    tail_count = 2'($countones(s2_tail_mask));
    for (int position = 1; position < 4; position++) begin
      tail_rank[position] = 2'($countones(s2_tail_mask & 3'((1 << (position - 1)) - 1)));
    end
    for (int slot = 0; slot < 3; slot++) begin
      tail_dwords[slot] = '0;
      for (int position = slot + 1; position < 4; position++) begin
        if (s2_tail_mask[position] && tail_rank[position] == 2'(slot)) begin
          tail_dwords[slot] = tail_dwords[slot] | s2_dwords[position];
        end
      end
    end
  end

  // FRAME UPDATE

  logic             room;
  logic [9:0]       total;
  logic [8:0]       end_count;
  logic             past_limit;
  logic             wraps;
  logic             completes;
  logic [31:0]      head_check;
  logic [31:0]      crc_fold;
  logic [31:0]      crc_next;
  logic             crc_ok;
  logic [15:0]      tag;
  logic             retransmit;
  logic             head_ends;
  logic             dwords_seen;
  logic             head_frame_end;
  logic             head_frame_drop;

  always_comb begin
    room = !(current.count[8] && current.count[7]);
    total = 10'(current.count) + 10'(s2_head_count);
    past_limit = total > 10'(MAX_FRAME_DWORDS);
    end_count = past_limit ? 9'(MAX_FRAME_DWORDS) : total[8:0];
    wraps = 3'(s2_fill) + s2_head_count > 3'd3;
    completes = room && wraps;

    // Frame dword 2 sits in slot 2 while the count is below 3, and dword 4 in slot 4 or slot 0.
    retransmit = current.retransmit;
    if (current.count <= 9'(HEADER_RETRANSMIT_DWORD) && total > 10'(HEADER_RETRANSMIT_DWORD)) begin
      retransmit = merged[HEADER_RETRANSMIT_DWORD][HEADER_RETRANSMIT_BIT];
    end
    tag = current.tag;
    if (current.count <= 9'(HEADER_TAG_DWORD) && total > 10'(HEADER_TAG_DWORD)) begin
      tag = current.count[2] ? merged[0][31:16] : merged[HEADER_TAG_DWORD][31:16];
    end

    head_ends = s2_first_kind != MARK_NONE;
    dwords_seen = current.count != '0 || s2_head_count != '0;
    head_frame_end = current.in_frame && head_ends && dwords_seen;
    head_frame_drop = current.in_frame && head_ends && !dwords_seen;

    // A frame that ends after n head dwords is good when the register and its head fold give the
    // residue taken back by n dwords. A frame end has at most three head dwords.
    head_check = s2_crc ^ s2_head_fold;
    case (s2_head_count)
      3'd0: crc_ok = head_check == residue_before(0);
      3'd1: crc_ok = head_check == residue_before(1);
      3'd2: crc_ok = head_check == residue_before(2);
      default: crc_ok = head_check == residue_before(3);
    endcase

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_fold[bit_index] = (s2_crc[bit_index] || !s2_crc_keep[bit_index / 8]) ^ s2_fold[bit_index];
    end

    // Each register bit takes the row of the matrix for its dword count, picked bit by bit, so the
    // count select sits at the leaves of one XOR tree rather than behind five.
    for (int row = 0; row < 32; row++) begin
      logic [31:0] mask;
      mask = (s2_advance[0] ? 32'(1) << row : '0)
        | (s2_advance[1] ? ADVANCE_1[row] : '0)
        | (s2_advance[2] ? ADVANCE_2[row] : '0)
        | (s2_advance[3] ? ADVANCE_3[row] : '0)
        | (s2_advance[4] ? ADVANCE_4[row] : '0);
      crc_next[row] = ^(crc_fold & mask);
    end
  end

  // NEXT STATE
  // Past 384 dwords the count keeps the dword position in the word, so the CRC stays word aligned.

  always_comb begin
    next = current;
    if (!head_ends) begin
      next.overlength = current.overlength || past_limit;
      next.count = past_limit ? {7'(MAX_FRAME_DWORDS / 4), total[1:0]} : total[8:0];
      next.partial = wraps ? merged[6:4] : merged[2:0];
      next.tag = tag;
      next.retransmit = retransmit;
    end else begin
      next.in_frame = s2_tail_open;
      next.overlength = 1'b0;
      next.count = 9'(tail_count);
      next.partial = tail_dwords;
      next.timestamp = ~s2_timestamp_n;
      next.tag = '0;
      next.retransmit = s2_tail_retransmit;
    end
    next.crc = crc_next;
    if (rst) begin
      next.in_frame = 1'b0;
    end
  end

  // WORDS AND FRAME END

  logic       full_word;
  logic       flush_word;
  logic       frame_end;
  logic [2:0] drops;
  logic [2:0] stray;

  always_comb begin
    full_word = current.in_frame && completes;
    flush_word = head_frame_end ? end_count[1:0] != 2'd0 : s2_inner_end;
    frame_end = head_frame_end || s2_inner_end;

    drops = 3'(s2_inner_drops) + 3'(head_frame_drop) + 3'(head_frame_end && s2_inner_end);
    stray = 3'(s2_inner_stray_eofs)
      + 3'(!current.in_frame && s2_first_kind == MARK_EOF)
      + 3'(s2_inner_stray_dword || (!current.in_frame && s2_head_count != '0));
  end

  // OUTPUT REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
      frame_end_valid <= 1'b0;
      frame_drops <= '0;
      evt_valid <= 1'b0;
      count_INVALID_STREAM <= 1'b0;
      count_INVALID_TYPE <= 1'b0;
      count_STRAY <= '0;
    end else begin
      word_valid <= s2_valid ? {full_word && flush_word, full_word || flush_word} : 2'b00;
      frame_end_valid <= s2_valid && frame_end;
      frame_drops <= s2_valid ? drops : 3'd0;
      evt_valid <= s2_valid && (frame_end || s2_prim != '0);
      count_INVALID_STREAM <= s1_invalid_stream;
      count_INVALID_TYPE <= s1_invalid_type;
      count_STRAY <= s2_valid ? stray : 3'd0;
    end
  end

  // The data outputs are registered inverted, which saves the inverter behind each flop.
  logic [3:0][31:0]  word_first_n;
  logic [2:0][31:0]  word_second_n;   // flush after a full word, from slots 4 to 6
  logic [1:0][6:0]   word_index_n;
  logic [8:0]        frame_end_dwords_n;
  logic [31:0]       frame_end_timestamp_n;
  logic [15:0]       evt_tag_n;

  // The word registers load only for a packet in stage 2, and the second word only where the packet
  // can end a frame past a full word. Both conditions come straight from stage 2 registers.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      word_first_n <= ~(full_word || head_frame_end ? merged[3:0] : {64'd0, inner_dwords});
      word_index_n[0] <= ~(full_word ? current.count[8:2] : head_frame_end ? end_count[8:2] : '0);
    end
    if (s2_valid && wraps && (s2_first_kind != MARK_NONE || s2_inner_end)) begin
      word_second_n <= ~merged[6:4];
      word_index_n[1] <= ~end_count[8:2];
    end
  end

  always_ff @(posedge clk) begin
    word_stream <= s2_stream;
    evt_prim <= s2_prim;
    if (head_frame_end) begin
      frame_end_dwords_n <= ~end_count;
      frame_end_crc_ok <= crc_ok;
      frame_end_short <= total < 10'(MIN_FRAME_DWORDS);
      frame_end_aborted <= s2_first_kind != MARK_EOF;
      frame_end_overlength <= current.overlength || past_limit;
      frame_end_timestamp_n <= ~current.timestamp;
      evt_frame_pos <= s2_first_position;
      evt_tag_n <= ~tag;
      evt_retransmit <= retransmit;
      // The tracker numbers only frames that ended with EOF and are long enough.
      evt_aborted <= s2_first_kind != MARK_EOF || total < 10'(MIN_FRAME_DWORDS);
    end else begin
      // A frame that fits inside one packet is short, so its CRC is not checked.
      frame_end_dwords_n <= ~9'(inner_count);
      frame_end_crc_ok <= 1'b0;
      frame_end_short <= 1'b1;
      frame_end_aborted <= s2_inner_end_aborted;
      frame_end_overlength <= 1'b0;
      frame_end_timestamp_n <= s2_timestamp_n;
      evt_frame_pos <= s2_inner_end_position;
      evt_tag_n <= '1;
      evt_retransmit <= 1'b0;
      evt_aborted <= 1'b1;
    end
  end

  assign word_data[0] = ~word_first_n;
  assign word_data[1] = {32'd0, ~word_second_n};
  assign word_index = ~word_index_n;
  assign frame_end_dwords = ~frame_end_dwords_n;
  assign frame_end_timestamp = ~frame_end_timestamp_n;
  assign evt_tag = ~evt_tag_n;

  // Outputs that always equal another register share it.
  assign frame_end_stream = word_stream;
  assign evt_stream = {2'(PORT), word_stream};
  assign evt_frame_end = frame_end_valid;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst && s2_valid) begin
      assert (current.count[1:0] == s2_fill && current.crc == s2_crc)
        else $error("state read ahead differs from the state on port %0d", PORT);
    end
  end

endmodule
