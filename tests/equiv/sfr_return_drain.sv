// Return select and the four drain engines, cut at their ports, for checks at unit scope.
module sfr_return_drain
  import sfr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // RETURN SELECT
  input  logic [PORTS-1:0]                      rd_grant_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]       rd_grant_bank,
  input  logic [PORTS-1:0][TAG_BITS-1:0]        rd_grant_tag,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       bank_data,

  // DRAIN ENGINES
  input  logic [PORTS-1:0]                      rec_valid,
  input  logic [PORTS-1:0][RECORD_BITS-1:0]     rec_data,
  output logic [PORTS-1:0]                      rec_pop,
  output logic [PORTS-1:0]                      free_valid,
  output logic [PORTS-1:0][CHUNK_BITS-1:0]      free_chunk,
  output logic [PORTS-1:0]                      link_read_valid,
  output logic [PORTS-1:0][CHUNK_BITS-1:0]      link_read_chunk,
  input  logic [PORTS-1:0]                      link_read_done,
  input  logic [CHUNK_BITS-1:0]                 link_read_next,
  output logic [PORTS-1:0]                      rd_valid,
  output logic [PORTS-1:0][BANK_BITS-1:0]       rd_bank,
  output logic [PORTS-1:0][ROW_BITS-1:0]        rd_row,
  output logic [PORTS-1:0][TAG_BITS-1:0]        rd_tag,
  input  logic [PORTS-1:0]                      rd_accept,

  // DRAIN PORTS
  output logic                                  drain0_valid, drain1_valid, drain2_valid, drain3_valid,
  output logic [WORD_BITS-1:0]                  drain0_data, drain1_data, drain2_data, drain3_data,
  output logic [3:0]                            drain0_keep, drain1_keep, drain2_keep, drain3_keep,
  output logic                                  drain0_first, drain1_first, drain2_first, drain3_first,
  output logic                                  drain0_last, drain1_last, drain2_last, drain3_last,
  output logic [RECORD_BITS-1:0]                drain0_record, drain1_record, drain2_record, drain3_record,
  input  logic                                  drain0_ready, drain1_ready, drain2_ready, drain3_ready
);

  logic [PORTS-1:0]                  ret_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]    ret_tag;
  logic [PORTS-1:0][WORD_BITS-1:0]   ret_data;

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

  for (genvar p = 0; p < PORTS; p++) begin : g_port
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
  end

endmodule
