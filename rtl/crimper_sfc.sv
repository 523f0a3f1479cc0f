// Crimper-SFC space-frequency combiner

module crimper_sfc
  import crimper_pkg::*;
(
  input  logic        core_clk,
  input  logic        axil_clk,

  // Carrier input, south
  input  logic [23:0] s_carrier_tdata,
  input  logic [1:0]  s_carrier_tuser,
  input  logic        s_carrier_tvalid,
  output logic        s_carrier_tready,
  input  logic [1:0]  inst_id,

  // Cell output, north
  output logic [39:0] m_cell_tdata,
  output logic        m_cell_tuser,
  output logic        m_cell_tlast,
  output logic        m_cell_tvalid,
  input  logic        m_cell_tready,

  // AXI4-Lite from the west
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // AXI4-Lite to the east
  output logic        m_axil_aresetn,
  output logic [11:0] m_axil_awaddr,
  output logic [2:0]  m_axil_awprot,
  output logic        m_axil_awvalid,
  input  logic        m_axil_awready,
  output logic [31:0] m_axil_wdata,
  output logic [3:0]  m_axil_wstrb,
  output logic        m_axil_wvalid,
  input  logic        m_axil_wready,
  input  logic [1:0]  m_axil_bresp,
  input  logic        m_axil_bvalid,
  output logic        m_axil_bready,
  output logic [11:0] m_axil_araddr,
  output logic [2:0]  m_axil_arprot,
  output logic        m_axil_arvalid,
  input  logic        m_axil_arready,
  input  logic [31:0] m_axil_rdata,
  input  logic [1:0]  m_axil_rresp,
  input  logic        m_axil_rvalid,
  output logic        m_axil_rready,

  // Reset, scan and BIST from the west
  input  logic        w_core_rst_n,
  input  logic        w_scan_en,
  input  logic        w_test_mode,
  input  logic [7:0]  w_scan_in,
  input  logic        w_bist_en,
  input  logic        w_bist_start,
  output logic        w_bist_done,
  output logic        w_bist_fail,

  // Reset, scan and BIST to the east
  output logic        e_core_rst_n,
  output logic        e_scan_en,
  output logic        e_test_mode,
  output logic [7:0]  e_scan_out,
  output logic        e_bist_en,
  output logic        e_bist_start,
  input  logic        e_bist_done,
  input  logic        e_bist_fail
);

  logic core_rst_n;
  logic axil_rst_n;
  logic scan_en;
  logic test_mode;
  logic bist_en;
  logic bist_start;

  // West to east feedthrough

  feedthrough_stage u_scan_enable_stage (
    .clk (core_clk),
    .d   (w_scan_en),
    .q   (scan_en)
  );

  feedthrough_stage u_test_mode_stage (
    .clk (core_clk),
    .d   (w_test_mode),
    .q   (test_mode)
  );

  feedthrough_stage u_bist_enable_stage (
    .clk (core_clk),
    .d   (w_bist_en),
    .q   (bist_en)
  );

  feedthrough_stage u_bist_start_stage (
    .clk (core_clk),
    .d   (w_bist_start),
    .q   (bist_start)
  );

  // Chains are stitched into the D pins of these flops, so every chain ends in a flop that always shifts.
  // Chain 7 holds the AXI4-Lite domain and ends on an axil_clk flop.
  feedthrough_stage #(
    .WIDTH (7)
  ) u_scan_end_stage (
    .clk (core_clk),
    .d   (w_scan_in[6:0]),
    .q   (e_scan_out[6:0])
  );

  feedthrough_stage u_scan_end_axil_stage (
    .clk (axil_clk),
    .d   (w_scan_in[7]),
    .q   (e_scan_out[7])
  );

  reset_stage u_core_reset_stage (
    .clk         (core_clk),
    .reset_in_n  (w_core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (e_core_rst_n),
    .reset_n     (core_rst_n)
  );

  reset_stage u_axil_reset_stage (
    .clk         (axil_clk),
    .reset_in_n  (s_axil_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (m_axil_aresetn),
    .reset_n     (axil_rst_n)
  );

  assign e_scan_en = scan_en;
  assign e_test_mode = test_mode;
  assign e_bist_en = bist_en;
  assign e_bist_start = bist_start;

  // BIST hold window
  logic bist_enable_delayed;
  logic bist_hold_next;
  logic bist_hold;

  // Hold the functional ports from the first cycle of bist_en to two cycles after it falls. The macros switch one
  // cycle after bist_en, so the hold covers one cycle on each side of their BIST enable.
  assign bist_hold_next = w_bist_en | bist_en | bist_enable_delayed;

  always_ff @(posedge core_clk) begin
    bist_enable_delayed <= bist_en;
    bist_hold <= bist_hold_next;
  end

  // Configuration and status
  symbol_config_t config_csr;
  logic           reg_write;
  logic [9:0]     reg_write_offset;
  logic [31:0]    reg_write_data;
  logic [3:0]     reg_write_strb;
  logic [9:0]     reg_read_offset;
  logic [31:0]    reg_read_data;
  logic           forward_timeout;

  logic           short_symbol;
  logic           long_symbol;
  logic           cell_accepted;

  // Pilot path
  logic           pilot_valid;
  logic           pilot_ready;
  logic [11:0]    pilot_i;
  logic [11:0]    pilot_q;
  logic           pilot_negate;
  logic           pilot_boost_cp;
  logic           pilot_grid_write;
  logic [10:0]    pilot_grid_j;
  logic           pilot_cp_write;
  logic [9:0]     pilot_cp_slot;
  logic           pilot_cp_correlate;
  logic           pilot_drained;
  logic signed [39:0] corr_re;
  logic signed [39:0] corr_im;
  logic           corr_any;

  // Symbol sequencing
  logic           symbol_start;
  symbol_info_t   symbol_start_info;
  logic           symbol_end;
  symbol_info_t   symbol_end_info;
  logic           clear_request;
  logic           clear_busy;
  logic           interp_start;
  symbol_info_t   interp_info;
  logic           interp_busy;
  logic           interp_done;
  logic signed [15:0] phase_cos;
  logic signed [15:0] phase_sin;
  logic [15:0]    phi;
  logic [15:0]    theta_cp;
  logic [15:0]    theta_dd;

  // Combining pass
  logic           pass_active;
  logic           pass_done;
  logic [11:0]    read_pairs_done;
  logic           cell_valid;
  logic [11:0]    cell_i;
  logic [11:0]    cell_q;
  logic [15:0]    cell_w;
  logic [8:0]     pass_index;
  logic [15:0]    pass_phi;
  logic [15:0]    pass_theta_cp;

  // Memory requesters
  logic           sym_wr_valid;
  logic [11:0]    sym_wr_pair;
  logic [63:0]    sym_wr_data;
  logic           sym_wr_accept;

  logic [1:0]     interp_sym_rd_en;
  logic [10:0]    interp_sym_rd_addr;
  logic [1:0]     combiner_sym_rd_en;
  logic [10:0]    combiner_sym_rd_addr;
  logic [1:0]     chan_wr_en;
  logic [10:0]    chan_wr_addr;
  logic [63:0]    chan_wr_data;
  logic [1:0]     chan_rd_en;
  logic [10:0]    chan_rd_addr;

  logic           pilot_hist_men;
  logic           pilot_hist_wen;
  logic           pilot_hist_ren;
  logic [9:0]     pilot_hist_addr;
  logic [63:0]    pilot_hist_din;
  logic [63:0]    pilot_hist_bm;
  logic           interp_hist_men;
  logic           interp_hist_wen;
  logic           interp_hist_ren;
  logic [9:0]     interp_hist_addr;
  logic [63:0]    interp_hist_din;
  logic [63:0]    interp_hist_bm;

  logic [63:0]    sym_rdata0;
  logic [63:0]    sym_rdata1;
  logic [63:0]    chan_rdata0;
  logic [63:0]    chan_rdata1;
  logic [63:0]    hist_rdata;

  // BIST engine ports
  logic           bist_men;
  logic           bist_wen;
  logic           bist_ren;
  logic [10:0]    bist_addr;
  logic           bist_data;
  logic           bist_history_men;
  logic           bist_done;
  logic [4:0]     bist_fail;

  // AXI4-Lite feedthrough slice
  axil_chain u_axil_chain (
    .clk              (axil_clk),
    .rst_n            (axil_rst_n),
    .rst_pin_n        (s_axil_aresetn),
    .scan_en          (scan_en),
    .inst_id          (inst_id),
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
    .reg_write        (reg_write),
    .reg_write_offset (reg_write_offset),
    .reg_write_data   (reg_write_data),
    .reg_write_strb   (reg_write_strb),
    .reg_read_offset  (reg_read_offset),
    .reg_read_data    (reg_read_data),
    .forward_timeout  (forward_timeout)
  );

  // Register file
  csr u_csr (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .inst_id          (inst_id),
    .reg_write        (reg_write),
    .reg_write_offset (reg_write_offset),
    .reg_write_data   (reg_write_data),
    .reg_write_strb   (reg_write_strb),
    .reg_read_offset  (reg_read_offset),
    .reg_read_data    (reg_read_data),
    .forward_timeout  (forward_timeout),
    .config_csr       (config_csr),
    .clear_busy       (clear_busy),
    .bist_enabled     (bist_en),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .pass_index       (pass_index),
    .phi              (pass_phi),
    .theta_cp         (pass_theta_cp),
    .theta_dd         (theta_dd),
    .cell_accepted    (cell_accepted),
    .short_symbol     (short_symbol),
    .long_symbol      (long_symbol)
  );

  // Stream input and pilot classification

  carrier_in u_carrier_in (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .rst_pin_n          (w_core_rst_n),
    .scan_en            (scan_en),
    .s_carrier_tdata    (s_carrier_tdata),
    .s_carrier_tuser    (s_carrier_tuser),
    .s_carrier_tvalid   (s_carrier_tvalid),
    .s_carrier_tready   (s_carrier_tready),
    .config_csr         (config_csr),
    .bist_hold          (bist_hold),
    .bist_hold_next     (bist_hold_next),
    .pilot_valid        (pilot_valid),
    .pilot_ready        (pilot_ready),
    .pilot_i            (pilot_i),
    .pilot_q            (pilot_q),
    .pilot_negate       (pilot_negate),
    .pilot_boost_cp     (pilot_boost_cp),
    .pilot_grid_write   (pilot_grid_write),
    .pilot_grid_j       (pilot_grid_j),
    .pilot_cp_write     (pilot_cp_write),
    .pilot_cp_slot      (pilot_cp_slot),
    .pilot_cp_correlate (pilot_cp_correlate),
    .symbol_start       (symbol_start),
    .symbol_start_info  (symbol_start_info),
    .symbol_end         (symbol_end),
    .symbol_end_info    (symbol_end_info),
    .interp_done        (interp_done),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .sym_wr_valid       (sym_wr_valid),
    .sym_wr_pair        (sym_wr_pair),
    .sym_wr_data        (sym_wr_data),
    .sym_wr_accept      (sym_wr_accept),
    .pass_active        (pass_active),
    .read_pairs_done    (read_pairs_done),
    .short_symbol       (short_symbol),
    .long_symbol        (long_symbol)
  );

  // Pilot observations and continual-pilot correlation
  pilot_unit u_pilot_unit (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bist_hold          (bist_hold),
    .pilot_valid        (pilot_valid),
    .pilot_ready        (pilot_ready),
    .pilot_i            (pilot_i),
    .pilot_q            (pilot_q),
    .pilot_negate       (pilot_negate),
    .pilot_boost_cp     (pilot_boost_cp),
    .pilot_grid_write   (pilot_grid_write),
    .pilot_grid_j       (pilot_grid_j),
    .pilot_cp_write     (pilot_cp_write),
    .pilot_cp_slot      (pilot_cp_slot),
    .pilot_cp_correlate (pilot_cp_correlate),
    .symbol_start       (symbol_start),
    .symbol_start_info  (symbol_start_info),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .hist_men           (pilot_hist_men),
    .hist_wen           (pilot_hist_wen),
    .hist_ren           (pilot_hist_ren),
    .hist_addr          (pilot_hist_addr),
    .hist_din           (pilot_hist_din),
    .hist_bm            (pilot_hist_bm),
    .hist_rdata         (hist_rdata),
    .drained            (pilot_drained),
    .corr_re            (corr_re),
    .corr_im            (corr_im),
    .corr_any           (corr_any)
  );

  // Phase tracking and symbol sequencing
  phase_tracker u_phase_tracker (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bist_hold       (bist_hold),
    .symbol_end      (symbol_end),
    .symbol_end_info (symbol_end_info),
    .clear_event     (clear_request),
    .pilot_drained   (pilot_drained),
    .corr_re         (corr_re),
    .corr_im         (corr_im),
    .corr_any        (corr_any),
    .pass_active     (pass_active),
    .pass_done       (pass_done),
    .cell_valid      (cell_valid),
    .cell_i          (cell_i),
    .cell_q          (cell_q),
    .cell_w          (cell_w),
    .interp_start    (interp_start),
    .interp_info     (interp_info),
    .phase_cos       (phase_cos),
    .phase_sin       (phase_sin),
    .phi             (phi),
    .theta_cp        (theta_cp),
    .theta_dd        (theta_dd)
  );

  // Channel estimation
  interpolator u_interpolator (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_hold    (bist_hold),
    .interp_start (interp_start),
    .interp_info  (interp_info),
    .phase_cos    (phase_cos),
    .phase_sin    (phase_sin),
    .hist_men     (interp_hist_men),
    .hist_wen     (interp_hist_wen),
    .hist_ren     (interp_hist_ren),
    .hist_addr    (interp_hist_addr),
    .hist_din     (interp_hist_din),
    .hist_bm      (interp_hist_bm),
    .hist_rdata   (hist_rdata),
    .sym_rd_en    (interp_sym_rd_en),
    .sym_rd_addr  (interp_sym_rd_addr),
    .sym_rdata0   (sym_rdata0),
    .sym_rdata1   (sym_rdata1),
    .chan_wr_en   (chan_wr_en),
    .chan_wr_addr (chan_wr_addr),
    .chan_wr_data (chan_wr_data),
    .interp_busy  (interp_busy),
    .interp_done  (interp_done)
  );

  // Derotate and combine
  combiner u_combiner (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rst_pin_n       (w_core_rst_n),
    .scan_en         (scan_en),
    .bist_hold       (bist_hold),
    .pass_start      (interp_done),
    .pass_info       (interp_info),
    .phase_cos       (phase_cos),
    .phase_sin       (phase_sin),
    .sym_rd_en       (combiner_sym_rd_en),
    .sym_rd_addr     (combiner_sym_rd_addr),
    .sym_rdata0      (sym_rdata0),
    .sym_rdata1      (sym_rdata1),
    .chan_rd_en      (chan_rd_en),
    .chan_rd_addr    (chan_rd_addr),
    .chan_rdata0     (chan_rdata0),
    .chan_rdata1     (chan_rdata1),
    .m_cell_tdata    (m_cell_tdata),
    .m_cell_tuser    (m_cell_tuser),
    .m_cell_tlast    (m_cell_tlast),
    .m_cell_tvalid   (m_cell_tvalid),
    .m_cell_tready   (m_cell_tready),
    .pass_active     (pass_active),
    .pass_done       (pass_done),
    .read_pairs_done (read_pairs_done),
    .cell_valid      (cell_valid),
    .cell_i          (cell_i),
    .cell_q          (cell_q),
    .cell_w          (cell_w)
  );

  // Index and phase of the running or last pass. The tracker loads the next symbol's phase at its
  // interpolation start, so PHASE keeps a copy taken at the pass start.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_index <= '0;
      pass_phi <= '0;
      pass_theta_cp <= '0;
    end else if (interp_done) begin
      pass_index <= interp_info.index;
      pass_phi <= phi;
      pass_theta_cp <= theta_cp;
    end
  end

  assign cell_accepted = m_cell_tvalid & m_cell_tready;

  // SRAM test
  mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .bist_enable (bist_enable_delayed),
    .bist_start  (bist_start),
    .men         (bist_men),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .data        (bist_data),
    .history_men (bist_history_men),
    .rdata_sym0  (sym_rdata0),
    .rdata_sym1  (sym_rdata1),
    .rdata_chan0 (chan_rdata0),
    .rdata_chan1 (chan_rdata1),
    .rdata_hist  (hist_rdata),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // Combine BIST results toward the west
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w_bist_done <= 1'b0;
      w_bist_fail <= 1'b0;
    end else begin
      w_bist_done <= bist_done & e_bist_done;
      w_bist_fail <= (|bist_fail) | e_bist_fail;
    end
  end

  // Symbol bank ports
  logic [1:0]  sym_read;
  logic [1:0]  sym_write;
  logic [10:0] sym_addr [2];

  // Give reads priority on each bank, so a pending write waits in the input buffer
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sym_read[bank] = combiner_sym_rd_en[bank] | interp_sym_rd_en[bank];
      sym_write[bank] = sym_wr_valid & (sym_wr_pair[0] == bank[0]) & ~sym_read[bank] & ~bist_hold;
      if (combiner_sym_rd_en[bank]) begin
        sym_addr[bank] = combiner_sym_rd_addr;
      end else if (interp_sym_rd_en[bank]) begin
        sym_addr[bank] = interp_sym_rd_addr;
      end else begin
        sym_addr[bank] = sym_wr_pair[11:1];
      end
    end
  end

  assign sym_wr_accept = |sym_write;

  sram_2048x64 u_symbol_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         ((sym_read[0] & ~bist_hold) | sym_write[0]),
    .wen         (sym_write[0]),
    .ren         (sym_read[0]),
    .addr        (sym_addr[0]),
    .din         (sym_wr_data),
    .bm          ({64{1'b1}}),
    .rdata       (sym_rdata0),
    .bist_en     (bist_enable_delayed),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_data}}),
    .bist_bm     ({64{1'b1}})
  );

  sram_2048x64 u_symbol_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         ((sym_read[1] & ~bist_hold) | sym_write[1]),
    .wen         (sym_write[1]),
    .ren         (sym_read[1]),
    .addr        (sym_addr[1]),
    .din         (sym_wr_data),
    .bm          ({64{1'b1}}),
    .rdata       (sym_rdata1),
    .bist_en     (bist_enable_delayed),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_data}}),
    .bist_bm     ({64{1'b1}})
  );

  // Channel bank ports
  sram_2048x64 u_channel_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         ((chan_wr_en[0] | chan_rd_en[0]) & ~bist_hold),
    .wen         (chan_wr_en[0]),
    .ren         (chan_rd_en[0]),
    .addr        (chan_wr_en[0] ? chan_wr_addr : chan_rd_addr),
    .din         (chan_wr_data),
    .bm          ({64{1'b1}}),
    .rdata       (chan_rdata0),
    .bist_en     (bist_enable_delayed),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_data}}),
    .bist_bm     ({64{1'b1}})
  );

  sram_2048x64 u_channel_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         ((chan_wr_en[1] | chan_rd_en[1]) & ~bist_hold),
    .wen         (chan_wr_en[1]),
    .ren         (chan_rd_en[1]),
    .addr        (chan_wr_en[1] ? chan_wr_addr : chan_rd_addr),
    .din         (chan_wr_data),
    .bm          ({64{1'b1}}),
    .rdata       (chan_rdata1),
    .bist_en     (bist_enable_delayed),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_data}}),
    .bist_bm     ({64{1'b1}})
  );

  // Pilot history port
  sram_1024x64 u_pilot_history (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         ((interp_busy ? interp_hist_men : pilot_hist_men) & ~bist_hold),
    .wen         (interp_busy ? interp_hist_wen : pilot_hist_wen),
    .ren         (interp_busy ? interp_hist_ren : pilot_hist_ren),
    .addr        (interp_busy ? interp_hist_addr : pilot_hist_addr),
    .din         (interp_busy ? interp_hist_din : pilot_hist_din),
    .bm          (interp_busy ? interp_hist_bm : pilot_hist_bm),
    .rdata       (hist_rdata),
    .bist_en     (bist_enable_delayed),
    .bist_men    (bist_history_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[9:0]),
    .bist_din    ({64{bist_data}}),
    .bist_bm     ({64{1'b1}})
  );

endmodule
