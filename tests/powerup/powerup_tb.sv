// Power-up check of the control outputs from any start state, for each release order of the resets.
`timescale 1ns / 1ps

module powerup_tb;

  localparam real HALF_PERIOD_NS = 0.3545;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 8;      // from power-up to the check window
  localparam int STAGGER_CYCLES = 6;     // between the two releases when they are apart
  localparam int READY_AXI_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;
  localparam logic [31:0] ID_RESET = 32'h5346_5204;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_07D0;

  // PORTS
  // Both resets are held from power-up.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_clk_out;
  logic [31:0]  timebase = '0;

  logic         ingress0_valid = 1'b0;
  logic [1:0]   ingress0_type = '0;
  logic [127:0] ingress0_payload = '0;
  logic [4:0]   ingress0_stream = '0;
  logic         ingress1_valid = 1'b0;
  logic [1:0]   ingress1_type = '0;
  logic [127:0] ingress1_payload = '0;
  logic [4:0]   ingress1_stream = '0;
  logic         ingress2_valid = 1'b0;
  logic [1:0]   ingress2_type = '0;
  logic [127:0] ingress2_payload = '0;
  logic [4:0]   ingress2_stream = '0;
  logic         ingress3_valid = 1'b0;
  logic [1:0]   ingress3_type = '0;
  logic [127:0] ingress3_payload = '0;
  logic [4:0]   ingress3_stream = '0;

  logic         drain0_valid, drain1_valid, drain2_valid, drain3_valid;
  logic [127:0] drain0_data, drain1_data, drain2_data, drain3_data;
  logic [3:0]   drain0_keep, drain1_keep, drain2_keep, drain3_keep;
  logic         drain0_first, drain1_first, drain2_first, drain3_first;
  logic         drain0_last, drain1_last, drain2_last, drain3_last;
  logic [63:0]  drain0_record, drain1_record, drain2_record, drain3_record;
  logic         drain0_ready = 1'b1;
  logic         drain1_ready = 1'b1;
  logic         drain2_ready = 1'b1;
  logic         drain3_ready = 1'b1;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  periconia_sfr dut (.*);

  always #(HALF_PERIOD_NS) clk = !clk;

  always @(posedge clk)
    timebase <= timebase + 32'd1;

  // CONTROL OUTPUTS
  logic control_busy;
  int   failures = 0;
  int   failures_by_kind[string];

  assign control_busy = s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid
      || s_axi_rvalid;

  // Only the first failure of each kind is printed.
  task automatic fail(input string kind);
    failures++;
    if (!failures_by_kind.exists(kind)) begin
      failures_by_kind[kind] = 0;
      $error("POWERUP FAIL %s at %t: awready %b wready %b arready %b bvalid %b rvalid %b", kind,
             $realtime, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    end
    failures_by_kind[kind]++;
  endtask

  // Each output is sampled a quarter period after every clk edge, where it is settled.
  bit in_reset_window = 1'b0;
  bit both_held = 1'b0;
  bit write_requested = 1'b0;
  bit read_requested = 1'b0;
  bit after_release = 1'b0;
  int idle_edges = 0;   // clk edges since the last axi_clk_out edge

  always @(posedge clk) begin
    #(HALF_PERIOD_NS / 2);
    idle_edges = axi_clk_out ? 0 : idle_edges + 1;
    if (in_reset_window && control_busy)
      fail("control output high in reset");
    if (both_held && axi_clk_out)
      fail("axi_clk_out runs with both resets held");
    if (after_release && s_axi_bvalid && !write_requested)
      fail("bvalid without a write");
    if (after_release && s_axi_rvalid && !read_requested)
      fail("rvalid without a read");
  end

  // A held axi_clk_out means that both domains are in reset, so every control output must be low.
  bit clock_check_armed = 1'b0;

  held_clock_quiet: assert property (@(negedge clk) disable iff (!clock_check_armed)
    idle_edges >= 2 |-> !control_busy)
    else fail("control output high with axi_clk_out held");

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk_out);
    write_requested = 1'b1;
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
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered %b", address, s_axi_bresp));
    #0.1 write_requested = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    @(negedge axi_clk_out);
    read_requested = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    #0.1 s_axi_arvalid = 1'b0;
    do @(posedge axi_clk_out); while (s_axi_rvalid !== 1'b1);
    if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected)
      fail($sformatf("read of 0x%03h gave %h (%b), expected %h", address, s_axi_rdata, s_axi_rresp,
                     expected));
    #0.1 read_requested = 1'b0;
  endtask

  // RELEASE
  // +order=together (default), core_first or control_first.
  string order;

  task automatic release_resets();
    case (order)
      "core_first": begin
        rst_n = 1'b1;
        repeat (STAGGER_CYCLES) @(posedge clk);
        axi_rst_n = 1'b1;
      end
      "control_first": begin
        axi_rst_n = 1'b1;
        repeat (STAGGER_CYCLES) @(posedge clk);
        rst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    endcase
  endtask

  // SEQUENCE
  // The design's own assertions see the random start state until the resets have acted, so they
  // wait for the check window. The reset window closes two clk edges after axi_rst_n rises, inside
  // its synchronizer delay.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if (order != "together" && order != "core_first" && order != "control_first") begin
      $error("POWERUP FAIL unknown order %s", order);
      $finish;
    end

    repeat (SETTLE_CYCLES) @(posedge clk);
    $asserton(0, dut);
    in_reset_window = 1'b1;
    both_held = 1'b1;
    clock_check_armed = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);

    both_held = 1'b0;
    fork
      release_resets();
      begin
        wait (axi_rst_n);
        repeat (2) @(posedge clk);
        in_reset_window = 1'b0;
        after_release = 1'b1;
      end
      begin
        wait (axi_rst_n);
        repeat (READY_AXI_CYCLES) @(posedge axi_clk_out);
        #0.1;
        if (!(s_axi_awready && s_axi_wready && s_axi_arready))
          fail($sformatf("ready low %0d axi_clk cycles after axi_rst_n rose", READY_AXI_CYCLES));
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);

    axi_read(12'h000, ID_RESET);
    axi_read(12'h004, CONTROL_RESET);
    axi_read(12'h008, TIMEOUT_RESET);
    axi_write(12'h008, 32'h0000_1234);
    axi_read(12'h008, 32'h0000_1234);
    repeat (8) @(posedge clk);

    if (failures != 0)
      $error("POWERUP FAIL order %s: %0d failed samples", order, failures);
    else
      $display("POWERUP PASS order %s", order);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(500);
    $error("POWERUP FAIL order %s: watchdog expired", order);
    $finish;
  end

endmodule
