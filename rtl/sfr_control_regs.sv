// AXI4-Lite configuration, status and event counters.
module sfr_control_regs
  import sfr_pkg::*;
#(
  parameter int LANES = 16,
  parameter int INCREMENT_BITS = 4
) (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             control_reset,
  input  logic             control_hold,   // control_reset without the test-mode bypass
  input  logic             axi_edge_next,
  output logic             control_quiet,

  // AXI4-LITE SLAVE
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // CONFIGURATION
  output logic [PORTS-1:0] port_enable,
  output logic [15:0]      timeout,

  // CORE STATUS AND EVENTS
  input  logic [7:0]       free_chunks,
  input  logic [PORTS-1:0][COUNTERS-1:0][INCREMENT_BITS-1:0] count_increment
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int INDEX_BITS = $clog2(COUNTERS);

  // ADDRESS DECODE
  typedef struct packed {
    logic                  control;
    logic                  timeout;
    logic                  status;
    logic                  counter;
    logic [PORT_BITS-1:0]  port;
    logic [INDEX_BITS-1:0] index;
  } decode_t;

  function automatic decode_t decode(input logic [11:2] address);
    decode_t result;
    result = '0;
    result.control = address == REG_CONTROL[11:2];
    result.timeout = address == REG_TIMEOUT[11:2];
    result.status = address == REG_STATUS[11:2];
    if (address[11:8] == REG_COUNTER_BASE[11:8]) begin
      result.counter = 1'b1;
      result.port = address[7:6];
      result.index = INDEX_BITS'(address[5:2]);
    end
    if (address[11:4] == REG_UNACKED_BASE[11:4]) begin
      result.counter = 1'b1;
      result.port = address[3:2];
      result.index = INDEX_BITS'(CNT_UNACKED_AT_CLOSE);
    end
    return result;
  endfunction

  // AXI OUTPUT REGISTERS
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  // WRITE CHANNEL
  logic        write_address_held;
  logic        write_data_held;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_now;
  decode_t     write_target;
  logic        write_refused;

  assign write_now = write_address_held && write_data_held;
  assign write_target = decode(write_address);
  assign write_refused = core_reset && (write_target.status || write_target.counter);

  logic address_fire;
  logic data_fire;
  logic response_fire;
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_response_next;

  assign address_fire = s_axi_awvalid && awready;
  assign data_fire = s_axi_wvalid && wready;
  assign response_fire = bvalid && s_axi_bready;
  assign write_address_held_next = (write_address_held || address_fire) && !write_now;
  assign write_data_held_next = (write_data_held || data_fire) && !write_now;
  assign write_response_next = write_now || (bvalid && !response_fire);

  always_ff @(posedge axi_clk) begin
    if (control_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      awready <= !write_address_held_next && !write_response_next;
      wready <= !write_data_held_next && !write_response_next;
      bvalid <= write_response_next;
      if (write_now)
        bresp <= write_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_fire)
      write_address <= s_axi_awaddr[11:2];
    if (data_fire) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // CONFIGURATION REGISTERS
  logic [PORTS-1:0] control_enable;
  logic [15:0]      control_timeout;

  always_ff @(posedge axi_clk) begin
    if (control_reset) begin
      control_enable <= PORT_ENABLE_DEFAULT;
      control_timeout <= TIMEOUT_DEFAULT;
    end else if (write_now) begin
      if (write_target.control && write_strobe[0])
        control_enable <= write_data[PORTS-1:0];
      if (write_target.timeout && write_strobe[0])
        control_timeout[7:0] <= write_data[7:0];
      if (write_target.timeout && write_strobe[1])
        control_timeout[15:8] <= write_data[15:8];
    end
  end

  // COUNTER CLEAR REQUEST
  // The request is held for one axi_clk cycle, which is two clk cycles. The counters take it only on
  // the first clk edge, so that a read accepted on the next axi_clk edge already sees the cleared value.
  logic                  clear_valid;
  logic [PORT_BITS-1:0]  clear_port;
  logic [INDEX_BITS-1:0] clear_index;

  always_ff @(posedge axi_clk) begin
    if (control_reset)
      clear_valid <= 1'b0;
    else
      clear_valid <= write_now && write_target.counter && !write_refused;
  end

  always_ff @(posedge axi_clk) begin
    if (write_now) begin
      clear_port <= write_target.port;
      clear_index <= write_target.index;
    end
  end

  // COUNTERS
  logic [PORTS-1:0][COUNTERS-1:0][INCREMENT_BITS-1:0] increment;
  logic [31:0] counter [PORTS][COUNTERS];
  logic        clear_now;

  assign clear_now = clear_valid && !axi_edge_next && !control_hold;

  always_ff @(posedge clk) begin
    if (core_reset)
      increment <= '0;
    else
      increment <= count_increment;
  end

  // A clear and an increment on the same edge leave the increment, so that no event is lost. A
  // counter loads only on a clear or an increment, so its clock is gated on every other edge.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
      logic clear_hit;

      assign clear_hit = clear_now && clear_port == PORT_BITS'(p) && clear_index == INDEX_BITS'(i);

      logic counter_clk;

      // Synthesis leaves a clear from the control clock out of its own gates, so each counter has
      // one instantiated gate, whose enable is timed as a clock-gating check.
      sfr_clock_gate u_gate (
        .clk(clk),
        .enable(core_reset || clear_hit || increment[p][i] != '0),
        .test_enable(test_mode),
        .gated_clk(counter_clk)
      );

      // Each counter is a register of its own block. Written in place into the array from
      // sixty-eight gated clocks, the array became one memory with a write port on each clock,
      // which no later tool maps to flops.
      logic [31:0] value;

      always_ff @(posedge counter_clk) begin
        if (core_reset)
          value <= '0;
        else if (clear_hit)
          value <= 32'(increment[p][i]);
        else
          value <= value + 32'(increment[p][i]);
      end

      assign counter[p][i] = value;
    end
  end

  // READ CHANNEL
  logic        read_fire;
  logic        read_address_held;
  logic [11:2] read_address;
  decode_t     read_target;
  logic        read_refused;
  logic [31:0] read_value;
  logic        read_response_next;

  assign read_fire = s_axi_arvalid && arready;
  assign read_target = decode(read_address);
  assign read_refused = core_reset && (read_target.status || read_target.counter);
  assign read_response_next = read_address_held || (rvalid && !s_axi_rready);

  always_comb begin
    read_value = '0;
    if (read_address == REG_ID[11:2])
      read_value = ID_VALUE | 32'(LANES);
    if (read_target.control)
      read_value[PORTS-1:0] = control_enable;
    if (read_target.timeout)
      read_value[15:0] = control_timeout;
    if (read_target.status)
      read_value[8:0] = {core_reset, core_reset ? 8'd0 : free_chunks};
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (read_target.counter && !core_reset && read_target.port == PORT_BITS'(p)
            && read_target.index == INDEX_BITS'(i))
          read_value = counter[p][i];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (control_reset) begin
      read_address_held <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
    end else begin
      read_address_held <= read_fire;
      arready <= !read_fire && !read_response_next;
      rvalid <= read_response_next;
      if (read_address_held)
        rresp <= read_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire)
      read_address <= s_axi_araddr[11:2];
    if (read_address_held)
      rdata <= read_value;
  end

  // OUTPUTS IN CONTROL RESET
  // With both resets held from power-up the divider can stop before an axi_clk edge has reset these
  // registers, so every AXI output and the configuration that the core sees are forced to their
  // reset values while the control reset lasts. The stretched reset does that, because it ends
  // only on an axi_clk edge and never comes straight from the reset pin.
  assign s_axi_awready = awready && !control_hold;
  assign s_axi_wready = wready && !control_hold;
  assign s_axi_bvalid = bvalid && !control_hold;
  assign s_axi_bresp = control_hold ? RESP_OKAY : bresp;
  assign s_axi_arready = arready && !control_hold;
  assign s_axi_rvalid = rvalid && !control_hold;
  assign s_axi_rresp = control_hold ? RESP_OKAY : rresp;
  assign s_axi_rdata = control_hold ? '0 : rdata;
  assign port_enable = control_hold ? PORT_ENABLE_DEFAULT : control_enable;
  assign timeout = control_hold ? TIMEOUT_DEFAULT : control_timeout;

  // RESET STATE
  assign control_quiet = !write_address_held && !write_data_held && !read_address_held
      && !clear_valid && !awready && !wready && !bvalid && !arready
      && !rvalid && bresp == RESP_OKAY && rresp == RESP_OKAY
      && control_enable == PORT_ENABLE_DEFAULT && control_timeout == TIMEOUT_DEFAULT;

endmodule
