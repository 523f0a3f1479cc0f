// Scan chains of two abutted instances

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD_NS = 50.0;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // West end of the row
  logic       w_scan_en = 1'b0;
  logic       w_test_mode = 1'b0;
  logic [7:0] w_scan_in = '0;

  // Between the instances
  wire        core_rst_n_1, scan_en_1, test_mode_1, bist_en_1, bist_start_1, bist_done_1, bist_fail_1;
  wire [7:0]  scan_1;
  wire        aresetn_1, awvalid_1, awready_1, wvalid_1, wready_1, bvalid_1, bready_1;
  wire        arvalid_1, arready_1, rvalid_1, rready_1;
  wire [11:0] awaddr_1, araddr_1;
  wire [2:0]  awprot_1, arprot_1;
  wire [31:0] wdata_1, rdata_1;
  wire [3:0]  wstrb_1;
  wire [1:0]  bresp_1, rresp_1;

  // East end of the row
  wire [7:0]  e_scan_out;

  crimper_sfc u_west (
    .core_clk         (clk),
    .axil_clk         (clk),
    .s_carrier_tdata  (24'd0),
    .s_carrier_tuser  (2'd0),
    .s_carrier_tvalid (1'b0),
    .s_carrier_tready (),
    .inst_id          (2'd0),
    .m_cell_tdata     (),
    .m_cell_tuser     (),
    .m_cell_tlast     (),
    .m_cell_tvalid    (),
    .m_cell_tready    (1'b1),
    .s_axil_aresetn   (1'b1),
    .s_axil_awaddr    (12'd0),
    .s_axil_awprot    (3'd0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (),
    .s_axil_bresp     (),
    .s_axil_bvalid    (),
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (12'd0),
    .s_axil_arprot    (3'd0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (),
    .s_axil_rdata     (),
    .s_axil_rresp     (),
    .s_axil_rvalid    (),
    .s_axil_rready    (1'b1),
    .m_axil_aresetn   (aresetn_1),
    .m_axil_awaddr    (awaddr_1),
    .m_axil_awprot    (awprot_1),
    .m_axil_awvalid   (awvalid_1),
    .m_axil_awready   (awready_1),
    .m_axil_wdata     (wdata_1),
    .m_axil_wstrb     (wstrb_1),
    .m_axil_wvalid    (wvalid_1),
    .m_axil_wready    (wready_1),
    .m_axil_bresp     (bresp_1),
    .m_axil_bvalid    (bvalid_1),
    .m_axil_bready    (bready_1),
    .m_axil_araddr    (araddr_1),
    .m_axil_arprot    (arprot_1),
    .m_axil_arvalid   (arvalid_1),
    .m_axil_arready   (arready_1),
    .m_axil_rdata     (rdata_1),
    .m_axil_rresp     (rresp_1),
    .m_axil_rvalid    (rvalid_1),
    .m_axil_rready    (rready_1),
    .w_core_rst_n     (1'b1),
    .w_scan_en        (w_scan_en),
    .w_test_mode      (w_test_mode),
    .w_scan_in        (w_scan_in),
    .w_bist_en        (1'b0),
    .w_bist_start     (1'b0),
    .w_bist_done      (),
    .w_bist_fail      (),
    .e_core_rst_n     (core_rst_n_1),
    .e_scan_en        (scan_en_1),
    .e_test_mode      (test_mode_1),
    .e_scan_out       (scan_1),
    .e_bist_en        (bist_en_1),
    .e_bist_start     (bist_start_1),
    .e_bist_done      (bist_done_1),
    .e_bist_fail      (bist_fail_1)
  );

  crimper_sfc u_east (
    .core_clk         (clk),
    .axil_clk         (clk),
    .s_carrier_tdata  (24'd0),
    .s_carrier_tuser  (2'd0),
    .s_carrier_tvalid (1'b0),
    .s_carrier_tready (),
    .inst_id          (2'd1),
    .m_cell_tdata     (),
    .m_cell_tuser     (),
    .m_cell_tlast     (),
    .m_cell_tvalid    (),
    .m_cell_tready    (1'b1),
    .s_axil_aresetn   (aresetn_1),
    .s_axil_awaddr    (awaddr_1),
    .s_axil_awprot    (awprot_1),
    .s_axil_awvalid   (awvalid_1),
    .s_axil_awready   (awready_1),
    .s_axil_wdata     (wdata_1),
    .s_axil_wstrb     (wstrb_1),
    .s_axil_wvalid    (wvalid_1),
    .s_axil_wready    (wready_1),
    .s_axil_bresp     (bresp_1),
    .s_axil_bvalid    (bvalid_1),
    .s_axil_bready    (bready_1),
    .s_axil_araddr    (araddr_1),
    .s_axil_arprot    (arprot_1),
    .s_axil_arvalid   (arvalid_1),
    .s_axil_arready   (arready_1),
    .s_axil_rdata     (rdata_1),
    .s_axil_rresp     (rresp_1),
    .s_axil_rvalid    (rvalid_1),
    .s_axil_rready    (rready_1),
    .m_axil_aresetn   (),
    .m_axil_awaddr    (),
    .m_axil_awprot    (),
    .m_axil_awvalid   (),
    .m_axil_awready   (1'b1),
    .m_axil_wdata     (),
    .m_axil_wstrb     (),
    .m_axil_wvalid    (),
    .m_axil_wready    (1'b1),
    .m_axil_bresp     (2'd0),
    .m_axil_bvalid    (1'b0),
    .m_axil_bready    (),
    .m_axil_araddr    (),
    .m_axil_arprot    (),
    .m_axil_arvalid   (),
    .m_axil_arready   (1'b1),
    .m_axil_rdata     (32'd0),
    .m_axil_rresp     (2'd0),
    .m_axil_rvalid    (1'b0),
    .m_axil_rready    (),
    .w_core_rst_n     (core_rst_n_1),
    .w_scan_en        (scan_en_1),
    .w_test_mode      (test_mode_1),
    .w_scan_in        (scan_1),
    .w_bist_en        (bist_en_1),
    .w_bist_start     (bist_start_1),
    .w_bist_done      (bist_done_1),
    .w_bist_fail      (bist_fail_1),
    .e_core_rst_n     (),
    .e_scan_en        (),
    .e_test_mode      (),
    .e_scan_out       (e_scan_out),
    .e_bist_en        (),
    .e_bist_start     (),
    .e_bist_done      (1'b1),
    .e_bist_fail      (1'b0)
  );

  // Chain lengths and state probes, generated from the netlist
  `include "scan_chains.svh"

  localparam int ROW_MAX = 2 * (MAX_LENGTH + 1);
  localparam int LOAD_SHIFTS = 2 * ROW_MAX + 64;
  localparam int UNLOAD_SHIFTS = ROW_MAX + 8;

  bit stimulus [CHAINS][LOAD_SHIFTS];
  bit response [CHAINS][LOAD_SHIFTS];
  bit unloaded [CHAINS][UNLOAD_SHIFTS];
  chain_state_t west_before;
  chain_state_t east_before;
  chain_state_t west_captured;
  chain_state_t east_captured;
  int errors = 0;

  // Advance one clock, with inputs set and outputs read at the falling edge
  task automatic step(input logic scan_enable, input logic [7:0] scan_data);
    w_scan_en = scan_enable;
    w_scan_in = scan_data;
    @(negedge clk);
  endtask

  function automatic int row_length(int chain);
    return 2 * (CHAIN_LENGTH[chain] + 1);
  endfunction

  initial begin
    #(PERIOD_NS * (3 * LOAD_SHIFTS + 200));
    $display("scan: watchdog expired");
    $display("SCAN FAIL");
    $finish;
  end

  initial begin
    logic [31:0] seed [CHAINS];
    logic [7:0] scan_data;

    // Enter test mode
    @(negedge clk);
    w_test_mode = 1'b1;
    repeat (6) step(1'b0, 8'd0);
    $display("scan: test mode set, raising scan enable");
    repeat (4) step(1'b1, 8'd0);

    // Shift a pseudo-random pattern through the row
    for (int chain = 0; chain < CHAINS; chain++)
      seed[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    for (int t = 0; t < LOAD_SHIFTS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed[chain] ^= seed[chain] << 13;
        seed[chain] ^= seed[chain] >> 17;
        seed[chain] ^= seed[chain] << 5;
        stimulus[chain][t] = seed[chain][0];
        scan_data[chain] = seed[chain][0];
      end
      step(1'b1, scan_data);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][t] = e_scan_out[chain];
    end
    $display("scan: %0d shifts done", LOAD_SHIFTS);

    // Find the delay of each chain and check it against the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int expected = row_length(chain);
      automatic int measured = -1;
      for (int delay = 1; delay <= LOAD_SHIFTS - 64 && measured < 0; delay++) begin
        automatic bit match = 1'b1;
        for (int t = delay - 1; t < LOAD_SHIFTS && match; t++)
          if (response[chain][t] != stimulus[chain][t - delay + 1])
            match = 1'b0;
        if (match)
          measured = delay;
      end
      if (measured == expected)
        $display("scan: chain %0d has %0d flops per instance and emerged after %0d shifts as expected",
                 chain, CHAIN_LENGTH[chain], measured);
      else if (measured < 0) begin
        $display("scan: chain %0d never passed the pattern, expected it after %0d shifts", chain, expected);
        errors++;
      end
      else begin
        $display("scan: chain %0d emerged after %0d shifts, expected %0d (%0d flops and an end flop per instance)",
                 chain, measured, expected, CHAIN_LENGTH[chain]);
        errors++;
      end
    end

    // Capture for one clock at the west pin, which reaches the east instance one clock later
    step(1'b0, 8'd0);
    sample_west(west_before);
    step(1'b1, 8'd0);
    sample_west(west_captured);
    sample_east(east_before);
    step(1'b1, 8'd0);
    sample_east(east_captured);
    $display("scan: captured in the west instance, then in the east instance one clock later");

    // Unload, last flop of the east instance first
    for (int t = 0; t < UNLOAD_SHIFTS; t++) begin
      step(1'b1, 8'd0);
      for (int chain = 0; chain < CHAINS; chain++)
        unloaded[chain][t] = e_scan_out[chain];
    end

    // Check that every captured bit leaves once and in order
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      automatic int observable = 0;
      for (int position = 0; position < length; position++) begin
        if (unloaded[chain][length - 1 - position] != east_captured[chain][position]) begin
          wrong++;
          if (first_wrong < 0 || length - 1 - position < first_wrong) first_wrong = length - 1 - position;
        end
        if (unloaded[chain][2 * length - 1 - position] != west_captured[chain][position]) begin
          wrong++;
          if (first_wrong < 0 || 2 * length - 1 - position < first_wrong) first_wrong = 2 * length - 1 - position;
        end
        if (position > 0 && west_captured[chain][position] != west_before[chain][position - 1]) observable++;
        if (position > 0 && east_captured[chain][position] != east_before[chain][position - 1]) observable++;
      end
      if (unloaded[chain][length] != west_captured[chain][length - 1])
        $display("scan: chain %0d lost the bit captured in the west instance's last flop at the boundary", chain);
      if (wrong == 0)
        $display("scan: chain %0d unloaded all %0d captured bits in order, both last flops' bits included (%0d differ from a plain shift)",
                 chain, 2 * length, observable);
      else begin
        $display("scan: chain %0d unloaded %0d of %0d captured bits wrongly, the first after %0d shifts",
                 chain, wrong, 2 * length, first_wrong + 1);
        errors++;
      end
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chain checks failed", errors);
    $finish;
  end

endmodule
