// Control and status registers

module csr
  import crimper_pkg::*;
(
  input  logic           axil_clk,
  input  logic           axil_rst_n,
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic [1:0]     inst_id,

  input  logic           reg_write,
  input  logic [9:0]     reg_write_offset,
  input  logic [31:0]    reg_write_data,
  input  logic [3:0]     reg_write_strb,
  input  logic [9:0]     reg_read_offset,
  output logic [31:0]    reg_read_data,
  input  logic           forward_timeout,

  output symbol_config_t config_csr,

  input  logic           clear_busy,
  input  logic           bist_enabled,
  input  logic           bist_done,
  input  logic [4:0]     bist_fail,
  input  logic [8:0]     pass_index,
  input  logic [15:0]    phi,
  input  logic [15:0]    theta_cp,
  input  logic [15:0]    theta_dd,
  input  logic           cell_accepted,
  input  logic           short_symbol,
  input  logic           long_symbol
);

  localparam logic [7:0] WORD_ID = 8'h00;
  localparam logic [7:0] WORD_CONFIG = 8'h01;
  localparam logic [7:0] WORD_FRAME = 8'h02;
  localparam logic [7:0] WORD_STATUS = 8'h03;
  localparam logic [7:0] WORD_PHASE = 8'h04;
  localparam logic [7:0] WORD_DDPHASE = 8'h05;
  localparam logic [7:0] WORD_CELLS = 8'h06;
  localparam logic [7:0] WORD_EVENTS = 8'h07;
  localparam logic [7:0] WORD_BIST_FAIL = 8'h08;
  localparam logic [7:0] WORD_DDWEIGHT = 8'h09;

  localparam logic [15:0] ID_CODE = 16'h5CF0;
  localparam logic [7:0] ID_VERSION = 8'h02;
  localparam logic [8:0] FRAME_DEFAULT = 9'h040;

  // Layout revision, from tie cells that a metal change can rewire
  logic [3:0] revision;

  revision_ties u_revision (
    .revision (revision)
  );

  // Write decode
  logic write_config;
  logic write_frame;
  logic write_events;
  logic write_ddweight;

  assign write_config = reg_write & (reg_write_offset[9:2] == WORD_CONFIG);
  assign write_frame = reg_write & (reg_write_offset[9:2] == WORD_FRAME);
  assign write_events = reg_write & (reg_write_offset[9:2] == WORD_EVENTS);
  assign write_ddweight = reg_write & (reg_write_offset[9:2] == WORD_DDWEIGHT);

  // Configuration bank
  logic       config_clk;
  logic [1:0] pattern;
  logic       extended;
  logic [1:0] constellation;
  logic       rotated;
  logic       dd_enable;
  logic       fcs_enable;
  logic [8:0] frame_symbols;

  // Open the gate during reset too, because the bank resets synchronously
  clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (write_config | write_frame | ~axil_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axil_rst_n) begin
      pattern <= 2'd0;
      extended <= 1'b0;
      constellation <= 2'd0;
      rotated <= 1'b0;
      dd_enable <= 1'b0;
      fcs_enable <= 1'b0;
      frame_symbols <= FRAME_DEFAULT;
    end else begin
      if (write_config & reg_write_strb[0]) begin
        pattern <= reg_write_data[1:0];
        extended <= reg_write_data[2];
        constellation <= reg_write_data[5:4];
        rotated <= reg_write_data[6];
        dd_enable <= reg_write_data[7];
      end
      if (write_config & reg_write_strb[1]) begin
        fcs_enable <= reg_write_data[8];
      end
      if (write_frame & reg_write_strb[0]) begin
        frame_symbols[7:0] <= reg_write_data[7:0];
      end
      if (write_frame & reg_write_strb[1]) begin
        frame_symbols[8] <= reg_write_data[8];
      end
    end
  end

  // Decision-directed weight threshold, a register of its own so that the
  // configuration bank and its clock gate keep their logic
  logic [15:0] dd_min_weight;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      dd_min_weight <= 16'd0;
    end else begin
      if (write_ddweight & reg_write_strb[0]) begin
        dd_min_weight[7:0] <= reg_write_data[7:0];
      end
      if (write_ddweight & reg_write_strb[1]) begin
        dd_min_weight[15:8] <= reg_write_data[15:8];
      end
    end
  end

  assign config_csr.dd_min_weight = dd_min_weight;
  assign config_csr.frame_symbols = frame_symbols;
  assign config_csr.fcs_enable = fcs_enable;
  assign config_csr.dd_enable = dd_enable;
  assign config_csr.rotated = rotated;
  assign config_csr.constellation = constellation;
  assign config_csr.extended = extended;
  assign config_csr.pattern = pattern;

  // Event clear toggles
  logic clear_short_toggle;
  logic clear_long_toggle;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      clear_short_toggle <= 1'b0;
      clear_long_toggle <= 1'b0;
    end else if (write_events & reg_write_strb[0]) begin
      clear_short_toggle <= clear_short_toggle ^ reg_write_data[0];
      clear_long_toggle <= clear_long_toggle ^ reg_write_data[1];
    end
  end

  // Core-side event flags
  logic short_toggle_seen;
  logic long_toggle_seen;
  logic short_event;
  logic long_event;

  // Track the toggles without a reset, so a core reset alone does not see a change
  always_ff @(posedge core_clk) begin
    short_toggle_seen <= clear_short_toggle;
    long_toggle_seen <= clear_long_toggle;
  end

  // Clear the flags while the AXI domain is in reset too, as its registers read as defaults then
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !axil_rst_n) begin
      short_event <= 1'b0;
      long_event <= 1'b0;
    end else begin
      short_event <= short_symbol | (short_event & (short_toggle_seen == clear_short_toggle));
      long_event <= long_symbol | (long_event & (long_toggle_seen == clear_long_toggle));
    end
  end

  // Cell counter
  logic        cells_clk;
  logic [31:0] cells;

  clock_gate u_cells_gate (
    .clk         (core_clk),
    .enable      (cell_accepted | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cells_clk)
  );

  always_ff @(posedge cells_clk) begin
    if (!core_rst_n) begin
      cells <= '0;
    end else begin
      cells <= cells + 32'd1;
    end
  end

  // Read mux
  always_comb begin
    reg_read_data = '0;
    case (reg_read_offset[9:2])
      WORD_ID: begin
        reg_read_data = {ID_CODE, ID_VERSION, revision, 2'd0, inst_id};
      end
      WORD_CONFIG: begin
        reg_read_data = {23'd0, fcs_enable, dd_enable, rotated, constellation, 1'b0, extended, pattern};
      end
      WORD_FRAME: begin
        reg_read_data = {23'd0, frame_symbols};
      end
      WORD_STATUS: begin
        reg_read_data = {7'd0, pass_index, 12'd0, |bist_fail, bist_done, bist_enabled, clear_busy};
      end
      WORD_PHASE: begin
        reg_read_data = {theta_cp, phi};
      end
      WORD_DDPHASE: begin
        reg_read_data = {16'd0, theta_dd};
      end
      WORD_CELLS: begin
        reg_read_data = cells;
      end
      WORD_EVENTS: begin
        reg_read_data = {29'd0, forward_timeout, long_event, short_event};
      end
      WORD_BIST_FAIL: begin
        reg_read_data = {27'd0, bist_fail};
      end
      WORD_DDWEIGHT: begin
        reg_read_data = {16'd0, dd_min_weight};
      end
      default: begin
        reg_read_data = '0;
      end
    endcase
  end

endmodule
