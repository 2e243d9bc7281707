// Chunk forecast check, bound into the unpacker units.
module sfr_tb_forecast_check #(
  parameter int PORT = 0
) (
  input logic            clk,
  input logic            rst,
  input logic            chunk_next,
  input logic            chunk_next_start,
  input logic [2:0]      chunk_next_stream,
  input logic [1:0]      word_valid,
  input logic [2:0]      word_stream,
  input logic [1:0][6:0] word_index
);

  bit       armed = 0;
  bit       forecast = 0;
  bit       forecast_start = 0;
  bit [2:0] forecast_stream = '0;
  int       cycle = 0;

  always @(posedge clk) begin
    if (armed && rst === 1'b0) begin
      bit starts;
      bit first;
      starts = (word_valid[0] && word_index[0][4:0] == '0) || (word_valid[1] && word_index[1][4:0] == '0);
      first = word_valid[0] && word_index[0] == '0;
      if (forecast != starts || forecast_start != first || (starts && forecast_stream != word_stream)) begin
        $error("chunk forecast of port %0d at cycle %0d out of reset: forecast %0d, first %0d, stream %0d; words %b at %0d and %0d on stream %0d",
               PORT, cycle, forecast, forecast_start, forecast_stream, word_valid, word_index[0],
               word_index[1], word_stream);
      end
    end
    cycle <= rst === 1'b0 ? cycle + 1 : 0;
    armed <= rst === 1'b0;
    forecast <= chunk_next === 1'b1;
    forecast_start <= chunk_next_start === 1'b1;
    forecast_stream <= chunk_next_stream;
  end

endmodule

bind sfr_unpacker sfr_tb_forecast_check #(.PORT(PORT)) u_forecast_check (
  .clk(clk), .rst(rst), .chunk_next(chunk_next), .chunk_next_start(chunk_next_start),
  .chunk_next_stream(chunk_next_stream), .word_valid(word_valid), .word_stream(word_stream),
  .word_index(word_index)
);
