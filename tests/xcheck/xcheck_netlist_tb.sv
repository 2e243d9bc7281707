// Four-state check of the placed or routed netlist: control outputs low in reset and known after it.
`timescale 1ns / 1ps

module xcheck_netlist_tb;

  localparam real HALF_PERIOD_NS = 0.3545;
  localparam int RESET_CYCLES = 20;
  localparam int HELD_CHECK_CYCLE = 13;   // synchronizers, then the divider's eight-cycle bound
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 256;

  // STIMULUS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [3:0]        ingress_valid = '0;
  logic [3:0][1:0]   ingress_type = '0;
  logic [3:0][127:0] ingress_payload = '0;
  logic [3:0][4:0]   ingress_stream = '0;
  logic [3:0]        drain_ready = '1;
  logic [31:0]       timebase = '0;

  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b1;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b1;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // OUTPUTS
  logic [3:0]        drain_valid;
  logic [3:0][127:0] drain_data;
  logic [3:0][3:0]   drain_keep;
  logic [3:0]        drain_first;
  logic [3:0]        drain_last;
  logic [3:0][63:0]  drain_record;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_clk_out;
  logic [15:0] scan_out;

  periconia_sfr dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .axi_clk_out      (axi_clk_out),
    .timebase         (timebase),
    .ingress0_valid   (ingress_valid[0]),
    .ingress0_type    (ingress_type[0]),
    .ingress0_payload (ingress_payload[0]),
    .ingress0_stream  (ingress_stream[0]),
    .ingress1_valid   (ingress_valid[1]),
    .ingress1_type    (ingress_type[1]),
    .ingress1_payload (ingress_payload[1]),
    .ingress1_stream  (ingress_stream[1]),
    .ingress2_valid   (ingress_valid[2]),
    .ingress2_type    (ingress_type[2]),
    .ingress2_payload (ingress_payload[2]),
    .ingress2_stream  (ingress_stream[2]),
    .ingress3_valid   (ingress_valid[3]),
    .ingress3_type    (ingress_type[3]),
    .ingress3_payload (ingress_payload[3]),
    .ingress3_stream  (ingress_stream[3]),
    .drain0_valid     (drain_valid[0]),
    .drain0_data      (drain_data[0]),
    .drain0_keep      (drain_keep[0]),
    .drain0_first     (drain_first[0]),
    .drain0_last      (drain_last[0]),
    .drain0_record    (drain_record[0]),
    .drain0_ready     (drain_ready[0]),
    .drain1_valid     (drain_valid[1]),
    .drain1_data      (drain_data[1]),
    .drain1_keep      (drain_keep[1]),
    .drain1_first     (drain_first[1]),
    .drain1_last      (drain_last[1]),
    .drain1_record    (drain_record[1]),
    .drain1_ready     (drain_ready[1]),
    .drain2_valid     (drain_valid[2]),
    .drain2_data      (drain_data[2]),
    .drain2_keep      (drain_keep[2]),
    .drain2_first     (drain_first[2]),
    .drain2_last      (drain_last[2]),
    .drain2_record    (drain_record[2]),
    .drain2_ready     (drain_ready[2]),
    .drain3_valid     (drain_valid[3]),
    .drain3_data      (drain_data[3]),
    .drain3_keep      (drain_keep[3]),
    .drain3_first     (drain_first[3]),
    .drain3_last      (drain_last[3]),
    .drain3_record    (drain_record[3]),
    .drain3_ready     (drain_ready[3]),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = !clk;

  always @(posedge clk)
    timebase <= timebase + 32'd1;

  // OUTPUT CHECK
  // Data buses are exempt while their valid is low, every other output is checked on both clock phases.
  // scan_out is left out because in the netlist it is the last flop of a chain, which may be a
  // data register that no reset reaches.
  logic checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;

  task automatic check_known(input string name, input logic [127:0] value, input bit exempt);
    if (!exempt && $isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("XCHECK unknown %s = %h at %0t", name, value, $time);
    end
  endtask

  task automatic check_outputs();
    sample_count++;
    for (int p = 0; p < 4; p++) begin
      check_known($sformatf("drain%0d_valid", p), 128'(drain_valid[p]), 1'b0);
      check_known($sformatf("drain%0d_first", p), 128'(drain_first[p]), 1'b0);
      check_known($sformatf("drain%0d_last", p), 128'(drain_last[p]), 1'b0);
      check_known($sformatf("drain%0d_data", p), drain_data[p], drain_valid[p] !== 1'b1);
      check_known($sformatf("drain%0d_keep", p), 128'(drain_keep[p]), drain_valid[p] !== 1'b1);
      check_known($sformatf("drain%0d_record", p), 128'(drain_record[p]), drain_valid[p] !== 1'b1);
    end
    check_known("s_axi_awready", 128'(s_axi_awready), 1'b0);
    check_known("s_axi_wready", 128'(s_axi_wready), 1'b0);
    check_known("s_axi_bvalid", 128'(s_axi_bvalid), 1'b0);
    check_known("s_axi_bresp", 128'(s_axi_bresp), 1'b0);
    check_known("s_axi_arready", 128'(s_axi_arready), 1'b0);
    check_known("s_axi_rvalid", 128'(s_axi_rvalid), 1'b0);
    check_known("s_axi_rresp", 128'(s_axi_rresp), 1'b0);
    check_known("s_axi_rdata", 128'(s_axi_rdata), s_axi_rvalid !== 1'b1);
    check_known("axi_clk_out", 128'(axi_clk_out), 1'b0);
  endtask

  always @(posedge clk or negedge clk)
    if (checking)
      #(HALF_PERIOD_NS / 2) check_outputs();

  // HELD RESET CHECK
  // With both resets held, every AXI output must be low and axi_clk_out stopped low.
  logic held_checking = 1'b0;
  int held_failures = 0;
  int held_samples = 0;

  always @(posedge clk or negedge clk)
    if (held_checking)
      #(HALF_PERIOD_NS / 2) begin
        held_samples++;
        if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
             s_axi_rresp, s_axi_rdata, axi_clk_out} !== '0) begin
          held_failures++;
          if (held_failures <= 10)
            $display("XCHECK held reset: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h axi_clk_out %b at %0t",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata, axi_clk_out, $time);
        end
      end

  // AXI ACCESSES
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk_out);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    fork
      begin
        do @(posedge axi_clk_out); while (s_axi_awready !== 1'b1);
        #0.1 s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk_out); while (s_axi_wready !== 1'b1);
        #0.1 s_axi_wvalid = 1'b0;
      end
    join
    do @(posedge axi_clk_out); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge axi_clk_out);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    #0.1 s_axi_arvalid = 1'b0;
    do @(posedge axi_clk_out); while (s_axi_rvalid !== 1'b1);
  endtask

  // SEQUENCE
  // With +skip_reset both resets stay released from the start, which must fail the check.
  // Assertions see X on their reset before the synchronizers fill, so they wait for the check window.
  initial begin
    $assertoff;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (HELD_CHECK_CYCLE) @(posedge clk);
    held_checking = !$test$plusargs("skip_reset");
    repeat (RESET_CYCLES - HELD_CHECK_CYCLE) @(posedge clk);
    held_checking = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    $asserton;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    axi_read(12'h000);
    axi_write(12'h008, 32'd2000);
    axi_read(12'h100);
    repeat (8) @(posedge clk);
    checking = 1'b0;

    if (sample_count == 0)
      $error("XCHECK FAIL: no samples were taken");
    else if (held_samples == 0 && !$test$plusargs("skip_reset"))
      $error("XCHECK FAIL: no samples were taken in reset");
    else if (held_failures != 0)
      $error("XCHECK FAIL: %0d samples with an AXI output or axi_clk_out not low in reset", held_failures);
    else if (unknown_count != 0)
      $error("XCHECK FAIL: %0d unknown output samples", unknown_count);
    else
      $display("XCHECK PASS: %0d samples, no unknown control output", sample_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1000);
    $error("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule
