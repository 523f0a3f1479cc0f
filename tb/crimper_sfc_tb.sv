// Crimper-SFC top-level testbench
`timescale 1ns/1ps

module crimper_sfc_tb;

  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int CSR_DEPTH = 4096;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONFIG = 10'h004;
  localparam logic [9:0] REG_FRAME = 10'h008;
  localparam logic [9:0] REG_STATUS = 10'h00C;
  localparam logic [9:0] REG_PHASE = 10'h010;
  localparam logic [9:0] REG_DDPHASE = 10'h014;
  localparam logic [9:0] REG_CELLS = 10'h018;
  localparam logic [9:0] REG_EVENTS = 10'h01C;
  localparam logic [9:0] REG_BIST_FAIL = 10'h020;
  localparam logic [9:0] REG_DDWEIGHT = 10'h024;
  localparam logic [9:0] REG_UNMAPPED = 10'h028;

  // Code 0x5CF0, version 0x02, layout revision 0x1, inst_id in bits [1:0]
  localparam logic [31:0] ID_VALUE = 32'h5CF0_0210;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_01F7;
  localparam logic [31:0] DDWEIGHT_MASK = 32'h0000_FFFF;
  localparam logic [31:0] FRAME_MASK = 32'h0000_01FF;
  localparam logic [31:0] FRAME_RESET = 32'h0000_0040;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int FORWARD_TIMEOUT = 64;

  localparam string CASE_FOLDER = "tests/cases/";

  // Run options
  real         period_ns = 11.428;
  string       test_name = "workload";
  int unsigned seed = 1;
  int          watchdog_cycles = 3000000;

  // Clocks
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  int   core_cycle = 0;
  int   axil_cycle = 0;

  // Port signals
  logic [23:0] s_carrier_tdata;
  logic [1:0]  s_carrier_tuser;
  logic        s_carrier_tvalid;
  logic        s_carrier_tready;
  logic [1:0]  inst_id = 2'd0;
  logic [39:0] m_cell_tdata;
  logic        m_cell_tuser;
  logic        m_cell_tlast;
  logic        m_cell_tvalid;
  logic        m_cell_tready;

  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        m_axil_aresetn;
  logic [11:0] m_axil_awaddr;
  logic [2:0]  m_axil_awprot;
  logic        m_axil_awvalid;
  logic        m_axil_awready;
  logic [31:0] m_axil_wdata;
  logic [3:0]  m_axil_wstrb;
  logic        m_axil_wvalid;
  logic        m_axil_wready;
  logic [1:0]  m_axil_bresp;
  logic        m_axil_bvalid;
  logic        m_axil_bready;
  logic [11:0] m_axil_araddr;
  logic [2:0]  m_axil_arprot;
  logic        m_axil_arvalid;
  logic        m_axil_arready;
  logic [31:0] m_axil_rdata;
  logic [1:0]  m_axil_rresp;
  logic        m_axil_rvalid;
  logic        m_axil_rready;

  logic        w_core_rst_n = 1'b0;
  logic        w_scan_en = 1'b0;
  logic        w_test_mode = 1'b0;
  logic [7:0]  w_scan_in = 8'h00;
  logic        w_bist_en = 1'b0;
  logic        w_bist_start = 1'b0;
  logic        w_bist_done;
  logic        w_bist_fail;
  logic        e_core_rst_n;
  logic        e_scan_en;
  logic        e_test_mode;
  logic [7:0]  e_scan_out;
  logic        e_bist_en;
  logic        e_bist_start;
  logic        e_bist_done = 1'b1;
  logic        e_bist_fail = 1'b0;

  logic        checks_enabled = 1'b0;

  // CONFIG as the next start beat takes it, with a flag while a write to it or an AXI reset is in flight
  logic [31:0] config_shadow = '0;
  logic        config_unsettled = 1'b0;

  // In shift mode both clocks run together at 50 ns, because the chip bypasses its divider
  localparam real SHIFT_PERIOD_NS = 50.0;

  bit shift_clocks = 0;

  // Generate both clocks in one process so that their edges coincide. Every input of the block
  // changes at the falling core edge, because Verilator lets a flop see a nonblocking write that
  // a waiting process makes at the same rising edge.
  initial begin
    real half;

    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      half = shift_clocks ? SHIFT_PERIOD_NS / 2.0 : period_ns / 2.0;
      #(half);
      core_clk = 1'b1;
      axil_clk = shift_clocks ? 1'b1 : !axil_clk;
      #(half);
      core_clk = 1'b0;
      if (shift_clocks)
        axil_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  crimper_sfc dut (
    .core_clk         (core_clk),
    .axil_clk         (axil_clk),
    .s_carrier_tdata  (s_carrier_tdata),
    .s_carrier_tuser  (s_carrier_tuser),
    .s_carrier_tvalid (s_carrier_tvalid),
    .s_carrier_tready (s_carrier_tready),
    .inst_id          (inst_id),
    .m_cell_tdata     (m_cell_tdata),
    .m_cell_tuser     (m_cell_tuser),
    .m_cell_tlast     (m_cell_tlast),
    .m_cell_tvalid    (m_cell_tvalid),
    .m_cell_tready    (m_cell_tready),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .m_axil_aresetn   (m_axil_aresetn),
    .m_axil_awaddr    (m_axil_awaddr),
    .m_axil_awprot    (m_axil_awprot),
    .m_axil_awvalid   (m_axil_awvalid),
    .m_axil_awready   (m_axil_awready),
    .m_axil_wdata     (m_axil_wdata),
    .m_axil_wstrb     (m_axil_wstrb),
    .m_axil_wvalid    (m_axil_wvalid),
    .m_axil_wready    (m_axil_wready),
    .m_axil_bresp     (m_axil_bresp),
    .m_axil_bvalid    (m_axil_bvalid),
    .m_axil_bready    (m_axil_bready),
    .m_axil_araddr    (m_axil_araddr),
    .m_axil_arprot    (m_axil_arprot),
    .m_axil_arvalid   (m_axil_arvalid),
    .m_axil_arready   (m_axil_arready),
    .m_axil_rdata     (m_axil_rdata),
    .m_axil_rresp     (m_axil_rresp),
    .m_axil_rvalid    (m_axil_rvalid),
    .m_axil_rready    (m_axil_rready),
    .w_core_rst_n     (w_core_rst_n),
    .w_scan_en        (w_scan_en),
    .w_test_mode      (w_test_mode),
    .w_scan_in        (w_scan_in),
    .w_bist_en        (w_bist_en),
    .w_bist_start     (w_bist_start),
    .w_bist_done      (w_bist_done),
    .w_bist_fail      (w_bist_fail),
    .e_core_rst_n     (e_core_rst_n),
    .e_scan_en        (e_scan_en),
    .e_test_mode      (e_test_mode),
    .e_scan_out       (e_scan_out),
    .e_bist_en        (e_bist_en),
    .e_bist_start     (e_bist_start),
    .e_bist_done      (e_bist_done),
    .e_bist_fail      (e_bist_fail)
  );

  axil_master u_master (
    .core_clk   (core_clk),
    .axil_clk   (axil_clk),
    .axil_cycle (axil_cycle),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  axil_neighbour u_neighbour (
    .axil_clk   (axil_clk),
    .axil_cycle (axil_cycle),
    .aresetn    (m_axil_aresetn),
    .awaddr     (m_axil_awaddr),
    .awprot     (m_axil_awprot),
    .awvalid    (m_axil_awvalid),
    .awready    (m_axil_awready),
    .wdata      (m_axil_wdata),
    .wstrb      (m_axil_wstrb),
    .wvalid     (m_axil_wvalid),
    .wready     (m_axil_wready),
    .bresp      (m_axil_bresp),
    .bvalid     (m_axil_bvalid),
    .bready     (m_axil_bready),
    .araddr     (m_axil_araddr),
    .arprot     (m_axil_arprot),
    .arvalid    (m_axil_arvalid),
    .arready    (m_axil_arready),
    .rdata      (m_axil_rdata),
    .rresp      (m_axil_rresp),
    .rvalid     (m_axil_rvalid),
    .rready     (m_axil_rready)
  );

  carrier_source u_source (
    .core_clk (core_clk),
    .tdata    (s_carrier_tdata),
    .tuser    (s_carrier_tuser),
    .tvalid   (s_carrier_tvalid),
    .tready   (s_carrier_tready)
  );

  cell_sink u_sink (
    .core_clk (core_clk),
    .tvalid   (m_cell_tvalid),
    .tready   (m_cell_tready)
  );

  logic pass_start_hidden;

  cell_checker u_checker (
    .core_clk       (core_clk),
    .core_cycle     (core_cycle),
    .enable         (checks_enabled),
    .core_rst_n     (e_core_rst_n),
    .carrier_tready (s_carrier_tready),
    .pass_start_hidden (pass_start_hidden),
    .tdata          (m_cell_tdata),
    .tuser          (m_cell_tuser),
    .tlast          (m_cell_tlast),
    .tvalid         (m_cell_tvalid),
    .tready         (m_cell_tready)
  );

  port_monitor u_monitor (
    .core_clk         (core_clk),
    .axil_clk         (axil_clk),
    .core_cycle       (core_cycle),
    .enable           (checks_enabled),
    .w_core_rst_n     (w_core_rst_n),
    .w_scan_en        (w_scan_en),
    .w_test_mode      (w_test_mode),
    .w_bist_en        (w_bist_en),
    .w_bist_start     (w_bist_start),
    .w_bist_done      (w_bist_done),
    .w_bist_fail      (w_bist_fail),
    .e_core_rst_n     (e_core_rst_n),
    .e_scan_en        (e_scan_en),
    .e_test_mode      (e_test_mode),
    .e_bist_en        (e_bist_en),
    .e_bist_start     (e_bist_start),
    .e_bist_done      (e_bist_done),
    .e_bist_fail      (e_bist_fail),
    .s_carrier_tready (s_carrier_tready),
    .m_cell_tvalid    (m_cell_tvalid),
    .m_cell_tready    (m_cell_tready),
    .s_axil_aresetn   (s_axil_aresetn),
    .m_axil_aresetn   (m_axil_aresetn),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wready    (s_axil_wready),
    .s_axil_arready   (s_axil_arready),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bready    (s_axil_bready),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rready    (s_axil_rready),
    .m_axil_awvalid   (m_axil_awvalid),
    .m_axil_wvalid    (m_axil_wvalid),
    .m_axil_arvalid   (m_axil_arvalid),
    .m_axil_bready    (m_axil_bready),
    .m_axil_rready    (m_axil_rready)
  );

  carrier_monitor u_carrier_monitor (
    .core_clk         (core_clk),
    .core_cycle       (core_cycle),
    .enable           (checks_enabled),
    .core_rst_n       (e_core_rst_n),
    .bist_en          (e_bist_en),
    .carrier_tuser    (s_carrier_tuser),
    .carrier_tvalid   (s_carrier_tvalid),
    .carrier_tready   (s_carrier_tready),
    .cell_tuser       (m_cell_tuser),
    .cell_tvalid      (m_cell_tvalid),
    .cell_tready      (m_cell_tready),
    .config_value     (config_shadow),
    .config_unsettled (config_unsettled),
    .pass_start_hidden (pass_start_hidden)
  );

  // Messages

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d): %s", test_name, core_cycle, reason);
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", core_cycle, text);
  endtask

  // Watchdog
  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

  // Responses that nobody asked for, ignoring the cycle in which the master itself is reset
  always @(posedge axil_clk) begin
    if (checks_enabled && m_axil_aresetn === 1'b1 && s_axil_aresetn === 1'b1 && !u_master.abort) begin
      if (s_axil_bvalid === 1'b1 && !u_master.write_busy)
        fail("write response without a write");
      if (s_axil_rvalid === 1'b1 && !u_master.read_busy)
        fail("read response without a read");
    end
  end

  // Run every AXI transfer in a server process. Verilator inlines each task call into its caller,
  // and a copy of the master at every call site made the testbench take minutes to build.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [2:0]  write_protection;
  bit          write_now;
  logic [1:0]  write_response;
  bit          write_completed;
  bit          write_request = 0;
  logic [11:0] read_address;
  logic [2:0]  read_protection;
  bit          read_now;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_completed;
  bit          read_request = 0;

  initial forever begin
    wait (write_request);
    u_master.write(write_address, write_data, write_strobe, write_protection, write_now, write_response,
                   write_completed);
    write_request = 0;
  end

  initial forever begin
    wait (read_request);
    u_master.read(read_address, read_protection, read_now, read_data, read_response, read_completed);
    read_request = 0;
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [2:0] protection, input bit start_now,
                            output logic [1:0] response, output bit completed);
    while (write_request)
      @(posedge axil_clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_protection = protection;
    write_now = start_now;
    write_request = 1;
    wait (!write_request);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic axil_read(input logic [11:0] address, input logic [2:0] protection, input bit start_now,
                           output logic [31:0] data, output logic [1:0] response, output bit completed);
    while (read_request)
      @(posedge axil_clk);
    read_address = address;
    read_protection = protection;
    read_now = start_now;
    read_request = 1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  // Register access

  logic [31:0] frame_shadow = FRAME_RESET;

  function automatic logic [11:0] own(input logic [9:0] offset);
    return {inst_id, offset};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] word;

    word = old;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        word[8*i +: 8] = data[8*i +: 8];
    return word;
  endfunction

  task automatic write_register_body(input logic [11:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    bit completed;

    if (address == own(REG_CONFIG))
      config_unsettled = 1'b1;
    axil_write(address, data, strobe, 3'b000, 0, response, completed);
    if (!completed)
      fail($sformatf("write to 0x%03h abandoned", address));
    if (response !== expected)
      fail($sformatf("write to 0x%03h answered %b, expected %b", address, response, expected));
    if (address[11:10] == inst_id && u_master.b_first_cycle - (u_master.aw_accept_cycle > u_master.w_accept_cycle
        ? u_master.aw_accept_cycle : u_master.w_accept_cycle) > 8)
      fail($sformatf("write to 0x%03h answered %0d cycles after its handshakes", address,
                     u_master.b_first_cycle - u_master.aw_accept_cycle));
    if (response == OKAY && address[11:10] == inst_id) begin
      if (address[9:0] == REG_CONFIG)
        config_shadow = merge(config_shadow, data, strobe) & CONFIG_MASK;
      if (address[9:0] == REG_FRAME)
        frame_shadow = merge(frame_shadow, data, strobe) & FRAME_MASK;
    end
    config_unsettled = 1'b0;
  endtask

  task automatic read_register_body(input logic [11:0] address, output logic [31:0] data,
                                    input logic [1:0] expected);
    logic [1:0] response;
    bit completed;

    axil_read(address, 3'b000, 0, data, response, completed);
    if (!completed)
      fail($sformatf("read of 0x%03h abandoned", address));
    if (response !== expected)
      fail($sformatf("read of 0x%03h answered %b, expected %b", address, response, expected));
    if (address[11:10] == inst_id && u_master.r_first_cycle - u_master.ar_accept_cycle > 8)
      fail($sformatf("read of 0x%03h answered %0d cycles after its handshake", address,
                     u_master.r_first_cycle - u_master.ar_accept_cycle));
  endtask

  task automatic expect_register_body(input logic [11:0] address, input logic [31:0] value,
                                      input logic [31:0] mask);
    logic [31:0] data;

    read_register_body(address, data, OKAY);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // Register checks go through a server process too, for the same reason
  typedef enum int {REGISTER_WRITE, REGISTER_READ, REGISTER_EXPECT} register_access_t;

  register_access_t register_kind;
  logic [11:0]      register_address;
  logic [31:0]      register_data;
  logic [31:0]      register_mask;
  logic [3:0]       register_strobe;
  logic [1:0]       register_response;
  bit               register_request = 0;

  initial forever begin
    wait (register_request);
    case (register_kind)
      REGISTER_WRITE: write_register_body(register_address, register_data, register_strobe, register_response);
      REGISTER_READ: read_register_body(register_address, register_data, register_response);
      default: expect_register_body(register_address, register_data, register_mask);
    endcase
    register_request = 0;
  end

  task automatic register_access(input register_access_t kind, input logic [11:0] address,
                                 input logic [31:0] data, input logic [31:0] mask, input logic [3:0] strobe,
                                 input logic [1:0] expected);
    while (register_request)
      @(posedge axil_clk);
    register_kind = kind;
    register_address = address;
    register_data = data;
    register_mask = mask;
    register_strobe = strobe;
    register_response = expected;
    register_request = 1;
    wait (!register_request);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    register_access(REGISTER_WRITE, address, data, '1, strobe, expected);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    register_access(REGISTER_READ, address, 'x, '1, 4'h0, expected);
    data = register_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = '1);
    register_access(REGISTER_EXPECT, address, value, mask, 4'h0, OKAY);
  endtask

  // Resets, driven at the falling core edge

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    w_core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    w_core_rst_n = 1'b1;
  endtask

  // The master is reset with the AXI domain, as the reset travels along the row
  task automatic axil_reset(input int cycles);
    @(posedge axil_clk);
    @(negedge core_clk);
    s_axil_aresetn = 1'b0;
    u_master.abort = 1;
    config_unsettled = 1'b1;
    repeat (cycles) @(posedge axil_clk);
    @(negedge core_clk);
    s_axil_aresetn = 1'b1;
    u_master.abort = 0;
    config_shadow = '0;
    frame_shadow = FRAME_RESET;
    config_unsettled = 1'b0;
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      axil_reset(AXI_RESET_CYCLES);
    join
  endtask

  // Case vectors

  logic [35:0] stimulus [STIMULUS_DEPTH];
  logic [75:0] csr_items [CSR_DEPTH];
  logic [31:0] counts [3];
  int          beat_count = 0;
  int          cell_count = 0;
  int          write_count = 0;
  string       loaded_case = "";

  string load_name;
  bit    load_request = 0;

  initial forever begin
    wait (load_request);
    load_case_body(load_name);
    load_request = 0;
  end

  task automatic load_case(input string name);
    if (name == loaded_case)
      return;
    load_name = name;
    load_request = 1;
    wait (!load_request);
  endtask

  task automatic load_case_body(input string name);
    string folder;
    int handle;

    folder = {CASE_FOLDER, name, "/"};
    handle = $fopen({folder, "counts.hex"}, "r");
    if (handle == 0)
      fail($sformatf("case %s has no vectors in %s", name, folder));
    $fclose(handle);
    $readmemh({folder, "counts.hex"}, counts);
    beat_count = counts[0];
    cell_count = counts[1];
    write_count = counts[2];
    if (beat_count >= STIMULUS_DEPTH || write_count >= CSR_DEPTH)
      fail($sformatf("case %s is larger than the testbench stores", name));
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, beat_count);
    if (stimulus[beat_count] !== '1)
      fail($sformatf("stimulus of %s does not end after %0d beats", name, beat_count));
    $readmemh({folder, "csr.hex"}, csr_items, 0, write_count);
    if (csr_items[write_count] !== '1)
      fail($sformatf("register writes of %s do not end after %0d items", name, write_count));
    u_checker.load({folder, "expected.hex"}, cell_count, name);
    find_events();
    loaded_case = name;
    note($sformatf("case %s: %0d beats, %0d cells, %0d register writes", name, beat_count, cell_count, write_count));
  endtask

  // Short and long symbols of the stimulus, from each symbol's own carrier mode, and the start beat
  // that follows the first symbol of exactly Kmax + 1 carriers
  logic [1:0] expected_events;
  int         full_end_beat;

  task automatic find_events();
    logic [31:0] configuration;
    int write_index;
    int carriers;
    int last_carrier;
    bit started;

    configuration = config_shadow;
    write_index = 0;
    carriers = 0;
    last_carrier = 6816;
    started = 0;
    expected_events = 2'b00;
    full_end_beat = -1;
    for (int beat = 0; beat < beat_count; beat++) begin
      while (write_index < write_count && csr_items[write_index][75:44] <= 32'(beat)) begin
        if (csr_items[write_index][43:32] == {2'd0, REG_CONFIG})
          configuration = csr_items[write_index][31:0];
        write_index++;
      end
      if (stimulus[beat][24]) begin
        if (started && carriers < last_carrier + 1)
          expected_events[0] = 1'b1;
        if (started && carriers == last_carrier + 1 && full_end_beat < 0)
          full_end_beat = beat;
        started = 1;
        carriers = 0;
        last_carrier = configuration[2] ? 6912 : 6816;
      end
      carriers++;
      if (started && carriers > last_carrier + 1)
        expected_events[1] = 1'b1;
    end
  endtask

  // Case streaming

  bit stream_active = 0;
  int stream_beat = 0;

  // When set, a write listed at a start beat other than the first is raced against that beat
  bit race_start_writes = 0;

  // Start the write at a drive point where the port is ready and the next core edge is also an AXI edge,
  // and offer the start beat one AXI cycle later. The block takes write data one AXI cycle after its
  // address, so the beat is taken in the cycle of the write's data handshake.
  task automatic race_write(input logic [11:0] address, input logic [31:0] data, input logic [35:0] beat,
                            output bit taken);
    logic [1:0] response;
    bit completed;
    int waited;
    int start_axil;
    int start_core;
    int beat_core;

    waited = 0;
    while (!(s_carrier_tready === 1'b1 && axil_clk === 1'b0)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200000)
        fail("the carrier port never became ready for the raced start beat");
    end
    start_axil = axil_cycle;
    start_core = core_cycle;
    fork
      axil_write(address, data, 4'hF, 3'b000, 1, response, completed);
      begin
        repeat (2) @(negedge core_clk);
        u_source.send(beat[23:0], beat[25:24], 0, taken);
        beat_core = core_cycle;
      end
    join
    if (!completed || response !== OKAY)
      fail($sformatf("raced write to 0x%03h answered %b", address, response));

    // Report the core edges of both handshakes and of the beat, counted from the drive point
    note($sformatf("write of %08h to 0x%03h raced with a start beat: address taken at core edge %0d, data at %0d, beat at %0d",
                   data, address, 2 * (u_master.aw_accept_cycle - start_axil) + 1,
                   2 * (u_master.w_accept_cycle - start_axil) + 1, beat_core - start_core));
  endtask

  // When set, the source stays idle after the first full symbol until the first cell of its pass
  bit idle_after_full = 0;

  // Largest interpolation (two accesses for each of 577 history words, then 3,364 pairs), with room for
  // the phase computation and the first cell of the pass
  localparam int END_TO_CELL_CYCLES = 5000;

  task automatic expect_pass_while_idle();
    int ended;
    int waited;

    // Time from carrier Kmax only where no earlier pass holds back the interpolation
    if (u_checker.pass_open)
      fail($sformatf("%s: a pass is still open where the source goes idle", loaded_case));
    ended = core_cycle;
    note($sformatf("%s: source idle after the full symbol that ends before beat %0d", loaded_case, stream_beat));

    waited = 0;
    while (!(m_cell_tvalid === 1'b1 && m_cell_tuser === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > END_TO_CELL_CYCLES)
        fail($sformatf("%s: no cell of the pass within %0d cycles of carrier Kmax (cycle %0d), with the source idle since then",
                       loaded_case, END_TO_CELL_CYCLES, ended));
    end
    note($sformatf("%s: first cell of its pass %0d cycles after carrier Kmax, source resumes", loaded_case, waited));
    @(negedge core_clk);
  endtask

  task automatic stream_case(input bit start_now, input bit keep_registers);
    int write_index;
    bit taken;
    bit sent;

    stream_active = 1;
    write_index = 0;

    // Registers kept through a core reset need not be written before carrier 0
    if (keep_registers)
      while (write_index < write_count && csr_items[write_index][75:44] == 0)
        write_index++;
    if (!start_now)
      @(negedge core_clk);
    for (stream_beat = 0; stream_beat < beat_count; stream_beat++) begin
      sent = 0;
      if (idle_after_full && stream_beat == full_end_beat)
        expect_pass_while_idle();
      while (!sent && write_index < write_count && csr_items[write_index][75:44] <= 32'(stream_beat)) begin
        if (race_start_writes && stream_beat > 0 && stimulus[stream_beat][24]
            && csr_items[write_index][75:44] == 32'(stream_beat)) begin
          race_write(csr_items[write_index][43:32], csr_items[write_index][31:0], stimulus[stream_beat], taken);
          sent = 1;
        end else begin
          write_register(csr_items[write_index][43:32], csr_items[write_index][31:0]);
          @(negedge core_clk);
        end
        write_index++;
      end
      if (!sent)
        u_source.send(stimulus[stream_beat][23:0], stimulus[stream_beat][25:24], int'(stimulus[stream_beat][35:28]), taken);
      if (!taken)
        break;
    end
    if (!u_source.abort) begin
      while (write_index < write_count) begin
        write_register(csr_items[write_index][43:32], csr_items[write_index][31:0]);
        write_index++;
      end
    end
    stream_active = 0;
  endtask

  bit stream_request = 0;
  bit stream_now = 0;
  bit stream_keeps_registers = 0;

  initial forever begin
    wait (stream_request);
    stream_case(stream_now, stream_keeps_registers);
    stream_request = 0;
  end

  // Start streaming the loaded case in the background
  task automatic stream_start(input bit start_now = 0, input bit keep_registers = 0);
    if (stream_request)
      fail("stream started twice");
    stream_now = start_now;
    stream_keeps_registers = keep_registers;
    stream_request = 1;
    stream_active = 1;
  endtask

  // Stop the stream at once, for a reset
  task automatic abort_stream();
    u_source.abort = 1;
    while (stream_active)
      @(negedge core_clk);
    u_source.abort = 0;
  endtask

  // PHASE and STATUS against the model after each pass

  int          phase_rows [2];
  int          row_l [2][64];
  int          row_pairs [2][64];
  logic [31:0] row_phase [2][64];

  task automatic read_phase_rows(input string file, input int run);
    string line;
    string kind;
    int handle;
    int fields;
    int symbol, pattern, extended, pairs, last_k, cleared;
    logic [15:0] phi, theta_cp, theta_dd;

    handle = $fopen({CASE_FOLDER, loaded_case, "/", file}, "r");
    if (handle == 0)
      fail($sformatf("no %s for %s", file, loaded_case));
    phase_rows[run] = 0;
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%d %s %d %d %d %d %d %h %h %h", symbol, kind, pattern, extended, pairs, last_k,
                       cleared, phi, theta_cp, theta_dd);
      if (fields == 10) begin
        if (phase_rows[run] == 64)
          fail($sformatf("%s of %s has more symbols than the testbench stores", file, loaded_case));
        row_l[run][phase_rows[run]] = symbol;
        row_pairs[run][phase_rows[run]] = pairs;
        row_phase[run][phase_rows[run]] = {theta_cp, phi};
        phase_rows[run]++;
      end
    end
    $fclose(handle);
  endtask

  // Row of a pass with cells, counting only the symbols that have pairs
  function automatic int pass_row(input int run, input int pass);
    int seen;

    seen = 0;
    for (int r = 0; r < phase_rows[run]; r++)
      if (row_pairs[run][r] > 0) begin
        if (seen == pass)
          return r;
        seen++;
      end
    return -1;
  endfunction

  // STATUS may name this pass, a pass without cells after it, or the next pass with cells
  function automatic bit phase_fits(input int run, input int pass, input logic [8:0] l, input logic [31:0] phase);
    int first;
    int last;

    first = pass_row(run, pass);
    if (first < 0)
      return 0;
    last = pass_row(run, pass + 1);
    if (last < 0)
      last = phase_rows[run] - 1;
    for (int r = first; r <= last; r++)
      if (9'(row_l[run][r]) == l)
        return phase === row_phase[run][r];
    return 0;
  endfunction

  // Cycles from the last cell of a pass to the PHASE read
  localparam int PHASE_READ_DELAY = 600;

  // Read PHASE between two reads of STATUS that name the same pass. The read waits until the next
  // symbol's interpolation has started, which is where PHASE must still show the finished pass.
  task automatic check_pass_phase(input int pass, input bit new_run, input bit old_run);
    logic [31:0] status;
    logic [31:0] phase;
    logic [31:0] again;
    int run;
    int row;

    repeat (PHASE_READ_DELAY) @(posedge core_clk);
    for (int tries = 0; tries < 3; tries++) begin
      read_register(own(REG_STATUS), status);
      read_register(own(REG_PHASE), phase);
      read_register(own(REG_STATUS), again);
      if (again[24:16] === status[24:16])
        break;
    end
    if (again[24:16] !== status[24:16])
      fail($sformatf("%s: STATUS changed around every read of PHASE after pass %0d", loaded_case, pass));
    if ((new_run && phase_fits(0, pass, status[24:16], phase)) || (old_run && phase_fits(1, pass, status[24:16], phase)))
      return;
    run = new_run ? 0 : 1;
    row = pass_row(run, pass);
    if (row < 0)
      fail($sformatf("%s: pass %0d has no symbol in the model's table", loaded_case, pass));
    fail($sformatf("%s: PHASE reads %08h with STATUS l = %0d after pass %0d, expected %08h, the phase of l = %0d",
                   loaded_case, phase, status[24:16], pass, row_phase[run][row], row_l[run][row]));
  endtask

  task automatic wait_for_case();
    int waited;
    int limit;
    int checked;
    int first;

    waited = 0;
    limit = 60000 + 6 * cell_count;
    read_phase_rows(symbol_table, 0);
    first = u_checker.passes_taken;
    checked = first;
    while (!u_checker.case_done || stream_active) begin
      if (checked < u_checker.passes_taken) begin
        check_pass_phase(checked, 1, 0);
        checked++;
      end
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d of %0d cells after %0d cycles", loaded_case, u_checker.next_index, cell_count, waited));
    end
    note($sformatf("%s: PHASE and STATUS agree with the model after %0d passes", loaded_case, checked - first));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    u_checker.arm();
    note($sformatf("streaming %s", name));
    stream_start();
    wait_for_case();
    note($sformatf("%s: all %0d cells match", name, cell_count));
  endtask

  // Start a case in the background, and wait until some of its cells have left
  task automatic start_case(input string name, input int cells_before_return);
    load_case(name);
    u_checker.arm();
    note($sformatf("streaming %s", name));
    stream_start();
    wait_for_cells(cells_before_return);
  endtask

  task automatic wait_for_cells(input int cells);
    int waited;

    waited = 0;
    while (u_checker.next_index < cells) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000)
        fail($sformatf("%s: waiting for cell %0d, %0d arrived", loaded_case, cells, u_checker.next_index));
    end
  endtask

  task automatic fresh_start();
    if (stream_active)
      abort_stream();
    u_sink.mode = u_sink.READY_ALWAYS;
    both_resets();
    note("resets released");
  endtask

  task automatic wait_history_clear();
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      read_register(own(REG_STATUS), status);
      polls++;
      if (polls > 1000)
        fail("history clear does not end");
    end while (status[0]);
  endtask

  // Case status against the model's symbol table

  string symbol_table = "symbols.txt";

  task automatic check_case_status(input bit events_kept = 1);
    string path;
    string line;
    string kind;
    int handle;
    int fields;
    int symbol, pattern, extended, pairs, last_k, cleared;
    logic [15:0] phi, theta_cp, theta_dd;
    bit found;
    logic [31:0] status;

    path = {CASE_FOLDER, loaded_case, "/", symbol_table};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("no symbol table for %s", loaded_case));
    found = 0;
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%d %s %d %d %d %d %d %h %h %h", symbol, kind, pattern, extended, pairs, last_k,
                       cleared, phi, theta_cp, theta_dd);
      if (fields == 10)
        found = 1;
    end
    $fclose(handle);
    if (!found)
      fail($sformatf("symbol table of %s has no symbols", loaded_case));

    // Let the decision-directed angle of the last pass settle
    repeat (200) @(posedge core_clk);
    expect_register(own(REG_PHASE), {theta_cp, phi});
    expect_register(own(REG_DDPHASE), {16'h0, theta_dd});
    read_register(own(REG_STATUS), status);
    if (status[24:16] !== 9'(symbol) || status[3:0] !== 4'h0)
      fail($sformatf("STATUS reads %08h after %s, expected l = %0d and no flags", status, loaded_case, symbol));
    expect_register(own(REG_CELLS), u_checker.cells_since_reset);
    if (events_kept)
      expect_register(own(REG_EVENTS), 32'(expected_events));
    note($sformatf("%s: PHASE, DDPHASE, STATUS, CELLS and EVENTS match", loaded_case));
  endtask

  task automatic check_figures_of_pass();
    if (u_checker.best_cells == 0)
      fail("no full combining pass was timed");
    if (u_checker.multipliers == 12 && u_checker.best_cycles != u_checker.best_cells + 7)
      fail($sformatf("a pass of %0d cells took %0d cycles", u_checker.best_cells, u_checker.best_cycles));
  endtask

  // Workload

  task automatic test_workload();
    run_case("workload");
    check_case_status();
    check_figures_of_pass();
    $display("FIGURE combine_cycles %0d", u_checker.best_cycles);
    $display("FIGURE combine_cells %0d", u_checker.best_cells);
    $display("FIGURE multipliers %0d", u_checker.multipliers);
  endtask

  // Pilot patterns, carrier modes and frames

  task automatic test_patterns();
    string names [5] = '{"pp2_extended", "pp3_normal", "pp4_extended", "pp5_normal", "pp5_extended"};

    // Stop the source after carrier Kmax of the first data symbol, whose pass must follow without another beat
    idle_after_full = 1;
    foreach (names[i]) begin
      if (i > 0)
        fresh_start();

      // Give one case a random sink and random input gaps
      u_sink.mode = names[i] == "pp4_extended" ? u_sink.READY_RANDOM : u_sink.READY_ALWAYS;
      u_source.gap_mode = names[i] == "pp4_extended" ? u_source.GAPS_RANDOM : u_source.GAPS_NONE;
      run_case(names[i]);
      check_case_status();
    end
    idle_after_full = 0;
  endtask

  // Phase ramp, phase step, a weak signal and a small 256-QAM grid

  task automatic test_phase();
    run_case("pp2_normal_ramp");
    check_case_status();
    fresh_start();
    run_case("pp4_normal_step");
    check_case_status();
    fresh_start();
    run_case("weak_signal");
    check_case_status();
    fresh_start();
    run_case("small_grid");
    check_case_status();
  endtask

  // Sink that waits for valid, with input bursts

  task automatic test_sink_wait();
    u_sink.mode = u_sink.READY_AFTER_VALID;
    u_source.gap_mode = u_source.GAPS_BURSTS;
    run_case("pp3_extended_bursts");
    check_case_status();
  endtask

  // Sink that toggles, with full-rate input during each pass

  task automatic test_sink_toggle();
    u_sink.mode = u_sink.READY_TOGGLE;
    run_case("pp3_normal");
    check_case_status();
  endtask

  // Configuration and pattern changes

  task automatic test_config();
    run_case("config_change");
    check_case_status();
    fresh_start();
    run_case("pattern_change");
    check_case_status();
  endtask

  // Short and long symbols

  localparam int SHORT_FIRST = 7;
  localparam int SHORT_LAST = 19;

  int carriers_sent;

  // Wait until the pass of symbol l has taken its last cell, then read its l from STATUS
  task automatic expect_short_pass(input int l);
    logic [31:0] status;
    int waited;

    waited = 0;
    while (u_checker.counted_passes < l - SHORT_FIRST + 1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("no pass of the short symbol l = %0d", l));
    end
    read_register(own(REG_STATUS), status);
    if (status[24:16] !== 9'(l) || status[3:0] !== 4'h0)
      fail($sformatf("STATUS reads %08h after the pass of l = %0d", status, l));
    if (u_checker.counted_pass_cells == 0 || u_checker.counted_pass_cells > carriers_sent)
      fail($sformatf("pass of l = %0d has %0d cells from %0d carriers", l, u_checker.counted_pass_cells,
                     carriers_sent));
  endtask

  // Carry on the frame with short data symbols, each a start beat and a few hundred carriers. Their cells
  // are only counted, and STATUS is read after every pass while the next symbol waits.
  task automatic short_symbol_stream();
    bit taken;
    int carriers;

    note($sformatf("short data symbols l = %0d to %0d", SHORT_FIRST, SHORT_LAST));
    u_checker.arm_count_only();
    @(negedge core_clk);
    for (int l = SHORT_FIRST; l <= SHORT_LAST + 1; l++) begin
      // Send the start beat that ends symbol l - 1, then the carriers of l
      u_source.send(24'($urandom), l > SHORT_LAST ? 2'b11 : 2'b01, 0, taken);
      if (l > SHORT_FIRST)
        carriers_sent = carriers;
      carriers = l > SHORT_LAST ? 1 : $urandom_range(400, 150);
      for (int k = 1; k < carriers; k++)
        u_source.send(24'($urandom), 2'b00, 0, taken);
      if (l > SHORT_FIRST)
        expect_short_pass(l - 1);
    end
    note($sformatf("%0d short passes, %0d cells", u_checker.counted_passes, u_checker.counted_cells));
    expect_register(own(REG_CELLS), u_checker.cells_since_reset);
    expect_register(own(REG_EVENTS), 32'h1);
  endtask

  task automatic test_symbols();
    run_case("short_long");
    check_case_status();
    expect_register(own(REG_EVENTS), 32'h3);

    // Clear each event on its own
    write_register(own(REG_EVENTS), 32'h1);
    repeat (4) @(posedge axil_clk);
    expect_register(own(REG_EVENTS), 32'h2);
    write_register(own(REG_EVENTS), 32'h6);
    repeat (4) @(posedge axil_clk);
    expect_register(own(REG_EVENTS), 32'h0);

    short_symbol_stream();

    // Show that a core reset and an AXI reset each clear the events
    fresh_start();
    run_case("short_long");
    expect_register(own(REG_EVENTS), 32'h3);
    core_reset(CORE_RESET_CYCLES);
    repeat (4) @(posedge axil_clk);
    expect_register(own(REG_EVENTS), 32'h0);
    expect_register(own(REG_CELLS), 32'h0);
    fresh_start();
    run_case("short_long");
    expect_register(own(REG_EVENTS), 32'h3);
    axil_reset(AXI_RESET_CYCLES);
    repeat (4) @(posedge axil_clk);
    expect_register(own(REG_EVENTS), 32'h0);
  endtask

  // Resets

  localparam string RESET_CASE = "pp2_normal_ramp";

  // Assert both resets in the same cycle, each for its minimum length
  task automatic both_resets_now();
    @(negedge core_clk);
    w_core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    u_master.abort = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        w_core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axil_clk);
        @(negedge core_clk);
        s_axil_aresetn = 1'b1;
      end
    join
    u_master.abort = 0;
    config_shadow = '0;
    frame_shadow = FRAME_RESET;
  endtask

  task automatic random_point_in_case(input string name);
    int cells;

    load_case(name);
    cells = $urandom_range(cell_count - 200, 200);
    start_case(name, cells);
    repeat ($urandom_range(40, 0)) @(negedge core_clk);
    note($sformatf("reset point after %0d cells", u_checker.next_index));
  endtask

  // Replay the loaded case from its first beat, offering carrier 0 at once
  task automatic replay_now();
    u_checker.arm();
    stream_start(1, 1);
  endtask

  task automatic test_core_reset_alone();
    logic [31:0] config_before;
    logic [31:0] frame_before;
    logic [31:0] data;

    note("core reset alone in mid-traffic");
    random_point_in_case(RESET_CASE);
    config_before = config_shadow;
    frame_before = frame_shadow;
    u_source.abort = 1;
    core_reset(CORE_RESET_CYCLES);
    if (stream_active)
      fail("the carrier stream did not stop at the reset");
    u_source.abort = 0;

    // Offer carrier 0 in the first cycle after the reset, the registers are kept
    replay_now();
    read_register(own(REG_CELLS), data);
    if (data !== 32'h0)
      fail($sformatf("CELLS reads %0d after the core reset", data));
    expect_register(own(REG_STATUS), 32'h1, 32'h1);
    expect_register(own(REG_CONFIG), config_before);
    expect_register(own(REG_FRAME), frame_before);
    wait_for_case();
    check_case_status();
  endtask

  task automatic test_axil_reset_alone();
    logic [31:0] config_before;
    logic [31:0] frame_before;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    note("AXI reset alone in mid-traffic");
    fresh_start();
    random_point_in_case(RESET_CASE);

    // Pause the carriers so that no start of symbol sees the reset values
    u_source.hold = 1;
    while (stream_active && (!u_source.paused || u_master.write_busy))
      @(negedge core_clk);
    config_before = config_shadow;
    frame_before = frame_shadow;
    axil_reset(AXI_RESET_CYCLES);

    // Request in the first cycle after the reset
    axil_read(own(REG_ID), 3'b000, 1, data, response, completed);
    if (!completed || response !== OKAY || data !== (ID_VALUE | 32'(inst_id)))
      fail($sformatf("ID reads %08h, response %b, after the AXI reset", data, response));
    expect_register(own(REG_CONFIG), 32'h0);
    expect_register(own(REG_FRAME), FRAME_RESET);
    write_register(own(REG_CONFIG), config_before);
    write_register(own(REG_FRAME), frame_before);
    u_source.hold = 0;
    wait_for_case();
    check_case_status(0);
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    note("both resets together at their minimum length");
    fresh_start();
    random_point_in_case(RESET_CASE);
    u_source.abort = 1;
    both_resets_now();
    if (stream_active)
      fail("the carrier stream did not stop at the reset");
    u_source.abort = 0;

    // Request in the first cycle after the AXI reset, then replay with the case's own writes
    axil_read(own(REG_FRAME), 3'b000, 1, data, response, completed);
    if (!completed || response !== OKAY || data !== FRAME_RESET)
      fail($sformatf("FRAME reads %08h, response %b, after both resets", data, response));
    u_checker.arm();
    stream_start();
    wait_for_case();
    check_case_status();
  endtask

  // Reset the AXI domain in every cycle of one kind of transfer
  task automatic axil_reset_across(input string kind, input logic [11:0] address);
    int span;
    int start;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    // Measure the transfer once
    start = axil_cycle;
    if (kind == "write")
      axil_write(address, 32'h0000_0123, 4'hF, 3'b000, 0, response, completed);
    else
      axil_read(address, 3'b000, 0, data, response, completed);
    span = axil_cycle - start + 1;

    for (int offset = 0; offset <= span; offset++) begin
      fork
        begin
          if (kind == "write")
            axil_write(address, 32'h0000_0155, 4'hF, 3'b000, 0, response, completed);
          else
            axil_read(address, 3'b000, 0, data, response, completed);
        end
        begin
          repeat (offset) @(posedge axil_clk);
          axil_reset(AXI_RESET_CYCLES);
        end
      join

      // No response may follow, and the chain works again
      repeat (6) @(posedge axil_clk);
      expect_register(own(REG_FRAME), FRAME_RESET);
      read_register({2'd1, 10'h010}, data);
      if (data !== u_neighbour.pattern({2'd1, 10'h010}))
        fail($sformatf("forwarded read after an AXI reset returns %08h", data));
    end
    note($sformatf("AXI reset in each of %0d cycles of a %s to 0x%03h", span + 1, kind, address));
  endtask

  // Reset the core in each core cycle of an AXI transfer
  task automatic core_reset_across(input string kind, input logic [9:0] offset);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    for (int phase = 0; phase < 4; phase++) begin
      fork
        begin
          if (kind == "write")
            axil_write(own(offset), 32'h0000_0010 + 32'(phase), 4'hF, 3'b000, 0, response, completed);
          else
            axil_read(own(offset), 3'b000, 0, data, response, completed);
          if (!completed || response !== OKAY)
            fail($sformatf("%s of 0x%03h answered %b across a core reset", kind, offset, response));
        end
        begin
          @(posedge axil_clk);
          repeat (phase) @(negedge core_clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (kind == "write")
        expect_register(own(offset), 32'h0000_0010 + 32'(phase));
    end
    repeat (4) @(posedge axil_clk);
    expect_register(own(REG_CELLS), 32'h0);
    note($sformatf("core reset in each core cycle of a %s of 0x%03h", kind, offset));
  endtask

  // Core reset after a symbol's last carrier, before its combining pass has started
  task automatic test_core_reset_before_pass();
    int starts;
    int next_start;
    int delay;

    note("core reset between the end of a symbol and its pass");
    fresh_start();
    load_case(RESET_CASE);

    // Find the start beat that follows the second data symbol
    starts = 0;
    next_start = -1;
    for (int beat = 0; beat < beat_count && next_start < 0; beat++)
      if (stimulus[beat][24]) begin
        starts++;
        if (starts == 5)
          next_start = beat;
      end
    if (next_start < 0)
      fail($sformatf("%s has too few symbols", RESET_CASE));

    u_checker.arm();
    stream_start();
    while (!(stream_beat == next_start && s_carrier_tready === 1'b0)) begin
      @(negedge core_clk);
      if (!stream_active)
        fail("the stream ended before the reset point");
    end
    delay = $urandom_range(30, 0);
    repeat (delay) @(negedge core_clk);
    note($sformatf("reset %0d cycles after the symbol end, %0d cells taken", delay, u_checker.next_index));
    u_source.abort = 1;
    core_reset(CORE_RESET_CYCLES);
    if (stream_active)
      fail("the carrier stream did not stop at the reset");
    u_source.abort = 0;

    replay_now();
    wait_for_case();
    check_case_status();
  endtask

  // Shift the scan chains for a few clocks with both resets held, at the shift-mode clock
  task automatic scan_shift_in_reset();
    note("scan shift with both resets held");
    if (stream_active)
      abort_stream();
    @(negedge core_clk);
    w_core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    u_master.abort = 1;
    repeat (4) @(negedge core_clk);
    shift_clocks = 1;
    repeat (2) @(negedge core_clk);

    // Enter test mode, shift, and leave in the reverse order
    w_test_mode = 1'b1;
    @(negedge core_clk);
    w_scan_en = 1'b1;
    for (int i = 0; i < 12; i++) begin
      w_scan_in = 8'($urandom);
      @(negedge core_clk);
    end
    w_scan_en = 1'b0;
    @(negedge core_clk);
    w_scan_en = 1'b1;
    @(negedge core_clk);
    w_scan_en = 1'b0;
    w_scan_in = 8'h00;
    repeat (2) @(negedge core_clk);
    w_test_mode = 1'b0;
    repeat (2) @(negedge core_clk);
    shift_clocks = 0;

    // Hold both resets for their minimum length in functional mode
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        w_core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axil_clk);
        @(negedge core_clk);
        s_axil_aresetn = 1'b1;
      end
    join
    u_master.abort = 0;
    config_shadow = '0;
    frame_shadow = FRAME_RESET;
    expect_register(own(REG_FRAME), FRAME_RESET);
  endtask

  task automatic test_resets();
    test_core_reset_alone();
    test_axil_reset_alone();
    test_both_resets();
    test_core_reset_before_pass();

    fresh_start();
    axil_reset_across("write", own(REG_FRAME));
    axil_reset_across("read", own(REG_FRAME));
    axil_reset_across("write", {2'd1, 10'h020});
    axil_reset_across("read", {2'd2, 10'h030});
    core_reset_across("write", REG_FRAME);
    core_reset_across("read", REG_CELLS);
    core_reset_across("read", REG_STATUS);

    // Replay after a scan shift and the last resets
    scan_shift_in_reset();
    run_case(RESET_CASE);
  endtask

  // AXI4-Lite

  task automatic expect_decerr_read(input logic [11:0] address);
    logic [31:0] data;

    read_register(address, data, DECERR);
    if (data !== 32'h0)
      fail($sformatf("DECERR read of 0x%03h returns %08h", address, data));
  endtask

  // Forwarded transfers pass exactly one register each way
  localparam int FORWARD_CYCLES = 1;

  int request_stages = 0;
  int response_stages = 0;

  task automatic check_stages(input string what, input int request, input int response);
    if (request != FORWARD_CYCLES || response != FORWARD_CYCLES)
      fail($sformatf("%s forwarded after %0d cycles and answered %0d cycles after the east response", what,
                     request, response));
    if (request != request_stages || response != response_stages)
      note($sformatf("%s: request forwarded %0d cycles after the west handshake, response %0d after the east",
                     what, request, response));
    request_stages = request;
    response_stages = response;
  endtask

  task automatic forwarded_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [2:0] protection, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    int requests;
    int write_handshake;

    requests = u_neighbour.write_requests;
    axil_write(address, data, strobe, protection, 0, response, completed);
    if (!completed || response !== expected)
      fail($sformatf("forwarded write to 0x%03h answered %b, expected %b", address, response, expected));
    if (u_neighbour.write_requests != requests + 1)
      fail($sformatf("write to 0x%03h did not reach the east neighbour", address));
    if (u_neighbour.last_awaddr !== address || u_neighbour.last_awprot !== protection
        || u_neighbour.last_wdata !== data || u_neighbour.last_wstrb !== strobe)
      fail($sformatf("write to 0x%03h forwarded as 0x%03h prot %b data %08h strobe %b", address,
                     u_neighbour.last_awaddr, u_neighbour.last_awprot, u_neighbour.last_wdata, u_neighbour.last_wstrb));
    if (u_neighbour.aw_first_cycle <= u_master.aw_accept_cycle || u_neighbour.w_first_cycle <= u_master.w_accept_cycle)
      fail($sformatf("write to 0x%03h forwarded before its west handshake", address));

    // Time each write channel from its own west handshake
    write_handshake = u_neighbour.aw_first_cycle - u_master.aw_accept_cycle;
    if (u_neighbour.w_first_cycle - u_master.w_accept_cycle != write_handshake)
      fail($sformatf("write to 0x%03h: address forwarded after %0d cycles, data after %0d", address,
                     write_handshake, u_neighbour.w_first_cycle - u_master.w_accept_cycle));
    check_stages("write", write_handshake, u_master.b_first_cycle - u_neighbour.b_accept_cycle);
  endtask

  task automatic forwarded_read(input logic [11:0] address, input logic [2:0] protection,
                                input logic [31:0] expected_data, input logic [1:0] expected = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int requests;

    requests = u_neighbour.read_requests;
    axil_read(address, protection, 0, data, response, completed);
    if (!completed || response !== expected)
      fail($sformatf("forwarded read of 0x%03h answered %b, expected %b", address, response, expected));
    if (data !== expected_data)
      fail($sformatf("forwarded read of 0x%03h returns %08h, expected %08h", address, data, expected_data));
    if (u_neighbour.read_requests != requests + 1)
      fail($sformatf("read of 0x%03h did not reach the east neighbour", address));
    if (u_neighbour.last_araddr !== address || u_neighbour.last_arprot !== protection)
      fail($sformatf("read of 0x%03h forwarded as 0x%03h prot %b", address, u_neighbour.last_araddr,
                     u_neighbour.last_arprot));
    check_stages("read", u_neighbour.ar_first_cycle - u_master.ar_accept_cycle,
                 u_master.r_first_cycle - u_neighbour.r_accept_cycle);
  endtask

  task automatic axil_registers();
    logic [31:0] data;

    note("register reset values");
    wait_history_clear();
    expect_register(own(REG_ID), ID_VALUE | 32'(inst_id));
    expect_register(own(REG_CONFIG), 32'h0);
    expect_register(own(REG_FRAME), FRAME_RESET);
    expect_register(own(REG_STATUS), 32'h0);
    expect_register(own(REG_PHASE), 32'h0);
    expect_register(own(REG_DDPHASE), 32'h0);
    expect_register(own(REG_CELLS), 32'h0);
    expect_register(own(REG_EVENTS), 32'h0);
    expect_register(own(REG_BIST_FAIL), 32'h0);
    expect_register(own(REG_DDWEIGHT), 32'h0);
    expect_register(own(REG_UNMAPPED), 32'h0);
    expect_register(own(10'h200), 32'h0);
    expect_register(own(10'h3FC), 32'h0);

    note("register writes and strobes");
    write_register(own(REG_CONFIG), 32'hFFFF_FFFF);
    expect_register(own(REG_CONFIG), CONFIG_MASK);
    write_register(own(REG_FRAME), 32'hFFFF_FFFF);
    expect_register(own(REG_FRAME), FRAME_MASK);
    write_register(own(REG_CONFIG), 32'h0, 4'b0001);
    expect_register(own(REG_CONFIG), 32'h0000_0100);
    write_register(own(REG_CONFIG), 32'h0, 4'b0010);
    expect_register(own(REG_CONFIG), 32'h0);
    write_register(own(REG_CONFIG), 32'h0000_01A6, 4'b1110);
    expect_register(own(REG_CONFIG), 32'h0000_0100);
    write_register(own(REG_CONFIG), 32'hFFFF_FF32, 4'b0001);
    expect_register(own(REG_CONFIG), 32'h0000_0132);
    write_register(own(REG_CONFIG), 32'hFFFF_FFFF, 4'b0000);
    expect_register(own(REG_CONFIG), 32'h0000_0132);
    write_register(own(REG_FRAME), 32'h1234_ABCD, 4'b1100);
    expect_register(own(REG_FRAME), FRAME_MASK);
    write_register(own(REG_FRAME), 32'h1234_00CD, 4'b0011);
    expect_register(own(REG_FRAME), 32'h0000_00CD);
    write_register(own(REG_DDWEIGHT), 32'hFFFF_FFFF);
    expect_register(own(REG_DDWEIGHT), DDWEIGHT_MASK);
    write_register(own(REG_DDWEIGHT), 32'h1234_5678, 4'b0001);
    expect_register(own(REG_DDWEIGHT), 32'h0000_FF78);
    write_register(own(REG_DDWEIGHT), 32'h1234_5678, 4'b0010);
    expect_register(own(REG_DDWEIGHT), 32'h0000_5678);
    write_register(own(REG_DDWEIGHT), 32'hFFFF_0000, 4'b1100);
    expect_register(own(REG_DDWEIGHT), 32'h0000_5678);
    write_register(own(REG_DDWEIGHT), 32'h0000_A5C3, 4'b0000);
    expect_register(own(REG_DDWEIGHT), 32'h0000_5678);
    write_register(own(REG_DDWEIGHT), 32'h0000_A5C3, 4'b0011);
    expect_register(own(REG_DDWEIGHT), 32'h0000_A5C3);

    // The core reset keeps DDWEIGHT, the AXI reset clears it
    core_reset(CORE_RESET_CYCLES);
    repeat (4) @(posedge axil_clk);
    expect_register(own(REG_DDWEIGHT), 32'h0000_A5C3);
    expect_register(own(REG_FRAME), 32'h0000_00CD);
    axil_reset(AXI_RESET_CYCLES);
    expect_register(own(REG_DDWEIGHT), 32'h0);
    expect_register(own(REG_FRAME), FRAME_RESET);
    wait_history_clear();

    // Address bits 1:0 are ignored
    write_register(own(10'h007), 32'h0000_0021);
    expect_register(own(10'h006), 32'h0000_0021);
    expect_register(own(10'h003), ID_VALUE | 32'(inst_id));

    // Read-only and unmapped writes change nothing
    write_register(own(REG_ID), 32'h0);
    write_register(own(REG_STATUS), 32'hFFFF_FFFF);
    write_register(own(REG_PHASE), 32'hFFFF_FFFF);
    write_register(own(REG_DDPHASE), 32'hFFFF_FFFF);
    write_register(own(REG_CELLS), 32'hFFFF_FFFF);
    write_register(own(REG_BIST_FAIL), 32'hFFFF_FFFF);
    write_register(own(REG_EVENTS), 32'hFFFF_FFFF);
    write_register(own(REG_DDWEIGHT), 32'hFFFF_FFFF);
    write_register(own(REG_UNMAPPED), 32'hFFFF_FFFF);
    write_register(own(10'h3F0), 32'hFFFF_FFFF);
    expect_register(own(REG_ID), ID_VALUE | 32'(inst_id));
    expect_register(own(REG_STATUS), 32'h0);
    expect_register(own(REG_PHASE), 32'h0);
    expect_register(own(REG_DDPHASE), 32'h0);
    expect_register(own(REG_CELLS), 32'h0);
    expect_register(own(REG_BIST_FAIL), 32'h0);
    expect_register(own(REG_EVENTS), 32'h0);
    expect_register(own(REG_DDWEIGHT), DDWEIGHT_MASK);
    expect_register(own(REG_UNMAPPED), 32'h0);
    expect_register(own(10'h3F0), 32'h0);

    // Address and data in either order, and slow response readies
    for (int lead = -3; lead <= 3; lead += 2) begin
      u_master.data_offset = lead;
      u_master.response_delay = lead + 3;
      write_register(own(REG_FRAME), 32'h0000_0100 + 32'(lead + 3));
      expect_register(own(REG_FRAME), 32'h0000_0100 + 32'(lead + 3));
    end
    u_master.data_offset = 0;
    u_master.response_delay = 0;
    write_register(own(REG_CONFIG), 32'h0);
    write_register(own(REG_FRAME), FRAME_RESET);
    write_register(own(REG_DDWEIGHT), 32'h0);
    expect_register(own(REG_DDWEIGHT), 32'h0);
  endtask

  task automatic axil_forwarding();
    logic [11:0] address;
    logic [31:0] word;

    note("forwarding to instances 1 to 3");
    for (int instance_index = 1; instance_index < 4; instance_index++) begin
      address = {2'(instance_index), 10'h010};
      forwarded_read(address, 3'(instance_index + 2), u_neighbour.pattern(address));
      address = {2'(instance_index), 10'h024};
      word = u_neighbour.pattern(address);
      forwarded_write(address, 32'hA5C3_0000 + 32'(instance_index), 4'b0110, 3'(instance_index));
      forwarded_read(address, 3'b000, merge(word, 32'hA5C3_0000 + 32'(instance_index), 4'b0110));
    end

    // East response codes are passed back unchanged
    forwarded_read({2'd1, 10'h3FC}, 3'b000, u_neighbour.pattern({2'd1, 10'h3FC}), SLVERR);
    forwarded_write({2'd3, 10'h3FC}, 32'h1, 4'hF, 3'b000, SLVERR);

    // Slow east neighbour and slow west readies
    u_neighbour.latency = 12;
    u_master.response_delay = 5;
    u_master.data_offset = 2;
    forwarded_write({2'd2, 10'h100}, 32'h0BAD_F00D, 4'hF, 3'b111);
    forwarded_read({2'd2, 10'h100}, 3'b000, 32'h0BAD_F00D);
    u_master.data_offset = -2;
    forwarded_write({2'd2, 10'h104}, 32'h1234_5678, 4'b1001, 3'b000);
    u_neighbour.latency = 1;
    u_master.response_delay = 0;
    u_master.data_offset = 0;
  endtask

  task automatic axil_concurrent();
    logic [31:0] data;
    logic [31:0] east_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    int write_handshake;

    note("concurrent read and write");
    write_register(own(REG_FRAME), 32'h0000_0055);
    fork
      axil_write(own(REG_FRAME), 32'h0000_0066, 4'hF, 3'b000, 0, write_response, write_completed);
      axil_read(own(REG_FRAME), 3'b000, 0, data, read_response, read_completed);
    join
    if (!write_completed || !read_completed || write_response !== OKAY || read_response !== OKAY)
      fail("concurrent read and write of FRAME did not both complete");
    write_handshake = u_master.aw_accept_cycle > u_master.w_accept_cycle ? u_master.aw_accept_cycle
                                                                          : u_master.w_accept_cycle;
    if (u_master.ar_accept_cycle <= write_handshake && data !== 32'h0000_0055)
      fail($sformatf("read beside a write of FRAME returns %08h, not the old value", data));
    if (data !== 32'h0000_0055 && data !== 32'h0000_0066)
      fail($sformatf("read beside a write of FRAME returns %08h", data));
    expect_register(own(REG_FRAME), 32'h0000_0066);
    frame_shadow = 32'h0000_0066;

    // Local read while a forwarded write waits in the east
    u_neighbour.latency = 20;
    fork
      axil_write({2'd1, 10'h050}, 32'hCAFE_0001, 4'hF, 3'b000, 0, write_response, write_completed);
      begin
        repeat (3) @(posedge axil_clk);
        axil_read(own(REG_ID), 3'b000, 0, data, read_response, read_completed);
      end
    join
    if (!write_completed || write_response !== OKAY || !read_completed || read_response !== OKAY
        || data !== (ID_VALUE | 32'(inst_id)))
      fail("local read beside a forwarded write failed");

    // Forwarded read and write of one east register
    east_data = u_neighbour.word_at({2'd2, 10'h060});
    fork
      axil_write({2'd2, 10'h060}, 32'hCAFE_0002, 4'hF, 3'b000, 0, write_response, write_completed);
      axil_read({2'd2, 10'h060}, 3'b000, 0, data, read_response, read_completed);
    join
    if (!write_completed || write_response !== OKAY || !read_completed || read_response !== OKAY
        || (data !== east_data && data !== 32'hCAFE_0002))
      fail($sformatf("forwarded read beside a forwarded write returns %08h", data));
    u_neighbour.latency = 1;
    write_register(own(REG_FRAME), FRAME_RESET);
  endtask

  // Second write offered while the first still waits for its response
  task automatic axil_overlapped_writes();
    logic [11:0] first_address [4];
    logic [11:0] second_address [4];
    logic [31:0] first_data [4];
    logic [31:0] second_data [4];
    int lead [4];
    logic [1:0] first_response;
    logic [1:0] second_response;

    note("second write behind an outstanding write");
    first_address[0] = {2'd1, 10'h070};
    second_address[0] = own(REG_FRAME);
    first_address[1] = own(REG_CONFIG);
    second_address[1] = {2'd2, 10'h074};
    first_address[2] = own(REG_FRAME);
    second_address[2] = own(REG_CONFIG);
    first_address[3] = {2'd3, 10'h078};
    second_address[3] = {2'd1, 10'h07C};
    first_data = '{32'hBEEF_0001, 32'h0000_0035, 32'h0000_0123, 32'hBEEF_0003};
    second_data = '{32'h0000_0077, 32'hBEEF_0002, 32'h0000_0016, 32'hBEEF_0004};
    lead = '{2, -2, 0, 1};
    u_neighbour.latency = 20;
    for (int i = 0; i < 4; i++) begin
      u_master.write_overlapped(first_address[i], first_data[i], second_address[i], second_data[i], lead[i],
                                first_response, second_response);
      if (first_response !== OKAY || second_response !== OKAY)
        fail($sformatf("writes to 0x%03h and 0x%03h answered %b and %b", first_address[i], second_address[i],
                       first_response, second_response));

      note($sformatf("write to 0x%03h answered in cycle %0d, write to 0x%03h accepted in cycles %0d and %0d",
                     first_address[i], u_master.first_b_cycle, second_address[i], u_master.second_aw_cycle,
                     u_master.second_w_cycle));

      // Only one write may be outstanding
      if (u_master.second_aw_cycle < u_master.first_b_cycle || u_master.second_w_cycle < u_master.first_b_cycle)
        fail($sformatf("write to 0x%03h accepted in cycle %0d and %0d, before the response to 0x%03h in cycle %0d",
                       second_address[i], u_master.second_aw_cycle, u_master.second_w_cycle, first_address[i],
                       u_master.first_b_cycle));
    end
    u_neighbour.latency = 1;

    // Check where every write landed
    if (u_neighbour.word_at({2'd1, 10'h070}) !== 32'hBEEF_0001 || u_neighbour.word_at({2'd2, 10'h074}) !== 32'hBEEF_0002
        || u_neighbour.word_at({2'd3, 10'h078}) !== 32'hBEEF_0003 || u_neighbour.word_at({2'd1, 10'h07C}) !== 32'hBEEF_0004)
      fail("an overlapped write did not reach the east neighbour intact");
    expect_register(own(REG_FRAME), 32'h0000_0123);
    expect_register(own(REG_CONFIG), 32'h0000_0016);
    write_register(own(REG_CONFIG), 32'h0);
    write_register(own(REG_FRAME), FRAME_RESET);
  endtask

  task automatic axil_timeout();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int reads;
    int writes;
    int waited;

    note("silent east neighbour");
    u_neighbour.silent = 1;
    u_neighbour.late_delay = 0;
    axil_read({2'd1, 10'h040}, 3'b000, 0, data, response, completed);
    if (!completed || response !== DECERR || data !== 32'h0)
      fail($sformatf("read with no east response answered %b, data %08h", response, data));
    waited = u_master.r_first_cycle - u_neighbour.ar_first_cycle;
    if (waited < FORWARD_TIMEOUT || waited > FORWARD_TIMEOUT + 3)
      fail($sformatf("forwarding timeout after %0d AXI cycles", waited));
    expect_register(own(REG_EVENTS), 32'h4);

    // Forwarding has stopped, the own registers still answer
    reads = u_neighbour.read_requests;
    writes = u_neighbour.write_requests;
    expect_decerr_read({2'd2, 10'h000});
    write_register({2'd3, 10'h000}, 32'h1, 4'hF, DECERR);
    expect_decerr_read({2'd1, 10'h040});
    expect_register(own(REG_ID), ID_VALUE | 32'(inst_id));
    write_register(own(REG_EVENTS), 32'h4);
    expect_register(own(REG_EVENTS), 32'h4);
    repeat (10) @(posedge axil_clk);
    if (u_neighbour.read_requests != reads || u_neighbour.write_requests != writes)
      fail("a request was forwarded after the timeout");

    // AXI reset enables forwarding again
    u_neighbour.silent = 0;
    axil_reset(AXI_RESET_CYCLES);
    expect_register(own(REG_EVENTS), 32'h0);
    forwarded_read({2'd1, 10'h010}, 3'b000, u_neighbour.pattern({2'd1, 10'h010}));

    // A late write response is accepted and dropped
    u_neighbour.silent = 1;
    u_neighbour.late_delay = FORWARD_TIMEOUT + 30;
    axil_write({2'd2, 10'h044}, 32'h1, 4'hF, 3'b000, 0, response, completed);
    if (!completed || response !== DECERR)
      fail($sformatf("write with a late east response answered %b", response));
    waited = u_master.b_first_cycle - u_neighbour.aw_first_cycle;
    if (waited < FORWARD_TIMEOUT || waited > FORWARD_TIMEOUT + 3)
      fail($sformatf("write forwarding timeout after %0d AXI cycles", waited));
    repeat (60) @(posedge axil_clk);
    if (u_neighbour.bvalid)
      fail("the late east write response was not taken");
    expect_register(own(REG_EVENTS), 32'h4);

    // A late read response is dropped too
    axil_reset(AXI_RESET_CYCLES);
    axil_read({2'd3, 10'h048}, 3'b000, 0, data, response, completed);
    if (!completed || response !== DECERR)
      fail($sformatf("read with a late east response answered %b", response));
    repeat (60) @(posedge axil_clk);
    if (u_neighbour.rvalid)
      fail("the late east read response was not taken");
    u_neighbour.silent = 0;
    u_neighbour.late_delay = 0;
    axil_reset(AXI_RESET_CYCLES);
    forwarded_read({2'd3, 10'h048}, 3'b000, u_neighbour.pattern({2'd3, 10'h048}));

    // An east neighbour that never takes the request also times out, and the request stays offered
    u_neighbour.stall = 1;
    axil_read({2'd1, 10'h04C}, 3'b000, 0, data, response, completed);
    if (!completed || response !== DECERR)
      fail($sformatf("read the east never took answered %b", response));
    repeat (20) @(posedge axil_clk);
    if (m_axil_arvalid !== 1'b1)
      fail("the forwarded read was withdrawn before the east took it");
    reads = u_neighbour.read_requests;
    u_neighbour.stall = 0;
    repeat (20) @(posedge axil_clk);
    if (u_neighbour.read_requests != reads + 1 || m_axil_arvalid !== 1'b0 || u_neighbour.rvalid)
      fail("the waiting forwarded read was not taken and its response dropped");
    axil_reset(AXI_RESET_CYCLES);
    forwarded_read({2'd1, 10'h04C}, 3'b000, u_neighbour.pattern({2'd1, 10'h04C}));
  endtask

  task automatic axil_instances();
    int reads;
    int writes;

    note("instance straps 3 and 1");
    inst_id = 2'd3;
    both_resets();
    reads = u_neighbour.read_requests;
    writes = u_neighbour.write_requests;
    expect_register(12'hC00, ID_VALUE | 32'h3);
    expect_decerr_read(12'h000);
    expect_decerr_read(12'h400);
    expect_decerr_read(12'h800);
    write_register(12'h804, 32'h1, 4'hF, DECERR);
    if (u_neighbour.read_requests != reads || u_neighbour.write_requests != writes)
      fail("instance 3 forwarded a request");

    inst_id = 2'd1;
    both_resets();
    expect_decerr_read(12'h000);
    write_register(12'h004, 32'h1, 4'hF, DECERR);
    expect_register(12'h400, ID_VALUE | 32'h1);
    forwarded_read(12'h810, 3'b000, u_neighbour.pattern(12'h810));

    inst_id = 2'd0;
    both_resets();
    expect_register(12'h000, ID_VALUE);
  endtask

  // Register reads beside carrier traffic
  task automatic axil_with_traffic();
    logic [31:0] data;
    int cells_before;
    int cells_after;
    int reads;

    note("register reads during traffic");
    fresh_start();
    u_source.gap_mode = u_source.GAPS_RANDOM;
    start_case("pp4_extended", 1);
    reads = 0;
    while (stream_active || !u_checker.case_done) begin
      cells_before = u_checker.cells_since_reset;
      read_register(own(REG_CELLS), data);
      cells_after = u_checker.cells_since_reset;
      if (int'(data) < cells_before || int'(data) > cells_after)
        fail($sformatf("CELLS reads %0d while %0d to %0d cells were taken", data, cells_before, cells_after));
      expect_register(own(REG_STATUS), 32'h0, 32'h0000_000E);
      forwarded_read({2'd1, 10'h010}, 3'b000, u_neighbour.pattern({2'd1, 10'h010}));
      reads++;
      repeat ($urandom_range(300, 20)) @(posedge axil_clk);
    end
    note($sformatf("%0d register reads during traffic", reads));
    wait_for_case();
    check_case_status();
  endtask

  task automatic test_axil();
    axil_registers();
    axil_forwarding();
    axil_concurrent();
    axil_overlapped_writes();
    axil_timeout();
    axil_instances();
    axil_with_traffic();
  endtask

  // BIST

  localparam string BIST_CASE = "pp5_extended";

  // A carrier stall at least this long ends in a pass start
  localparam int PASS_STALL = 16;

  // SRAM instances in the order of the BIST_FAIL bits
  localparam string BIST_BANKS [5] = '{"u_symbol_bank0", "u_symbol_bank1", "u_channel_bank0", "u_channel_bank1",
                                       "u_pilot_history"};

  // Stuck bit for the last run, from +sram_fault=<instance>,<address>,<bit>,<value>
  string fault_instance = "";
  int    fault_bank = -1;
  int    fault_address = -1;
  int    fault_bit = -1;
  int    fault_value = -1;

  task automatic read_sram_fault();
    string text;
    string fields [4];
    int    field;
    int    start;

    if (!$value$plusargs("sram_fault=%s", text))
      fail("test bist needs +sram_fault=<instance>,<address>,<bit>,<value>");

    // Split at the commas
    field = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (field < 4)
          fields[field] = text.substr(start, i - 1);
        field++;
        start = i + 1;
      end
    end
    if (field != 4)
      fail($sformatf("+sram_fault=%s does not have four fields", text));

    fault_instance = fields[0];
    fault_address = fields[1].atoi();
    fault_bit = fields[2].atoi();
    fault_value = fields[3].atoi();
    foreach (BIST_BANKS[bank])
      if (BIST_BANKS[bank] == fault_instance)
        fault_bank = bank;
    if (fault_bank < 0)
      fail($sformatf("+sram_fault names %s, which is not an SRAM instance", fault_instance));
    if (fault_address < 0 || fault_address >= (fault_bank == 4 ? 1024 : 2048))
      fail($sformatf("+sram_fault address %0d is outside %s", fault_address, fault_instance));
    if (fault_bit < 0 || fault_bit > 63 || fault_value < 0 || fault_value > 1)
      fail($sformatf("+sram_fault bit %0d or value %0d is out of range", fault_bit, fault_value));
  endtask

  task automatic wait_bist_done(input int least, input int most);
    int waited;

    waited = 0;
    while (w_bist_done !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > most)
        fail($sformatf("w_bist_done not high %0d cycles after the start", waited));
    end
    if (waited < least)
      fail($sformatf("w_bist_done high only %0d cycles after the start", waited));
    note($sformatf("BIST done after %0d cycles", waited));
  endtask

  // Done clears within the row's propagation time once the enable falls
  task automatic wait_bist_done_low();
    repeat (8) @(negedge core_clk);
    if (w_bist_done !== 1'b0)
      fail("w_bist_done stays high after BIST is disabled");
  endtask

  task automatic pulse_bist_start();
    @(negedge core_clk);
    w_bist_start = 1'b1;
    repeat (2) @(negedge core_clk);
    w_bist_start = 1'b0;
  endtask

  task automatic test_bist();
    int cells;
    int stall;
    logic [31:0] status;

    read_sram_fault();

    // Start without enable is ignored
    pulse_bist_start();
    repeat (40) @(negedge core_clk);
    if (w_bist_done !== 1'b0)
      fail("w_bist_done rose without w_bist_en");
    expect_register(own(REG_STATUS), 32'h0, 32'h0000_000E);

    // Hold a cell on the port, then enable BIST in mid-pass
    load_case(BIST_CASE);
    cells = $urandom_range(cell_count / 2, 100);
    start_case(BIST_CASE, cells);
    u_sink.mode = u_sink.READY_NEVER;
    for (int waited = 0; m_cell_tvalid !== 1'b1; waited++) begin
      @(negedge core_clk);
      if (waited > 20000)
        fail("no cell is waiting on the port before BIST");
    end
    repeat (2) @(negedge core_clk);
    note($sformatf("BIST enabled after %0d cells, with a cell waiting", u_checker.next_index));
    u_source.hold = 1;
    w_bist_en = 1'b1;
    @(posedge core_clk);
    u_checker.halt();
    repeat (10) @(negedge core_clk);
    u_sink.mode = u_sink.READY_ALWAYS;
    repeat (4) @(negedge core_clk);
    if (m_cell_tvalid !== 1'b0)
      fail("m_cell_tvalid still high after the waiting cell was taken");

    // Run the March test, restarting it once
    pulse_bist_start();
    repeat (3000) @(negedge core_clk);
    read_register(own(REG_STATUS), status);
    if (status[3:1] !== 3'b001)
      fail($sformatf("STATUS reads %08h during BIST", status));
    pulse_bist_start();
    wait_bist_done(20000, 22000);
    if (w_bist_fail !== 1'b0)
      fail("w_bist_fail is high");
    expect_register(own(REG_STATUS), 32'h6, 32'hE);
    expect_register(own(REG_BIST_FAIL), 32'h0);

    // Stick a bit in the last word read, which a finished run must no longer see
    sram_fault::instance_name = "u_symbol_bank0";
    sram_fault::address = 2047;
    sram_fault::bit_index = 0;
    sram_fault::value = 1'b1;
    repeat (40) @(negedge core_clk);
    if (w_bist_fail !== 1'b0)
      fail("w_bist_fail rose after the run was done");
    expect_register(own(REG_BIST_FAIL), 32'h0);
    sram_fault::instance_name = "";

    // Results combine with the east neighbour
    @(negedge core_clk);
    e_bist_done = 1'b0;
    repeat (2) @(negedge core_clk);
    if (w_bist_done !== 1'b0)
      fail("w_bist_done stays high with e_bist_done low");
    e_bist_done = 1'b1;
    e_bist_fail = 1'b1;
    repeat (2) @(negedge core_clk);
    if (w_bist_done !== 1'b1 || w_bist_fail !== 1'b1)
      fail("w_bist_done and w_bist_fail do not follow the east neighbour");
    e_bist_fail = 1'b0;
    repeat (2) @(negedge core_clk);
    if (w_bist_fail !== 1'b0)
      fail("w_bist_fail stays high after e_bist_fail fell");

    // Disable BIST, then the history clear runs
    w_bist_en = 1'b0;
    wait_bist_done_low();
    expect_register(own(REG_STATUS), 32'h1, 32'hF);
    expect_register(own(REG_BIST_FAIL), 32'h0);
    abort_stream();
    u_source.hold = 0;

    // Replay the case from its start
    u_checker.arm();
    note("replay after BIST");
    stream_start();
    wait_for_case();
    check_case_status();

    // Enable BIST in the cycle after a pass start, as the pass reads symbol bank 0
    // The read address of cell 1, in pair 0 and so in bank 0, is issued in cycle T0 + 2. BIST enabled in
    // cycle T0 + 1 must keep that read off the macro, whose BIST enable then changes, and the SRAM models
    // flag it otherwise. No cell of the pass is valid yet.
    fresh_start();
    u_checker.arm();
    note($sformatf("streaming %s, BIST enabled after the first pass start", BIST_CASE));
    stream_start();
    stall = 0;
    for (int waited = 0; !(s_carrier_tready === 1'b1 && stall >= PASS_STALL && stream_beat > 100); waited++) begin
      stall = s_carrier_tready === 1'b1 ? 0 : stall + 1;
      @(negedge core_clk);
      if (waited > 100000)
        fail("no pass start on the carrier port");
    end
    @(negedge core_clk);
    w_bist_en = 1'b1;
    u_source.hold = 1;
    @(negedge core_clk);
    u_checker.halt();
    repeat (4) @(negedge core_clk);
    if (m_cell_tvalid !== 1'b0 || s_carrier_tready !== 1'b0)
      fail("a port stays live after BIST was enabled in mid-pass");
    abort_stream();
    u_source.hold = 0;

    // Core reset during a run clears the engine, and BIST stays enabled
    note("core reset during a BIST run");
    @(negedge core_clk);
    w_bist_en = 1'b1;
    repeat (4) @(negedge core_clk);
    w_bist_start = 1'b1;
    repeat (2000) @(negedge core_clk);
    core_reset(CORE_RESET_CYCLES);
    repeat (21000) begin
      @(negedge core_clk);
      if (w_bist_done !== 1'b0)
        fail("w_bist_done rose after a core reset stopped the run");
      if (s_carrier_tready !== 1'b0)
        fail("carrier port ready while BIST stays enabled");
    end
    expect_register(own(REG_STATUS), 32'h2, 32'hE);
    w_bist_start = 1'b0;
    repeat (2) @(negedge core_clk);
    w_bist_start = 1'b1;

    // Ignore the done of an earlier run while the start travels along the row
    repeat (8) @(negedge core_clk);
    wait_bist_done(19990, 22000);
    if (w_bist_fail !== 1'b0)
      fail("w_bist_fail is high after the run that followed the core reset");
    expect_register(own(REG_BIST_FAIL), 32'h0);
    w_bist_start = 1'b0;
    w_bist_en = 1'b0;
    wait_bist_done_low();
    wait_history_clear();

    // Stick a bit of history word 0 at 1 in the fifth element (r1 w0, down, cycles 14336 to 18431 of a run),
    // which reads it as 1. The last element (r0, up) must then fail it. That element reads word 0 and then
    // word 1 in the next cycle, so this checks that each of its reads is compared with its own word.
    note("BIST with bit 50 of word 0 in u_pilot_history stuck at 1 from the fifth element on");
    @(negedge core_clk);
    w_bist_en = 1'b1;
    repeat (4) @(negedge core_clk);
    pulse_bist_start();
    repeat (16000) @(negedge core_clk);
    sram_fault::instance_name = "u_pilot_history";
    sram_fault::address = 0;
    sram_fault::bit_index = 50;
    sram_fault::value = 1'b1;
    wait_bist_done(4000, 6000);
    if (w_bist_fail !== 1'b1)
      fail("w_bist_fail is low with history word 0 stuck in the last element");
    expect_register(own(REG_BIST_FAIL), 32'h10);
    sram_fault::instance_name = "";
    w_bist_en = 1'b0;
    wait_bist_done_low();
    wait_history_clear();

    // Stick one bit, then only its SRAM may fail
    note($sformatf("BIST with bit %0d of word %0d in %s stuck at %0d", fault_bit, fault_address, fault_instance,
                   fault_value));
    sram_fault::instance_name = fault_instance;
    sram_fault::address = fault_address;
    sram_fault::bit_index = fault_bit;
    sram_fault::value = fault_value[0];
    @(negedge core_clk);
    w_bist_en = 1'b1;
    repeat (4) @(negedge core_clk);
    pulse_bist_start();
    wait_bist_done(20000, 22000);
    if (w_bist_fail !== 1'b1)
      fail("w_bist_fail is low with a stuck bit");
    expect_register(own(REG_STATUS), 32'hE, 32'hE);
    expect_register(own(REG_BIST_FAIL), 32'h1 << fault_bank);

    // Keep the fail flag once BIST is disabled
    w_bist_en = 1'b0;
    wait_bist_done_low();
    if (w_bist_fail !== 1'b1)
      fail("w_bist_fail fell when BIST was disabled");
    expect_register(own(REG_BIST_FAIL), 32'h1 << fault_bank);
    sram_fault::instance_name = "";
    wait_history_clear();
  endtask

  // Decision-directed weight threshold

  logic [15:0] pass_theta_dd [2][64];
  int          pass_angles [2];

  // Read theta_dd of every combined symbol of one model run of the loaded case
  task automatic read_pass_angles(input string file, input int run);
    string line;
    string kind;
    int handle;
    int fields;
    int symbol, pattern, extended, pairs, last_k, cleared;
    logic [15:0] phi, theta_cp, theta_dd;

    read_phase_rows(file, run);
    handle = $fopen({CASE_FOLDER, loaded_case, "/", file}, "r");
    if (handle == 0)
      fail($sformatf("no %s for %s", file, loaded_case));
    pass_angles[run] = 0;
    while ($fgets(line, handle) != 0) begin
      fields = $sscanf(line, "%d %s %d %d %d %d %d %h %h %h", symbol, kind, pattern, extended, pairs, last_k,
                       cleared, phi, theta_cp, theta_dd);
      if (fields == 10 && pass_angles[run] < 64) begin
        pass_theta_dd[run][pass_angles[run]] = theta_dd;
        pass_angles[run]++;
      end
    end
    $fclose(handle);
  endtask

  // Stream the loaded case and read DDPHASE after every pass, against each model run still in play
  task automatic run_case_with_angles();
    logic [31:0] data;
    bit new_match;
    bit old_match;
    int checked;
    int waited;
    int limit;

    u_checker.arm();
    note($sformatf("streaming %s", loaded_case));
    stream_start();
    checked = 0;
    waited = 0;
    limit = 60000 + 6 * cell_count;
    while (!u_checker.case_done || stream_active || checked < u_checker.passes_taken) begin
      if (checked < u_checker.passes_taken) begin
        if (checked >= pass_angles[0])
          fail($sformatf("%s: pass %0d has no symbol in the model's table", loaded_case, checked));

        // Let the decision-directed angle of the pass settle
        repeat (200) @(posedge core_clk);
        read_register(own(REG_DDPHASE), data);
        new_match = u_checker.new_alive && data === {16'h0, pass_theta_dd[0][checked]};
        old_match = u_checker.old_alive && data === {16'h0, pass_theta_dd[1][checked]};
        if (!new_match && !old_match)
          fail($sformatf("DDPHASE reads %08h after pass %0d of %s, expected %04h", data, checked, loaded_case,
                         u_checker.new_alive ? pass_theta_dd[0][checked] : pass_theta_dd[1][checked]));
        if (u_checker.new_alive && u_checker.old_alive && new_match != old_match) begin
          u_checker.follow(old_match);
          note($sformatf("DDPHASE after pass %0d follows the %s-value run", checked, old_match ? "old" : "new"));
        end
        note($sformatf("%s: DDPHASE %04h after pass %0d", loaded_case, data[15:0], checked));
        check_pass_phase(checked, u_checker.new_alive, u_checker.old_alive);
        checked++;
        waited = 0;
      end else begin
        @(posedge core_clk);
        waited++;
        if (waited > limit)
          fail($sformatf("%s: %0d of %0d cells after %0d cycles", loaded_case, u_checker.next_index, cell_count,
                         waited));
      end
    end
    if (checked != pass_angles[0])
      fail($sformatf("%s: %0d passes, the model has %0d", loaded_case, checked, pass_angles[0]));
    note($sformatf("%s: all %0d cells match", loaded_case, cell_count));
  endtask

  // Value of the last write to one register in the loaded case
  function automatic logic [31:0] last_written(input logic [9:0] offset);
    logic [31:0] value;

    value = '0;
    for (int i = 0; i < write_count; i++)
      if (csr_items[i][43:32] == {2'd0, offset})
        value = csr_items[i][31:0];
    return value;
  endfunction

  task automatic threshold_case(input string name);
    load_case(name);
    read_pass_angles("symbols.txt", 0);
    run_case_with_angles();
    check_case_status();
    expect_register(own(REG_DDWEIGHT), last_written(REG_DDWEIGHT));
  endtask

  task automatic test_dd_threshold();
    threshold_case("dd_threshold");
  endtask

  task automatic test_dd_threshold_max();
    threshold_case("dd_threshold_max");
  endtask

  // A write in mid-pass applies to the next start beat. A write raced against a start beat may apply to
  // that symbol or to the next, so the checker holds both model runs until one of them fails.
  task automatic test_dd_threshold_write();
    load_case("dd_threshold_write");
    u_checker.load_old({CASE_FOLDER, loaded_case, "/expected_old.hex"});
    read_pass_angles("symbols.txt", 0);
    read_pass_angles("symbols_old.txt", 1);
    if (pass_angles[1] != pass_angles[0])
      fail("the two model runs of dd_threshold_write have different symbol counts");
    race_start_writes = 1;
    run_case_with_angles();
    race_start_writes = 0;
    if (u_checker.new_alive == u_checker.old_alive)
      fail("no cell or DDPHASE read told the two model runs apart");
    note($sformatf("the raced symbol took the %s DDWEIGHT value", u_checker.old_alive ? "old" : "new"));
    symbol_table = u_checker.old_alive ? "symbols_old.txt" : "symbols.txt";
    check_case_status();
    expect_register(own(REG_DDWEIGHT), last_written(REG_DDWEIGHT));
  endtask

  // Start beats held while a history clear is due

  task automatic test_held_clear(input string name);
    run_case(name);
    check_case_status();
  endtask

  // Event clear raced against the beat that sets the event

  int aw_core_cycle;
  int w_core_cycle;
  int beat_core_cycle;

  always @(posedge axil_clk) begin
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
      aw_core_cycle = core_cycle;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
      w_core_cycle = core_cycle;
  end

  always @(posedge core_clk)
    if (s_carrier_tvalid === 1'b1 && s_carrier_tready === 1'b1)
      beat_core_cycle = core_cycle;

  // Write EVENTS from a drive point before an AXI edge, and offer the beat some core cycles later
  task automatic write_events_with_beat(input logic [31:0] data, input bit send_beat, input int delay,
                                        input logic [1:0] user, output int handshake, output int beat);
    logic [1:0] response;
    bit completed;
    bit taken;

    while (!(s_carrier_tready === 1'b1 && axil_clk === 1'b0))
      @(negedge core_clk);
    beat = core_cycle + delay;
    fork
      axil_write(own(REG_EVENTS), data, 4'hF, 3'b000, 1, response, completed);
      if (send_beat) begin
        repeat (delay) @(negedge core_clk);
        u_source.send(24'($urandom), user, 0, taken);
      end
    join
    if (!completed || response !== OKAY)
      fail($sformatf("write of %08h to EVENTS answered %b", data, response));
    handshake = aw_core_cycle > w_core_cycle ? aw_core_cycle : w_core_cycle;
    if (send_beat && (!taken || beat_core_cycle != beat))
      fail($sformatf("beat for the EVENTS race accepted in cycle %0d, not %0d", beat_core_cycle, beat));
  endtask

  task automatic event_clear_race(input int bit_index, input int offset);
    int lead;
    int handshake;
    int beat;
    int write_start;
    int carriers;
    bit taken;
    logic [31:0] events;

    // Time the handshakes of a write that changes nothing
    write_events_with_beat(32'h0, 0, 0, 2'b00, handshake, write_start);
    lead = handshake - write_start;
    write_register(own(REG_EVENTS), 32'h3);
    expect_register(own(REG_EVENTS), 32'h0);

    // Send an ignored symbol, long for bit 1 and short for bit 0, up to the beat that sets the event
    @(negedge core_clk);
    u_source.send(24'($urandom), 2'b01, 0, taken);
    carriers = bit_index == 1 ? 6817 : 40;
    for (int k = 1; k < carriers; k++)
      u_source.send(24'($urandom), 2'b00, 0, taken);
    if (offset < 0) begin
      u_source.send(24'($urandom), bit_index == 1 ? 2'b00 : 2'b01, 0, taken);
      beat = beat_core_cycle;
      repeat (-offset) @(negedge core_clk);
      write_events_with_beat(32'h1 << bit_index, 0, 0, 2'b00, handshake, write_start);
    end else begin
      write_events_with_beat(32'h1 << bit_index, 1, lead + offset, bit_index == 1 ? 2'b00 : 2'b01, handshake, beat);
    end
    if (offset >= 0 && beat - handshake != offset)
      fail($sformatf("EVENTS write handshake in cycle %0d, beat in cycle %0d, wanted %0d apart", handshake, beat,
                     offset));

    repeat (8) @(posedge axil_clk);
    read_register(own(REG_EVENTS), events);
    note($sformatf("EVENTS reads %08h after a write of 1 to bit %0d with its last handshake in cycle %0d and the beat in cycle %0d",
                   events, bit_index, handshake, beat));
    if (offset >= 0 && events[bit_index] !== 1'b1)
      fail($sformatf("EVENTS[%0d] cleared by a write whose last handshake was in cycle %0d, while the beat that sets it was accepted in cycle %0d",
                     bit_index, handshake, beat));
    if (offset < 0 && events[bit_index] !== 1'b0)
      fail($sformatf("EVENTS[%0d] still set after a write whose last handshake was in cycle %0d, after its beat in cycle %0d",
                     bit_index, handshake, beat));
  endtask

  // Both bits, with the beat before the write, in the cycle of its last handshake and in the next core cycle
  task automatic test_event_clear();
    int offsets [3] = '{-20, 0, 1};

    wait_history_clear();
    for (int bit_index = 1; bit_index >= 0; bit_index--)
      foreach (offsets[i])
        event_clear_race(bit_index, offsets[i]);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "patterns": test_patterns();
      "phase": test_phase();
      "sink_wait": test_sink_wait();
      "sink_toggle": test_sink_toggle();
      "resets": test_resets();
      "config": test_config();
      "symbols": test_symbols();
      "axil": test_axil();
      "bist": test_bist();
      "dd_threshold": test_dd_threshold();
      "dd_threshold_max": test_dd_threshold_max();
      "dd_threshold_write": test_dd_threshold_write();
      "short_clear": test_held_clear(name);
      "chained_clear": test_held_clear(name);
      "double_clear": test_held_clear(name);
      "event_clear": test_event_clear();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];
    int start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[0] test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    // Hold both resets from the start
    repeat (2) @(negedge core_clk);
    checks_enabled = 1'b1;
    both_resets();
    sram_fault::check_bist_switch = 1'b1;
    note("resets released");

    // Run each test of a comma-separated list, from fresh resets after the first
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        fresh_start();
        u_source.gap_mode = u_source.GAPS_NONE;
        symbol_table = "symbols.txt";
      end
      note($sformatf("test %s", names[i]));
      run_test(names[i]);
    end

    if (u_checker.max_latency < 0)
      fail("no cell latency was measured");
    $display("FIGURE cell_latency %0d", u_checker.max_latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
