// Periconia-SFR top: SAS SSP frame reassembly, retry tracking and drain for four ingress ports.
module periconia_sfr
  import sfr_pkg::*;
#(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,

  // INGRESS
  input  logic         ingress0_valid,
  input  logic [1:0]   ingress0_type,
  input  logic [127:0] ingress0_payload,
  input  logic [4:0]   ingress0_stream,
  input  logic         ingress1_valid,
  input  logic [1:0]   ingress1_type,
  input  logic [127:0] ingress1_payload,
  input  logic [4:0]   ingress1_stream,
  input  logic         ingress2_valid,
  input  logic [1:0]   ingress2_type,
  input  logic [127:0] ingress2_payload,
  input  logic [4:0]   ingress2_stream,
  input  logic         ingress3_valid,
  input  logic [1:0]   ingress3_type,
  input  logic [127:0] ingress3_payload,
  input  logic [4:0]   ingress3_stream,

  // DRAIN
  output logic         drain0_valid,
  output logic [127:0] drain0_data,
  output logic [3:0]   drain0_keep,
  output logic         drain0_first,
  output logic         drain0_last,
  output logic [63:0]  drain0_record,
  input  logic         drain0_ready,
  output logic         drain1_valid,
  output logic [127:0] drain1_data,
  output logic [3:0]   drain1_keep,
  output logic         drain1_first,
  output logic         drain1_last,
  output logic [63:0]  drain1_record,
  input  logic         drain1_ready,
  output logic         drain2_valid,
  output logic [127:0] drain2_data,
  output logic [3:0]   drain2_keep,
  output logic         drain2_first,
  output logic         drain2_last,
  output logic [63:0]  drain2_record,
  input  logic         drain2_ready,
  output logic         drain3_valid,
  output logic [127:0] drain3_data,
  output logic [3:0]   drain3_keep,
  output logic         drain3_first,
  output logic         drain3_last,
  output logic [63:0]  drain3_record,
  input  logic         drain3_ready,

  // TIME BASE
  input  logic [31:0]  timebase,

  // AXI4-LITE SLAVE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int STREAMS = LANES / 2;
  localparam int INCREMENT_BITS = 4;

  // CLOCKS AND RESETS
  logic axi_clk;
  logic axi_edge_next;
  logic rst;
  logic control_reset;
  logic control_hold;
  logic control_quiet;

  sfr_clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .control_quiet(control_quiet),
    .axi_clk      (axi_clk),
    .forwarded_clk(axi_clk_out),
    .axi_edge_next(axi_edge_next),
    .core_reset   (rst),
    .control_reset(control_reset),
    .control_hold (control_hold)
  );

  // Scan chains are stitched by the flow, so the RTL only reserves the ports.
  assign scan_out = '0;

  // TIME BASE REGISTER
  logic [31:0] timebase_q;

  always_ff @(posedge clk) begin
    timebase_q <= timebase;
  end

  // PORT BUSES
  logic [PORTS-1:0]        ingress_valid;
  logic [PORTS-1:0][1:0]   ingress_type;
  logic [PORTS-1:0][127:0] ingress_payload;
  logic [PORTS-1:0][4:0]   ingress_stream;

  assign ingress_valid = {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
  assign ingress_type = {ingress3_type, ingress2_type, ingress1_type, ingress0_type};
  assign ingress_payload = {ingress3_payload, ingress2_payload, ingress1_payload, ingress0_payload};
  assign ingress_stream = {ingress3_stream, ingress2_stream, ingress1_stream, ingress0_stream};

  logic [PORTS-1:0]                  drain_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]   drain_data;
  logic [PORTS-1:0][3:0]             drain_keep;
  logic [PORTS-1:0]                  drain_first;
  logic [PORTS-1:0]                  drain_last;
  logic [PORTS-1:0][RECORD_BITS-1:0] drain_record;
  logic [PORTS-1:0]                  drain_ready;

  assign {drain3_valid, drain2_valid, drain1_valid, drain0_valid} = drain_valid;
  assign {drain3_data, drain2_data, drain1_data, drain0_data} = drain_data;
  assign {drain3_keep, drain2_keep, drain1_keep, drain0_keep} = drain_keep;
  assign {drain3_first, drain2_first, drain1_first, drain0_first} = drain_first;
  assign {drain3_last, drain2_last, drain1_last, drain0_last} = drain_last;
  assign {drain3_record, drain2_record, drain1_record, drain0_record} = drain_record;
  assign drain_ready = {drain3_ready, drain2_ready, drain1_ready, drain0_ready};

  // CONFIGURATION
  logic [PORTS-1:0] port_enable;
  logic [15:0]      timeout;

  // UNPACKER TO REASSEMBLY
  logic [PORTS-1:0][1:0]        word_valid;
  logic [PORTS-1:0][2:0]        word_stream;
  logic [PORTS-1:0][1:0][127:0] word_data;
  logic [PORTS-1:0][1:0][6:0]   word_index;
  logic [PORTS-1:0]             frame_end_valid;
  logic [PORTS-1:0][2:0]        frame_end_stream;
  logic [PORTS-1:0][8:0]        frame_end_dwords;
  logic [PORTS-1:0]             frame_end_crc_ok;
  logic [PORTS-1:0]             frame_end_short;
  logic [PORTS-1:0]             frame_end_aborted;
  logic [PORTS-1:0]             frame_end_overlength;
  logic [PORTS-1:0][31:0]       frame_end_timestamp;
  logic [PORTS-1:0][2:0]        frame_drops;

  // UNPACKER TO RETRY TRACKER
  logic [PORTS-1:0]           evt_valid;
  logic [PORTS-1:0][4:0]      evt_stream;
  logic [PORTS-1:0][3:0][2:0] evt_prim;
  logic [PORTS-1:0]           evt_frame_end;
  logic [PORTS-1:0][1:0]      evt_frame_pos;
  logic [PORTS-1:0][15:0]     evt_tag;
  logic [PORTS-1:0]           evt_retransmit;
  logic [PORTS-1:0]           evt_aborted;

  // RETRY TRACKER TO REASSEMBLY
  logic [PORTS-1:0]       status_valid;
  logic [PORTS-1:0][9:0]  status;
  logic [PORTS-1:0]       status_pop;

  // CHUNK POOL
  logic [PORTS-1:0]                 alloc_valid;
  logic [PORTS-1:0][CHUNK_BITS-1:0] alloc_chunk;
  logic [PORTS-1:0]                 alloc_take;
  logic [PORTS-1:0]                 chunk_next;
  logic [PORTS-1:0]                 chunk_next_start;
  logic [PORTS-1:0][2:0]            chunk_next_stream;
  logic [PORTS-1:0]                 chunk_need;
  logic [PORTS-1:0]                 link_write;
  logic [PORTS-1:0][CHUNK_BITS-1:0] link_from;
  logic [PORTS-1:0][CHUNK_BITS-1:0] link_to;
  logic [PORTS-1:0]                 free_valid;
  logic [PORTS-1:0][CHUNK_BITS-1:0] free_chunk;
  logic [PORTS-1:0]                 link_read_valid;
  logic [PORTS-1:0][CHUNK_BITS-1:0] link_read_chunk;
  logic [PORTS-1:0]                 link_read_done;
  logic [CHUNK_BITS-1:0]            link_read_next;
  logic [7:0]                       free_count;

  // WRITERS
  logic [PORTS-1:0]                wr_valid;
  logic [PORTS-1:0][BANK_BITS-1:0] wr_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]  wr_row;
  logic [PORTS-1:0][WORD_BITS-1:0] wr_data;
  logic [PORTS-1:0][2:0]           wr_stream;
  logic [PORTS-1:0]                wr_accept;
  logic [PORTS-1:0][STREAMS-1:0]   wr_pending;

  // READERS
  logic [PORTS-1:0]                rd_valid;
  logic [PORTS-1:0][BANK_BITS-1:0] rd_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]  rd_row;
  logic [PORTS-1:0][TAG_BITS-1:0]  rd_tag;
  logic [PORTS-1:0]                rd_accept;

  // BANK ACCESS
  logic [BANKS-1:0]                bank_read;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_read_row;
  logic [BANKS-1:0][2:0]           bank_write_sel;
  logic [PORTS-1:0]                wbus_valid;
  logic [PORTS-1:0][ROW_BITS-1:0]  wbus_row;
  logic [PORTS-1:0][WORD_BITS-1:0] wbus_data;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  // READ RETURN
  logic [PORTS-1:0]                rd_grant_valid;
  logic [PORTS-1:0][BANK_BITS-1:0] rd_grant_bank;
  logic [PORTS-1:0][TAG_BITS-1:0]  rd_grant_tag;
  logic [PORTS-1:0]                ret_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]  ret_tag;
  logic [PORTS-1:0][WORD_BITS-1:0] ret_data;

  // RECORDS
  logic [PORTS-1:0]                  rec_push;
  logic [PORTS-1:0][RECORD_BITS-1:0] rec_push_data;
  logic [PORTS-1:0]                  rec_valid;
  logic [PORTS-1:0][RECORD_BITS-1:0] rec_data;
  logic [PORTS-1:0]                  rec_pop;

  // EVENT COUNTS
  logic [PORTS-1:0][COUNTERS-1:0][INCREMENT_BITS-1:0] count_increment;

  // PER-PORT UNITS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic       count_invalid_stream;
    logic       count_invalid_type;
    logic [2:0] count_stray;
    logic       count_frames;
    logic       count_crc_error;
    logic       count_truncated;
    logic [2:0] count_dropped_frame;
    logic [1:0] count_writer_overflow;
    logic [1:0] count_pool_empty;

    sfr_unpacker #(
      .PORT (p),
      .LANES(LANES)
    ) u_unpacker (
      .clk                 (clk),
      .rst                 (rst),
      .test_mode           (test_mode),
      .port_enable         (port_enable[p]),
      .timebase            (timebase_q),
      .ingress_valid       (ingress_valid[p]),
      .ingress_type        (ingress_type[p]),
      .ingress_payload     (ingress_payload[p]),
      .ingress_stream      (ingress_stream[p]),
      .word_valid          (word_valid[p]),
      .word_stream         (word_stream[p]),
      .word_data           (word_data[p]),
      .word_index          (word_index[p]),
      .frame_end_valid     (frame_end_valid[p]),
      .frame_end_stream    (frame_end_stream[p]),
      .frame_end_dwords    (frame_end_dwords[p]),
      .frame_end_crc_ok    (frame_end_crc_ok[p]),
      .frame_end_short     (frame_end_short[p]),
      .frame_end_aborted   (frame_end_aborted[p]),
      .frame_end_overlength(frame_end_overlength[p]),
      .frame_end_timestamp (frame_end_timestamp[p]),
      .frame_drops         (frame_drops[p]),
      .chunk_next          (chunk_next[p]),
      .chunk_next_start    (chunk_next_start[p]),
      .chunk_next_stream   (chunk_next_stream[p]),
      .evt_valid           (evt_valid[p]),
      .evt_stream          (evt_stream[p]),
      .evt_prim            (evt_prim[p]),
      .evt_frame_end       (evt_frame_end[p]),
      .evt_frame_pos       (evt_frame_pos[p]),
      .evt_tag             (evt_tag[p]),
      .evt_retransmit      (evt_retransmit[p]),
      .evt_aborted         (evt_aborted[p]),
      .count_INVALID_STREAM(count_invalid_stream),
      .count_INVALID_TYPE  (count_invalid_type),
      .count_STRAY         (count_stray)
    );

    sfr_reassembly #(
      .PORT (p),
      .LANES(LANES)
    ) u_reassembly (
      .clk                  (clk),
      .rst                  (rst),
      .test_mode            (test_mode),
      .word_valid           (word_valid[p]),
      .word_stream          (word_stream[p]),
      .word_data            (word_data[p]),
      .word_index           (word_index[p]),
      .frame_end_valid      (frame_end_valid[p]),
      .frame_end_stream     (frame_end_stream[p]),
      .frame_end_dwords     (frame_end_dwords[p]),
      .frame_end_crc_ok     (frame_end_crc_ok[p]),
      .frame_end_short      (frame_end_short[p]),
      .frame_end_aborted    (frame_end_aborted[p]),
      .frame_end_overlength (frame_end_overlength[p]),
      .frame_end_timestamp  (frame_end_timestamp[p]),
      .frame_drops          (frame_drops[p]),
      .status_valid         (status_valid[p]),
      .status               (status[p]),
      .status_pop           (status_pop[p]),
      .chunk_next           (chunk_next[p]),
      .chunk_next_start     (chunk_next_start[p]),
      .chunk_next_stream    (chunk_next_stream[p]),
      .chunk_need           (chunk_need[p]),
      .alloc_valid          (alloc_valid[p]),
      .alloc_chunk          (alloc_chunk[p]),
      .alloc_take           (alloc_take[p]),
      .link_write           (link_write[p]),
      .link_from            (link_from[p]),
      .link_to              (link_to[p]),
      .wr_valid             (wr_valid[p]),
      .wr_bank              (wr_bank[p]),
      .wr_row               (wr_row[p]),
      .wr_data              (wr_data[p]),
      .wr_stream            (wr_stream[p]),
      .wr_accept            (wr_accept[p]),
      .wr_pending           (wr_pending[p]),
      .rec_push             (rec_push[p]),
      .rec_data             (rec_push_data[p]),
      .count_FRAMES         (count_frames),
      .count_CRC_ERROR      (count_crc_error),
      .count_TRUNCATED      (count_truncated),
      .count_DROPPED_FRAME  (count_dropped_frame),
      .count_WRITER_OVERFLOW(count_writer_overflow),
      .count_POOL_EMPTY     (count_pool_empty)
    );

    sfr_record_queue u_record_queue (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .rec_push     (rec_push[p]),
      .rec_push_data(rec_push_data[p]),
      .rec_valid    (rec_valid[p]),
      .rec_data     (rec_data[p]),
      .rec_pop      (rec_pop[p])
    );

    sfr_drain_engine u_drain_engine (
      .clk            (clk),
      .rst            (rst),
      .rec_valid      (rec_valid[p]),
      .rec_data       (rec_data[p]),
      .rec_pop        (rec_pop[p]),
      .free_valid     (free_valid[p]),
      .free_chunk     (free_chunk[p]),
      .link_read_valid(link_read_valid[p]),
      .link_read_chunk(link_read_chunk[p]),
      .link_read_done (link_read_done[p]),
      .link_read_next (link_read_next),
      .rd_valid       (rd_valid[p]),
      .rd_bank        (rd_bank[p]),
      .rd_row         (rd_row[p]),
      .rd_tag         (rd_tag[p]),
      .rd_accept      (rd_accept[p]),
      .ret_valid      (ret_valid[p]),
      .ret_tag        (ret_tag[p]),
      .ret_data       (ret_data[p]),
      .drain_valid    (drain_valid[p]),
      .drain_data     (drain_data[p]),
      .drain_keep     (drain_keep[p]),
      .drain_first    (drain_first[p]),
      .drain_last     (drain_last[p]),
      .drain_record   (drain_record[p]),
      .drain_ready    (drain_ready[p])
    );

    // INGRESS AND BUFFER COUNTS
    assign count_increment[p][CNT_FRAMES] = INCREMENT_BITS'(count_frames);
    assign count_increment[p][CNT_CRC_ERROR] = INCREMENT_BITS'(count_crc_error);
    assign count_increment[p][CNT_TRUNCATED] = INCREMENT_BITS'(count_truncated);
    assign count_increment[p][CNT_DROPPED_FRAME] = INCREMENT_BITS'(count_dropped_frame);
    assign count_increment[p][CNT_INVALID_STREAM] = INCREMENT_BITS'(count_invalid_stream);
    assign count_increment[p][CNT_INVALID_TYPE] = INCREMENT_BITS'(count_invalid_type);
    assign count_increment[p][CNT_STRAY] = INCREMENT_BITS'(count_stray);
    assign count_increment[p][CNT_WRITER_OVERFLOW] = INCREMENT_BITS'(count_writer_overflow);
    assign count_increment[p][CNT_POOL_EMPTY] = INCREMENT_BITS'(count_pool_empty);
  end

  // RETRY TRACKER
  logic [PORTS-1:0][2:0] count_unexpected_ack_nak;
  logic [PORTS-1:0][2:0] count_nak;
  logic [PORTS-1:0][3:0] count_timeout;
  logic [PORTS-1:0]      count_window_overflow;
  logic [PORTS-1:0]      count_credit_underflow;
  logic [PORTS-1:0]      count_unknown_original;
  logic [PORTS-1:0]      count_retransmission;
  logic [PORTS-1:0][3:0] count_unacked_at_close;

  sfr_retry_tracker #(
    .LANES(LANES)
  ) u_retry_tracker (
    .clk                       (clk),
    .rst                       (rst),
    .test_mode                 (test_mode),
    .timebase                  (timebase_q),
    .timeout                   (timeout),
    .evt_valid                 (evt_valid),
    .evt_stream                (evt_stream),
    .evt_prim                  (evt_prim),
    .evt_frame_end             (evt_frame_end),
    .evt_frame_pos             (evt_frame_pos),
    .evt_tag                   (evt_tag),
    .evt_retransmit            (evt_retransmit),
    .evt_aborted               (evt_aborted),
    .status_valid              (status_valid),
    .status                    (status),
    .status_pop                (status_pop),
    .count_UNEXPECTED_ACK_NAK  (count_unexpected_ack_nak),
    .count_NAK                 (count_nak),
    .count_TIMEOUT             (count_timeout),
    .count_WINDOW_OVERFLOW     (count_window_overflow),
    .count_CREDIT_UNDERFLOW    (count_credit_underflow),
    .count_UNKNOWN_ORIGINAL    (count_unknown_original),
    .count_RETRANSMISSION      (count_retransmission),
    .count_UNACKED_AT_CLOSE    (count_unacked_at_close)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_tracker_count
    assign count_increment[p][CNT_UNEXPECTED_ACK_NAK] = INCREMENT_BITS'(count_unexpected_ack_nak[p]);
    assign count_increment[p][CNT_NAK] = INCREMENT_BITS'(count_nak[p]);
    assign count_increment[p][CNT_TIMEOUT] = INCREMENT_BITS'(count_timeout[p]);
    assign count_increment[p][CNT_WINDOW_OVERFLOW] = INCREMENT_BITS'(count_window_overflow[p]);
    assign count_increment[p][CNT_CREDIT_UNDERFLOW] = INCREMENT_BITS'(count_credit_underflow[p]);
    assign count_increment[p][CNT_UNKNOWN_ORIGINAL] = INCREMENT_BITS'(count_unknown_original[p]);
    assign count_increment[p][CNT_RETRANSMISSION] = INCREMENT_BITS'(count_retransmission[p]);
    assign count_increment[p][CNT_UNACKED_AT_CLOSE] = INCREMENT_BITS'(count_unacked_at_close[p]);
  end

  // CHUNK POOL
  sfr_chunk_pool u_chunk_pool (
    .clk            (clk),
    .rst            (rst),
    .alloc_valid    (alloc_valid),
    .alloc_chunk    (alloc_chunk),
    .alloc_take     (alloc_take),
    .chunk_need     (chunk_need),
    .link_write     (link_write),
    .link_from      (link_from),
    .link_to        (link_to),
    .free_valid     (free_valid),
    .free_chunk     (free_chunk),
    .link_read_valid(link_read_valid),
    .link_read_chunk(link_read_chunk),
    .link_read_done (link_read_done),
    .link_read_next (link_read_next),
    .free_count     (free_count)
  );

  // BANK SCHEDULER
  sfr_bank_scheduler #(
    .LANES(LANES)
  ) u_bank_scheduler (
    .clk           (clk),
    .rst           (rst),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_stream     (wr_stream),
    .wr_accept     (wr_accept),
    .wr_pending    (wr_pending),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_tag        (rd_tag),
    .rd_accept     (rd_accept),
    .bank_read     (bank_read),
    .bank_read_row (bank_read_row),
    .bank_write_sel(bank_write_sel),
    .wbus_valid    (wbus_valid),
    .wbus_row      (wbus_row),
    .wbus_data     (wbus_data),
    .rd_grant_valid(rd_grant_valid),
    .rd_grant_bank (rd_grant_bank),
    .rd_grant_tag  (rd_grant_tag)
  );

  // BUFFER BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sfr_buffer_bank u_buffer_bank (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .bank_read     (bank_read[b]),
      .bank_read_row (bank_read_row[b]),
      .bank_write_sel(bank_write_sel[b]),
      .wbus_row      (wbus_row),
      .wbus_data     (wbus_data),
      .bank_data     (bank_data[b])
    );
  end

  // RETURN SELECT
  sfr_return_select u_return_select (
    .clk           (clk),
    .rst           (rst),
    .rd_grant_valid(rd_grant_valid),
    .rd_grant_bank (rd_grant_bank),
    .rd_grant_tag  (rd_grant_tag),
    .bank_data     (bank_data),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data)
  );

  // CONTROL REGISTERS
  sfr_control_regs #(
    .LANES         (LANES),
    .INCREMENT_BITS(INCREMENT_BITS)
  ) u_control_regs (
    .clk            (clk),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .core_reset     (rst),
    .control_reset  (control_reset),
    .control_hold   (control_hold),
    .axi_edge_next  (axi_edge_next),
    .control_quiet  (control_quiet),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .port_enable    (port_enable),
    .timeout        (timeout),
    .free_chunks    (free_count),
    .count_increment(count_increment)
  );

endmodule
