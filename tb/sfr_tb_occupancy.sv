// Slot and writer queue occupancy, bound into the scheduler and the reassembly units.
package sfr_tb_occupancy_pkg;
  bit dropped;          // a writer queue has dropped a word
  int trace_from = -1;  // cycle out of reset from which every cycle is printed
  int trace_to = -1;
endpackage

module sfr_tb_slot_occupancy
  import sfr_tb_occupancy_pkg::*;
#(
  parameter int PORTS = 4,
  parameter int SLOTS = 4
) (
  input logic                                 clk,
  input logic                                 rst,
  input logic [1:0][PORTS-1:0][SLOTS-1:0]     slot_valid,
  input logic [1:0][PORTS-1:0][SLOTS-1:0][3:0] slot_bank,
  input logic [1:0][PORTS-1:0][SLOTS-1:0]     grant_slot,
  input logic [PORTS-1:0]                     wr_valid,
  input logic [PORTS-1:0]                     wr_accept
);

  int unsigned cycles;
  int unsigned write_slots [PORTS][SLOTS+1];
  int unsigned read_slots [PORTS][SLOTS+1];
  int unsigned stalls [PORTS];
  int unsigned full_runs [PORTS];
  int unsigned full_run [PORTS];
  bit reported;

  initial begin
    cycles = 0;
    reported = 0;
    if ($value$plusargs("occupancy_trace=%d", trace_from)) begin
      trace_to = trace_from;
      trace_from = trace_from > 40 ? trace_from - 40 : 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      stalls[port] = 0;
      full_runs[port] = 0;
      full_run[port] = 0;
      for (int bin = 0; bin <= SLOTS; bin++) begin
        write_slots[port][bin] = 0;
        read_slots[port][bin] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles += 1;
      for (int port = 0; port < PORTS; port++) begin
        write_slots[port][$countones(slot_valid[0][port])] += 1;
        read_slots[port][$countones(slot_valid[1][port])] += 1;
        if (wr_valid[port] && !wr_accept[port]) stalls[port] += 1;
        if (&slot_valid[0][port]) begin
          full_run[port] += 1;
          if (full_run[port] > full_runs[port]) full_runs[port] = full_run[port];
        end else begin
          full_run[port] = 0;
        end
      end
      if (int'(cycles) >= trace_from && int'(cycles) <= trace_to) begin
        string text;
        text = "";
        for (int group = 0; group < 2; group++) begin
          text = {text, group == 0 ? " writes" : " reads"};
          for (int port = 0; port < PORTS; port++) begin
            text = {text, " ["};
            for (int slot = 0; slot < SLOTS; slot++) begin
              if (slot_valid[group][port][slot]) begin
                text = {text, $sformatf("%0d%s ", slot_bank[group][port][slot],
                                        grant_slot[group][port][slot] ? "*" : "")};
              end
            end
            text = {text, "]"};
          end
        end
        $display("- cycle %0d banks held%s refused %b", cycles, text, wr_valid & ~wr_accept);
      end
      if (dropped && !reported) begin
        reported = 1;
        report();
      end
    end
  end

  function automatic string histogram(input int unsigned counts [SLOTS+1]);
    string text;
    text = "";
    for (int bin = 0; bin <= SLOTS; bin++) text = {text, $sformatf(" %0d", counts[bin])};
    return text;
  endfunction

  final if (!reported) report();

  function automatic void report();
    $display("- scheduler over %0d cycles out of reset, cycles with 0 to %0d slots held:", cycles, SLOTS);
    for (int port = 0; port < PORTS; port++) begin
      $display("-   writer %0d:%s; %0d cycles offered and refused, longest run of full slots %0d",
               port, histogram(write_slots[port]), stalls[port], full_runs[port]);
      $display("-   reader %0d:%s", port, histogram(read_slots[port]));
    end
  endfunction

endmodule

module sfr_tb_queue_occupancy
  import sfr_tb_occupancy_pkg::*;
#(
  parameter int PORT = 0,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = 3,
  parameter int END_DEPTH = 12,
  parameter int END_BITS = 4
) (
  input logic                  clk,
  input logic                  rst,
  input logic [COUNT_BITS-1:0] word_count,
  input logic [1:0]            word_valid,
  input logic [1:0]            lost,
  input logic [1:0]            lost_to_pool,
  input logic [END_BITS-1:0]   end_count
);

  int unsigned cycles;
  int unsigned depth [DEPTH+1];
  int unsigned drops;
  int unsigned first_drop;
  int unsigned arrivals;
  int unsigned end_full;
  int unsigned first_full;
  int unsigned end_most;
  bit reported;

  initial begin
    reported = 0;
    cycles = 0;
    drops = 0;
    first_drop = 0;
    end_full = 0;
    first_full = 0;
    end_most = 0;
    arrivals = 0;
    for (int bin = 0; bin <= DEPTH; bin++) depth[bin] = 0;
  end

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles += 1;
      if (int'(word_count) <= DEPTH) depth[word_count] += 1;
      arrivals += $countones(word_valid);
      if (end_count > end_most) end_most = end_count;
      if (int'(end_count) == END_DEPTH) begin
        if (end_full == 0) first_full = cycles;
        end_full += 1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (word_valid[slot] && lost[slot] && !lost_to_pool[slot]) begin
          if (drops == 0) first_drop = cycles;
          drops += 1;
        end
      end
      if (int'(cycles) >= trace_from && int'(cycles) <= trace_to) begin
        $display("- cycle %0d queue %0d words %0d arrive %b lost %b", cycles, PORT, word_count,
                 word_valid, lost & ~lost_to_pool);
      end
      if (drops != 0 && !reported) begin
        reported = 1;
        dropped = 1;
        report();
      end
    end
  end

  // The writer queue is reported at its first drop, but the end queue keeps counting to the end
  // of the run, because the phases that fill it come after the writer queue phases.
  final begin
    if (!reported) report();
    $display("- end queue %0d: at most %0d of %0d entries held, all of them on %0d cycles%s", PORT,
             end_most, END_DEPTH, end_full,
             end_full != 0 ? $sformatf(", the first at cycle %0d out of reset", first_full) : "");
  end

  function automatic void report();
    string text;
    text = "";
    for (int bin = 0; bin <= DEPTH; bin++) text = {text, $sformatf(" %0d", depth[bin])};
    $display("- writer queue %0d, cycles with 0 to %0d words:%s; %0d words arrived, %0d dropped in a full queue%s",
             PORT, DEPTH, text, arrivals, drops,
             drops != 0 ? $sformatf(", the first at cycle %0d out of reset", first_drop) : "");
  endfunction

endmodule

bind sfr_bank_scheduler sfr_tb_slot_occupancy #(.PORTS(PORTS), .SLOTS(SLOTS)) u_occupancy (
  .clk(clk), .rst(rst), .slot_valid(slot_valid), .slot_bank(slot_bank),
  .grant_slot(grant_slot), .wr_valid(wr_valid), .wr_accept(wr_accept)
);

bind sfr_reassembly sfr_tb_queue_occupancy #(
  .PORT(PORT), .DEPTH(WORD_DEPTH), .COUNT_BITS(WORD_COUNT_BITS), .END_DEPTH(END_DEPTH),
  .END_BITS(END_COUNT_BITS)
) u_occupancy (
  .clk(clk), .rst(rst), .word_count(word_count), .word_valid(word_valid), .lost(lost),
  .lost_to_pool(lost_to_pool), .end_count(end_count)
);
