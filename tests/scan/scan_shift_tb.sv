// Shifts a pattern through every scan chain of the netlist and records what leaves each chain.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 0.3545;

  `include "scan_setup.svh"

  logic                   clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic [CHAIN_COUNT-1:0] pattern [SHIFT_CYCLES];

  // DESIGN IN SHIFT MODE
  periconia_sfr dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axi_rst_n        (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .timebase         (32'd0),
    .ingress0_valid   (1'b0),
    .ingress0_type    (2'd0),
    .ingress0_payload (128'd0),
    .ingress0_stream  (5'd0),
    .ingress1_valid   (1'b0),
    .ingress1_type    (2'd0),
    .ingress1_payload (128'd0),
    .ingress1_stream  (5'd0),
    .ingress2_valid   (1'b0),
    .ingress2_type    (2'd0),
    .ingress2_payload (128'd0),
    .ingress2_stream  (5'd0),
    .ingress3_valid   (1'b0),
    .ingress3_type    (2'd0),
    .ingress3_payload (128'd0),
    .ingress3_stream  (5'd0),
    .drain0_ready     (1'b0),
    .drain1_ready     (1'b0),
    .drain2_ready     (1'b0),
    .drain3_ready     (1'b0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awaddr     (12'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_bready     (1'b0),
    .s_axi_arvalid    (1'b0),
    .s_axi_araddr     (12'd0),
    .s_axi_rready     (1'b0)
  );

  `include "scan_probes.svh"

  // SHIFT
  // Line n of the record holds scan_out just before rising edge n. The flop states are written
  // once, before edge SNAPSHOT_CYCLE.
  integer record;

  initial begin
    $readmemb(PATTERN_FILE, pattern);
    record = $fopen(RECORD_FILE, "w");
    if (record == 0)
      $fatal(1, "SCAN cannot write %s", RECORD_FILE);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(HALF_PERIOD_NS / 2);
      if (cycle == SNAPSHOT_CYCLE)
        $fwrite(record, "state %b\n", flop_state);
      $fwrite(record, "out %b\n", scan_out);
      scan_in = pattern[cycle];
      #(HALF_PERIOD_NS / 2) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;
    end

    $fwrite(record, "end\n");
    $fclose(record);
    $finish;
  end

endmodule
