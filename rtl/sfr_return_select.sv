// Read return path: per reader, a registered select in each bank column, then the column select.
module sfr_return_select
  import sfr_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,

  input  logic [PORTS-1:0]                            rd_grant_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]             rd_grant_bank,
  input  logic [PORTS-1:0][TAG_BITS-1:0]              rd_grant_tag,

  input  logic [BANKS-1:0][WORD_BITS-1:0]             bank_data,

  output logic [PORTS-1:0]                            ret_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]              ret_tag,
  output logic [PORTS-1:0][WORD_BITS-1:0]             ret_data
);

  localparam int COLUMNS = 4;
  localparam int COLUMN_BANKS = BANKS / COLUMNS;

  // MACRO EDGE STAGE
  // The selects are registered once per column, so each column's copy is placed below it.
  logic [PORTS-1:0][COLUMNS-1:0][COLUMN_BANKS-1:0]    select_bank;      // one-hot bank in the column
  logic [PORTS-1:0]                                   select_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]                     select_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_bank <= '0;
      select_valid <= '0;
    end else begin
      for (int r = 0; r < PORTS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          for (int k = 0; k < COLUMN_BANKS; k++)
            select_bank[r][c][k] <= rd_grant_valid[r] && rd_grant_bank[r] == BANK_BITS'(COLUMN_BANKS * c + k);
        end
      end
      select_valid <= rd_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_tag <= rd_grant_tag;
  end

  // COLUMN SELECT REGISTERS
  // A column register that selects no bank holds zero, so the column select is an OR. It loads only
  // while its column is selected and once after, to clear, which keeps its clock gated on most edges.
  logic [PORTS-1:0][COLUMNS-1:0][WORD_BITS-1:0]       column_data;
  logic [PORTS-1:0][COLUMNS-1:0]                      column_held;      // selected on the last edge
  logic [PORTS-1:0]                                   return_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]                     return_tag;

  // Reset sets every column as held, so the first edge after it clears the column registers.
  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      for (int c = 0; c < COLUMNS; c++)
        column_held[r][c] <= rst || select_bank[r][c] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      return_valid <= '0;
    else
      return_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic [WORD_BITS-1:0] word;
        word = '0;
        for (int k = 0; k < COLUMN_BANKS; k++)
          word |= select_bank[r][c][k] ? bank_data[COLUMN_BANKS * c + k] : '0;
        if (select_bank[r][c] != '0 || column_held[r][c])
          column_data[r][c] <= word;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= select_tag;
  end

  // COLUMN SELECT
  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      ret_data[r] = '0;
      for (int c = 0; c < COLUMNS; c++)
        ret_data[r] |= column_data[r][c];
    end
  end

  assign ret_valid = return_valid;
  assign ret_tag = return_tag;

endmodule
