// Status FIFO of one port, with an input register and its oldest entry held in the output register.
module sfr_tracker_status #(
  parameter int DEPTH = 32,   // a power of two, besides the output register
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // INPUT
  // The new status comes late in its cycle and would reach every ring entry, so it is registered.
  logic             push_q;
  logic [WIDTH-1:0] push_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
    push_data_q <= push_data;
  end

  logic [DEPTH-1:0][WIDTH-1:0] ring;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_up;
  logic [POINTER_BITS:0]   count_down;
  logic refill;
  logic from_ring;
  logic into_ring;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  // The output register takes the oldest ring entry, or the new status when the ring is empty.
  assign refill = !out_valid || pop;
  assign from_ring = refill && count != '0;
  assign into_ring = push_q && !(refill && count == '0);

  // STORAGE
  always_ff @(posedge clk) begin
    if (into_ring) begin
      ring[write_pointer] <= push_data_q;
    end
    if (from_ring || (refill && push_q)) begin
      out_data <= from_ring ? ring[read_pointer] : push_data_q;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (into_ring) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_ring) begin
        read_pointer <= read_pointer + 1'b1;
      end
      // The pop comes late from reassembly, so it only picks one of the counts formed in advance.
      if (into_ring && !from_ring) begin
        count <= count_up;
      end else if (from_ring && !into_ring) begin
        count <= count_down;
      end
      if (refill) begin
        out_valid <= from_ring || push_q;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(into_ring && count == (POINTER_BITS + 1)'(DEPTH)))
        else $error("tracker status FIFO overflow");
      assert (!(pop && !out_valid))
        else $error("tracker status popped while empty");
    end
  end

endmodule
