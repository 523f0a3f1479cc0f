// Unknown outputs after reset

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD_NS = 11.428;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) axil_clk <= ~axil_clk;

  logic w_core_rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic [1:0] inst_id = 2'd3;

  wire        s_carrier_tready;
  wire [39:0] m_cell_tdata;
  wire        m_cell_tuser, m_cell_tlast, m_cell_tvalid;
  wire        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire [1:0]  s_axil_bresp, s_axil_rresp;
  wire [31:0] s_axil_rdata;
  wire        m_axil_aresetn, m_axil_awvalid, m_axil_wvalid, m_axil_bready, m_axil_arvalid, m_axil_rready;
  wire [11:0] m_axil_awaddr, m_axil_araddr;
  wire [2:0]  m_axil_awprot, m_axil_arprot;
  wire [31:0] m_axil_wdata;
  wire [3:0]  m_axil_wstrb;
  wire        w_bist_done, w_bist_fail;
  wire        e_core_rst_n, e_scan_en, e_test_mode, e_bist_en, e_bist_start;
  wire [7:0]  e_scan_out;

  // East inputs tied as at the east end of the row
  crimper_sfc dut (
    .core_clk         (core_clk),
    .axil_clk         (axil_clk),
    .s_carrier_tdata  (24'd0),
    .s_carrier_tuser  (2'd0),
    .s_carrier_tvalid (1'b0),
    .s_carrier_tready (s_carrier_tready),
    .inst_id          (inst_id),
    .m_cell_tdata     (m_cell_tdata),
    .m_cell_tuser     (m_cell_tuser),
    .m_cell_tlast     (m_cell_tlast),
    .m_cell_tvalid    (m_cell_tvalid),
    .m_cell_tready    (1'b1),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awaddr    (12'd0),
    .s_axil_awprot    (3'd0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (12'd0),
    .s_axil_arprot    (3'd0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .m_axil_aresetn   (m_axil_aresetn),
    .m_axil_awaddr    (m_axil_awaddr),
    .m_axil_awprot    (m_axil_awprot),
    .m_axil_awvalid   (m_axil_awvalid),
    .m_axil_awready   (1'b1),
    .m_axil_wdata     (m_axil_wdata),
    .m_axil_wstrb     (m_axil_wstrb),
    .m_axil_wvalid    (m_axil_wvalid),
    .m_axil_wready    (1'b1),
    .m_axil_bresp     (2'd0),
    .m_axil_bvalid    (1'b0),
    .m_axil_bready    (m_axil_bready),
    .m_axil_araddr    (m_axil_araddr),
    .m_axil_arprot    (m_axil_arprot),
    .m_axil_arvalid   (m_axil_arvalid),
    .m_axil_arready   (1'b1),
    .m_axil_rdata     (32'd0),
    .m_axil_rresp     (2'd0),
    .m_axil_rvalid    (1'b0),
    .m_axil_rready    (m_axil_rready),
    .w_core_rst_n     (w_core_rst_n),
    .w_scan_en        (1'b0),
    .w_test_mode      (1'b0),
    .w_scan_in        (8'd0),
    .w_bist_en        (1'b0),
    .w_bist_start     (1'b0),
    .w_bist_done      (w_bist_done),
    .w_bist_fail      (w_bist_fail),
    .e_core_rst_n     (e_core_rst_n),
    .e_scan_en        (e_scan_en),
    .e_test_mode      (e_test_mode),
    .e_scan_out       (e_scan_out),
    .e_bist_en        (e_bist_en),
    .e_bist_start     (e_bist_start),
    .e_bist_done      (1'b1),
    .e_bist_fail      (1'b0)
  );

  // Control outputs, one bit each.
  // e_scan_out is left out: in functional mode it repeats the last flop of a
  // chain, which has no reset, and the interface gives it no meaning there.
  localparam int WATCHED = 26;
  wire [WATCHED-1:0] watched = {
    s_carrier_tready, m_cell_tvalid, m_cell_tuser, m_cell_tlast,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
    m_axil_aresetn, m_axil_awvalid, m_axil_wvalid, m_axil_bready, m_axil_arvalid, m_axil_rready,
    w_bist_done, w_bist_fail,
    e_core_rst_n, e_scan_en, e_test_mode, e_bist_en, e_bist_start
  };
  string names [WATCHED] = '{
    "s_carrier_tready", "m_cell_tvalid", "m_cell_tuser", "m_cell_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]", "s_axil_arready",
    "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]",
    "m_axil_aresetn", "m_axil_awvalid", "m_axil_wvalid", "m_axil_bready", "m_axil_arvalid", "m_axil_rready",
    "w_bist_done", "w_bist_fail",
    "e_core_rst_n", "e_scan_en", "e_test_mode", "e_bist_en", "e_bist_start"
  };

  // Reset that the fault run drives unknown
  string unknown_reset = "";

  initial begin
    if (!$value$plusargs("x_reset=%s", unknown_reset))
      unknown_reset = "";
    if (unknown_reset == "core") w_core_rst_n = 1'bx;
    if (unknown_reset == "axil") s_axil_aresetn = 1'bx;
    if (unknown_reset != "")
      $display("fourstate: driving the %s reset unknown instead of low", unknown_reset);
  end

  // Release each reset after its minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    w_core_rst_n = 1'b1;
    $display("fourstate: core reset released after %0d core clocks at %0t", RESET_CYCLES, $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axil_clk);
    @(negedge core_clk);
    s_axil_aresetn = 1'b1;
    $display("fourstate: AXI reset released after %0d AXI clocks at %0t", RESET_CYCLES, $time);
  end

  // Check every core cycle once both reset pins are high
  logic [WATCHED-1:0] sampled;
  int first_unknown [WATCHED];
  int unknown_bits = 0;
  int tready_cycle = -1;

  initial begin
    for (int bit_index = 0; bit_index < WATCHED; bit_index++)
      first_unknown[bit_index] = -1;
    wait (w_core_rst_n === 1'b1 && s_axil_aresetn === 1'b1);
    $display("fourstate: both resets released, checking %0d control outputs for %0d cycles", WATCHED, CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      sampled = watched;
      for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
        if (sampled[WATCHED - 1 - bit_index] !== 1'b0 && sampled[WATCHED - 1 - bit_index] !== 1'b1
            && first_unknown[bit_index] < 0) begin
          first_unknown[bit_index] = cycle;
          unknown_bits++;
          $display("fourstate: %s is unknown %0d cycles after reset", names[bit_index], cycle);
        end
      end
      if (s_carrier_tready === 1'b1 && tready_cycle < 0)
        tready_cycle = cycle;
      if (cycle % 300 == 299)
        $display("fourstate: %0d cycles checked", cycle + 1);
    end
    sampled = watched;
    for (int bit_index = 0; bit_index < WATCHED; bit_index++)
      if (sampled[WATCHED - 1 - bit_index] !== 1'b0 && sampled[WATCHED - 1 - bit_index] !== 1'b1)
        $display("fourstate: %s is still unknown after %0d cycles", names[bit_index], CHECK_CYCLES);
    if (tready_cycle >= 0)
      $display("fourstate: s_carrier_tready rose %0d cycles after reset", tready_cycle);
    else
      $display("fourstate: s_carrier_tready stayed low for %0d cycles", CHECK_CYCLES);
    if (unknown_bits == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d control outputs unknown", unknown_bits);
    $finish;
  end

  initial begin
    #(CORE_PERIOD_NS * (CHECK_CYCLES + 100));
    $display("fourstate: watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
