// Feedthrough, reset and BIST port checks
`timescale 1ns/1ps

module port_monitor (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  int          core_cycle,
  input  logic        enable,

  input  logic        w_core_rst_n,
  input  logic        w_scan_en,
  input  logic        w_test_mode,
  input  logic        w_bist_en,
  input  logic        w_bist_start,
  input  logic        w_bist_done,
  input  logic        w_bist_fail,
  input  logic        e_core_rst_n,
  input  logic        e_scan_en,
  input  logic        e_test_mode,
  input  logic        e_bist_en,
  input  logic        e_bist_start,
  input  logic        e_bist_done,
  input  logic        e_bist_fail,

  input  logic        s_carrier_tready,
  input  logic        m_cell_tvalid,
  input  logic        m_cell_tready,

  input  logic        s_axil_aresetn,
  input  logic        m_axil_aresetn,
  input  logic        s_axil_awready,
  input  logic        s_axil_wready,
  input  logic        s_axil_arready,
  input  logic        s_axil_bvalid,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bready,
  input  logic        s_axil_rvalid,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rready,
  input  logic        m_axil_awvalid,
  input  logic        m_axil_wvalid,
  input  logic        m_axil_arvalid,
  input  logic        m_axil_bready,
  input  logic        m_axil_rready
);

  // Previous core cycle
  logic previous_core_rst_n;
  logic previous_scan_en;
  logic previous_test_mode;
  logic previous_bist_en;
  logic previous_bist_start;
  logic previous_e_bist_done;
  logic previous_e_bist_fail;
  logic previous_e_bist_en;
  logic previous_e_core_rst_n;
  bit   core_history = 0;

  // Previous AXI cycle
  logic previous_aresetn;
  bit   axil_history = 0;
  bit   b_pending = 0;
  bit   r_pending = 0;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  bit previous_cell_pending = 0;

  // Cycles left in which scan data may still sit in the flops
  // At power-up the registered scan enable holds its start value until the
  // first clock, so the ports are judged from the third clock as after shift
  int core_shift_left = 2;
  int axil_shift_left = 2;

  task automatic fail(input string reason);
    $display("BENCH FAIL port monitor (cycle %0d): %s", core_cycle, reason);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (!enable) begin
      core_history = 0;
    end else begin
      // Core feedthrough, one register per instance
      if (core_history) begin
        if (e_core_rst_n !== previous_core_rst_n)
          fail($sformatf("e_core_rst_n is %b, w_core_rst_n was %b", e_core_rst_n, previous_core_rst_n));
        if (e_scan_en !== previous_scan_en)
          fail($sformatf("e_scan_en is %b, w_scan_en was %b", e_scan_en, previous_scan_en));
        if (e_test_mode !== previous_test_mode)
          fail($sformatf("e_test_mode is %b, w_test_mode was %b", e_test_mode, previous_test_mode));
        if (e_bist_en !== previous_bist_en)
          fail($sformatf("e_bist_en is %b, w_bist_en was %b", e_bist_en, previous_bist_en));
        if (e_bist_start !== previous_bist_start)
          fail($sformatf("e_bist_start is %b, w_bist_start was %b", e_bist_start, previous_bist_start));

        // BIST results combine on the way west
        if (w_bist_done === 1'b1 && previous_e_bist_done !== 1'b1)
          fail("w_bist_done is high although e_bist_done was low");
        if (previous_e_bist_fail === 1'b1 && w_bist_fail !== 1'b1)
          fail("w_bist_fail is low although e_bist_fail was high");
        if (w_bist_done !== 1'b0 && w_bist_done !== 1'b1)
          fail("w_bist_done is unknown");
        if (w_bist_fail !== 1'b0 && w_bist_fail !== 1'b1)
          fail("w_bist_fail is unknown");
      end

      // Skip the reset values while test mode or shifting, and for two clocks after, because a scan
      // netlist then holds chain data until the reset acts again
      if (e_scan_en !== 1'b0 || e_test_mode !== 1'b0)
        core_shift_left = 2;
      else if (core_shift_left > 0)
        core_shift_left--;

      // BIST results are cleared from the second cycle of the reset
      if (core_history && core_shift_left == 0 && e_core_rst_n !== 1'b1 && previous_e_core_rst_n !== 1'b1
          && (w_bist_done !== 1'b0 || w_bist_fail !== 1'b0))
        fail("w_bist_done or w_bist_fail is not low while the core is in reset");

      // Core ports closed in reset
      if (e_core_rst_n !== 1'b1 && core_shift_left == 0) begin
        if (s_carrier_tready !== 1'b0)
          fail("s_carrier_tready is not low while the core is in reset");
        if (m_cell_tvalid !== 1'b0)
          fail("m_cell_tvalid is not low while the core is in reset");
      end else if (e_core_rst_n === 1'b1) begin
        if (s_carrier_tready !== 1'b0 && s_carrier_tready !== 1'b1)
          fail("s_carrier_tready is unknown");
        if (m_cell_tvalid !== 1'b0 && m_cell_tvalid !== 1'b1)
          fail("m_cell_tvalid is unknown");
      end

      // Data ports closed around BIST
      if (e_bist_en === 1'b1 || (core_history && previous_e_bist_en === 1'b1)) begin
        if (s_carrier_tready !== 1'b0)
          fail("s_carrier_tready is high while BIST is enabled");
        if (m_cell_tvalid === 1'b1 && !previous_cell_pending)
          fail("a new cell became valid while BIST is enabled");
      end
      previous_cell_pending = m_cell_tvalid === 1'b1 && m_cell_tready !== 1'b1;

      previous_core_rst_n = w_core_rst_n;
      previous_scan_en = w_scan_en;
      previous_test_mode = w_test_mode;
      previous_bist_en = w_bist_en;
      previous_bist_start = w_bist_start;
      previous_e_bist_done = e_bist_done;
      previous_e_bist_fail = e_bist_fail;
      previous_e_bist_en = e_bist_en;
      previous_e_core_rst_n = e_core_rst_n;
      core_history = 1;
    end
  end

  always @(posedge axil_clk) begin
    if (!enable) begin
      axil_history = 0;
      b_pending = 0;
      r_pending = 0;
    end else begin
      if (axil_history && m_axil_aresetn !== previous_aresetn)
        fail($sformatf("m_axil_aresetn is %b, s_axil_aresetn was %b", m_axil_aresetn, previous_aresetn));

      if (e_scan_en !== 1'b0 || e_test_mode !== 1'b0)
        axil_shift_left = 2;
      else if (axil_shift_left > 0)
        axil_shift_left--;

      // AXI ports closed in reset
      if (m_axil_aresetn !== 1'b1) begin
        if (axil_shift_left == 0 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
          fail("an s_axil ready is not low while the AXI logic is in reset");
        if (axil_shift_left == 0 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
          fail("an s_axil response is valid while the AXI logic is in reset");
        if (axil_shift_left == 0 && (m_axil_awvalid !== 1'b0 || m_axil_wvalid !== 1'b0 || m_axil_arvalid !== 1'b0))
          fail("an m_axil request is valid while the AXI logic is in reset");
        if (axil_shift_left == 0 && (m_axil_bready !== 1'b0 || m_axil_rready !== 1'b0))
          fail("an m_axil ready is not low while the AXI logic is in reset");
        b_pending = 0;
        r_pending = 0;
      end else begin
        // Responses hold until taken
        if (b_pending && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
          fail("s_axil write response changed before it was taken");
        if (r_pending && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp))
          fail("s_axil read response changed before it was taken");
        b_pending = s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
        r_pending = s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
        held_bresp = s_axil_bresp;
        held_rdata = s_axil_rdata;
        held_rresp = s_axil_rresp;
      end

      previous_aresetn = s_axil_aresetn;
      axil_history = 1;
    end
  end

endmodule
