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

  // Register of a new frame after its first dwords, before their data term.
  localparam logic [31:0] PRESET_AFTER_1 = crc32_state(ZEROS_1, CRC_PRESET);
  localparam logic [31:0] PRESET_AFTER_2 = crc32_state(ZEROS_2, CRC_PRESET);
  localparam logic [31:0] PRESET_AFTER_3 = crc32_state(ZEROS_3, CRC_PRESET);

  // Kind of the first frame marker of a packet.
  localparam logic [1:0] MARK_NONE = 2'd0;
  localparam logic [1:0] MARK_SOF = 2'd1;
  localparam logic [1:0] MARK_EOF = 2'd2;
  localparam logic [1:0] MARK_END = 2'd3;   // connection end

  // PACKING HELPERS

  function automatic logic [2:0] ones_below(input logic [3:0] mask, input int position);
    logic [2:0] ones;
    ones = '0;
    for (int index = 0; index < position; index++) begin
      ones = ones + 3'(mask[index]);
    end
    return ones;
  endfunction

  function automatic logic [2:0] ones_above(input logic [3:0] mask, input int position);
    logic [2:0] ones;
    ones = '0;
    for (int index = position + 1; index < 4; index++) begin
      ones = ones + 3'(mask[index]);
    end
    return ones;
  endfunction

  // Selected dwords in line order from slot 0, zeros after them.
  function automatic logic [3:0][31:0] pack_left(input logic [3:0] mask, input logic [3:0][31:0] dwords);
    logic [3:0][31:0] packed_dwords;
    packed_dwords = '0;
    for (int position = 0; position < 4; position++) begin
      for (int slot = 0; slot <= position; slot++) begin
        if (mask[position] && ones_below(mask, position) == 3'(slot)) begin
          packed_dwords[slot] = packed_dwords[slot] | dwords[position];
        end
      end
    end
    return packed_dwords;
  endfunction

  // Selected dwords in line order ending at slot 3, zeros before them.
  function automatic logic [3:0][31:0] pack_right(input logic [3:0] mask, input logic [3:0][31:0] dwords);
    logic [3:0][31:0] packed_dwords;
    packed_dwords = '0;
    for (int position = 0; position < 4; position++) begin
      for (int slot = position; slot < 4; slot++) begin
        if (mask[position] && ones_above(mask, position) == 3'(3 - slot)) begin
          packed_dwords[slot] = packed_dwords[slot] | dwords[position];
        end
      end
    end
    return packed_dwords;
  endfunction

  // STREAM STATE TYPE

  typedef struct packed {
    logic             in_frame;
    logic             overlength;
    logic [8:0]       count;        // dwords so far, held at 384
    logic [31:0]      crc;
    logic [2:0][31:0] partial;      // dwords of the unfinished word, zeros after them
    logic [31:0]      timestamp;
    logic [15:0]      tag;
    logic             retransmit;
  } stream_state_t;

  stream_state_t state [STREAMS];
  stream_state_t next;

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
  logic [3:0] inner_end_mask;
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
            inner_end_mask = tail_mask;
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

  // STAGE 1 REGISTER

  logic             s1_valid;
  logic [4:0]       s1_stream;
  logic [3:0][31:0] s1_dwords;
  logic [31:0]      s1_timestamp;
  logic [3:0][2:0]  s1_prim;
  logic [3:0]       s1_head_mask;
  logic [1:0]       s1_first_kind;
  logic [1:0]       s1_first_position;
  logic             s1_inner_end;
  logic [1:0]       s1_inner_end_position;
  logic [3:0]       s1_inner_end_mask;
  logic             s1_inner_end_aborted;
  logic [1:0]       s1_inner_drops;
  logic [1:0]       s1_inner_stray_eofs;
  logic             s1_inner_stray_dword;
  logic             s1_tail_open;
  logic [3:0]       s1_tail_mask;
  logic             s1_invalid_stream;
  logic             s1_invalid_type;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_invalid_stream <= 1'b0;
      s1_invalid_type <= 1'b0;
    end else begin
      s1_valid <= carried;
      s1_invalid_stream <= live && in_type != TYPE_IDLE && !stream_ok;
      s1_invalid_type <= live && in_type == TYPE_RESERVED && stream_ok;
    end
  end

  always_ff @(posedge clk) begin
    s1_stream <= in_stream;
    s1_dwords <= in_dwords;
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
    s1_tail_mask <= tail_mask;
  end

  // DATA CRC
  // The head dwords get only their data term here, the state term is added in the stream stage.

  logic [2:0]  head_count;
  logic [31:0] head_crc_data;
  logic [1:0]  inner_count;
  logic [1:0]  tail_count;
  logic [31:0] tail_crc;
  logic        tail_retransmit;

  always_comb begin
    logic [31:0]      tail_crc_data;
    logic [3:0][31:0] tail_dwords;
    head_count = ones_below(s1_head_mask, 4);
    head_crc_data = crc32_data(pack_right(s1_head_mask, s1_dwords));
    inner_count = 2'(ones_below(s1_inner_end_mask, 4));

    // A frame opened in the packet holds at most three dwords of it.
    tail_count = 2'(ones_below(s1_tail_mask, 4));
    tail_crc_data = crc32_data(pack_right(s1_tail_mask, s1_dwords));
    case (tail_count)
      2'd0: tail_crc = CRC_PRESET;
      2'd1: tail_crc = PRESET_AFTER_1 ^ tail_crc_data;
      2'd2: tail_crc = PRESET_AFTER_2 ^ tail_crc_data;
      default: tail_crc = PRESET_AFTER_3 ^ tail_crc_data;
    endcase
    tail_dwords = pack_left(s1_tail_mask, s1_dwords);
    tail_retransmit = tail_count == 2'd3
      && tail_dwords[HEADER_RETRANSMIT_DWORD][HEADER_RETRANSMIT_BIT];
  end

  // STAGE 2 REGISTER

  logic             s2_valid;
  logic [4:0]       s2_stream;
  logic [3:0][31:0] s2_dwords;
  logic [31:0]      s2_timestamp;
  logic [3:0][2:0]  s2_prim;
  logic [1:0]       s2_first_kind;
  logic [1:0]       s2_first_position;
  logic [3:0]       s2_head_mask;
  logic [2:0]       s2_head_count;
  logic [31:0]      s2_head_crc_data;
  logic             s2_inner_end;
  logic [1:0]       s2_inner_end_position;
  logic             s2_inner_end_aborted;
  logic [3:0]       s2_inner_end_mask;
  logic [1:0]       s2_inner_count;
  logic [1:0]       s2_inner_drops;
  logic [1:0]       s2_inner_stray_eofs;
  logic             s2_inner_stray_dword;
  logic             s2_tail_open;
  logic [3:0]       s2_tail_mask;
  logic [1:0]       s2_tail_count;
  logic [31:0]      s2_tail_crc;
  logic             s2_tail_retransmit;
  logic [STREAMS-1:0] s2_select;
  stream_state_t    current;        // state of the stage 2 stream

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_stream <= s1_stream;
    s2_dwords <= s1_dwords;
    s2_timestamp <= s1_timestamp;
    s2_prim <= s1_prim;
    s2_first_kind <= s1_first_kind;
    s2_first_position <= s1_first_position;
    s2_head_mask <= s1_head_mask;
    s2_head_count <= head_count;
    s2_head_crc_data <= head_crc_data;
    s2_inner_end <= s1_inner_end;
    s2_inner_end_position <= s1_inner_end_position;
    s2_inner_end_aborted <= s1_inner_end_aborted;
    s2_inner_end_mask <= s1_inner_end_mask;
    s2_inner_count <= inner_count;
    s2_inner_drops <= s1_inner_drops;
    s2_inner_stray_eofs <= s1_inner_stray_eofs;
    s2_inner_stray_dword <= s1_inner_stray_dword;
    s2_tail_open <= s1_tail_open;
    s2_tail_mask <= s1_tail_mask;
    s2_tail_count <= tail_count;
    s2_tail_crc <= tail_crc;
    s2_tail_retransmit <= tail_retransmit;
    for (int stream = 0; stream < STREAMS; stream++) begin
      s2_select[stream] <= s1_valid && 3'(s1_stream[2:0]) == 3'(stream);
    end
  end

  // STREAM STATE
  // The state is read as a packet enters stage 2 and written back as it leaves, so only the packet in
  // stage 2 can be ahead of a read, and its next state is forwarded.

  always_ff @(posedge clk) begin
    stream_state_t read;
    read = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (3'(s1_stream[2:0]) == 3'(stream)) begin
        read = state[stream];
      end
    end
    if (s2_valid && s1_stream[2:0] == s2_stream[2:0]) begin
      read = next;
    end
    current <= read;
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

  // FRAME UPDATE

  logic [3:0][31:0] head_dwords;
  logic [1:0][31:0] inner_dwords;
  logic [2:0][31:0] tail_dwords;
  logic [1:0]       fill;
  logic             room;
  logic [9:0]       total;
  logic [8:0]       end_count;
  logic             past_limit;
  logic             wraps;
  logic             completes;
  logic [6:0][31:0] merged;
  logic [31:0]      head_crc;
  logic [15:0]      tag;
  logic             retransmit;
  logic             head_ends;
  logic             head_frame_end;
  logic             head_frame_drop;

  always_comb begin
    head_dwords = pack_left(s2_head_mask, s2_dwords);
    inner_dwords = 64'(pack_left(s2_inner_end_mask, s2_dwords));
    tail_dwords = 96'(pack_left(s2_tail_mask, s2_dwords));

    fill = current.count[1:0];
    room = !(current.count[8] && current.count[7]);
    total = 10'(current.count) + 10'(s2_head_count);
    past_limit = total > 10'(MAX_FRAME_DWORDS);
    end_count = past_limit ? 9'(MAX_FRAME_DWORDS) : total[8:0];
    wraps = 3'(fill) + s2_head_count >= 3'd4;
    completes = room && wraps;

    for (int slot = 0; slot < 7; slot++) begin
      merged[slot] = '0;
      for (int offset = 0; offset < 4; offset++) begin
        if (fill == 2'(offset)) begin
          if (slot < offset) begin
            merged[slot] = current.partial[slot];
          end else if (slot - offset < 4) begin
            merged[slot] = head_dwords[slot - offset];
          end
        end
      end
    end

    case (s2_head_count)
      3'd0: head_crc = current.crc;
      3'd1: head_crc = crc32_state(ZEROS_1, current.crc);
      3'd2: head_crc = crc32_state(ZEROS_2, current.crc);
      3'd3: head_crc = crc32_state(ZEROS_3, current.crc);
      default: head_crc = crc32_state(ZEROS_4, current.crc);
    endcase
    head_crc = head_crc ^ s2_head_crc_data;

    tag = current.tag;
    retransmit = current.retransmit;
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) < s2_head_count) begin
        if (slot <= HEADER_RETRANSMIT_DWORD
            && current.count == 9'(HEADER_RETRANSMIT_DWORD - slot)) begin
          retransmit = head_dwords[slot][HEADER_RETRANSMIT_BIT];
        end
        if (current.count == 9'(HEADER_TAG_DWORD - slot)) begin
          tag = head_dwords[slot][31:16];
        end
      end
    end

    head_ends = s2_first_kind != MARK_NONE;
    head_frame_end = current.in_frame && head_ends && total != '0;
    head_frame_drop = current.in_frame && head_ends && total == '0;
  end

  // NEXT STATE

  always_comb begin
    next = current;
    if (!head_ends) begin
      next.overlength = current.overlength || past_limit;
      next.count = end_count;
      next.crc = head_crc;
      next.partial = wraps ? merged[6:4] : merged[2:0];
      next.tag = tag;
      next.retransmit = retransmit;
    end else begin
      next.in_frame = s2_tail_open;
      next.overlength = 1'b0;
      next.count = 9'(s2_tail_count);
      next.crc = s2_tail_crc;
      next.partial = tail_dwords;
      next.timestamp = s2_timestamp;
      next.tag = '0;
      next.retransmit = s2_tail_retransmit;
    end
    if (rst) begin
      next.in_frame = 1'b0;
    end
  end

  // WORDS AND FRAME END

  logic             full_word;
  logic             flush_word;
  logic [3:0][31:0] flush_data;
  logic [6:0]       flush_index;
  logic             frame_end;
  logic [2:0]       drops;
  logic [2:0]       stray;

  always_comb begin
    full_word = current.in_frame && completes;
    if (head_frame_end) begin
      flush_word = end_count[1:0] != 2'd0;
      flush_data = {32'd0, wraps ? merged[6:4] : merged[2:0]};
      flush_index = end_count[8:2];
    end else begin
      flush_word = s2_inner_end;
      flush_data = {64'd0, inner_dwords};
      flush_index = '0;
    end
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
      evt_frame_end <= 1'b0;
      count_INVALID_STREAM <= 1'b0;
      count_INVALID_TYPE <= 1'b0;
      count_STRAY <= '0;
    end else begin
      word_valid <= s2_valid ? {full_word && flush_word, full_word || flush_word} : 2'b00;
      frame_end_valid <= s2_valid && frame_end;
      frame_drops <= s2_valid ? drops : 3'd0;
      evt_valid <= s2_valid && (frame_end || s2_prim != '0);
      evt_frame_end <= s2_valid && frame_end;
      count_INVALID_STREAM <= s1_invalid_stream;
      count_INVALID_TYPE <= s1_invalid_type;
      count_STRAY <= s2_valid ? stray : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    word_stream <= s2_stream[2:0];
    word_data[0] <= full_word ? merged[3:0] : flush_data;
    word_index[0] <= full_word ? current.count[8:2] : flush_index;
    word_data[1] <= flush_data;
    word_index[1] <= flush_index;
    frame_end_stream <= s2_stream[2:0];
    evt_stream <= s2_stream;
    evt_prim <= s2_prim;
    if (head_frame_end) begin
      frame_end_dwords <= end_count;
      frame_end_crc_ok <= head_crc == CRC_RESIDUE;
      frame_end_short <= total < 10'(MIN_FRAME_DWORDS);
      frame_end_aborted <= s2_first_kind != MARK_EOF;
      frame_end_overlength <= current.overlength || past_limit;
      frame_end_timestamp <= current.timestamp;
      evt_frame_pos <= s2_first_position;
      evt_tag <= tag;
      evt_retransmit <= retransmit;
      // The tracker numbers only frames that ended with EOF and are long enough.
      evt_aborted <= s2_first_kind != MARK_EOF || total < 10'(MIN_FRAME_DWORDS);
    end else begin
      // A frame that fits inside one packet is short, so its CRC is not checked.
      frame_end_dwords <= 9'(s2_inner_count);
      frame_end_crc_ok <= 1'b0;
      frame_end_short <= 1'b1;
      frame_end_aborted <= s2_inner_end_aborted;
      frame_end_overlength <= 1'b0;
      frame_end_timestamp <= s2_timestamp;
      evt_frame_pos <= s2_inner_end_position;
      evt_tag <= '0;
      evt_retransmit <= 1'b0;
      evt_aborted <= 1'b1;
    end
  end

endmodule
