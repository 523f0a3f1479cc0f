// Pilot unit

module pilot_unit
  import crimper_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist_hold,

  input  logic               pilot_valid,
  output logic               pilot_ready,
  input  logic [11:0]        pilot_i,
  input  logic [11:0]        pilot_q,
  input  logic               pilot_negate,
  input  logic               pilot_boost_cp,
  input  logic               pilot_grid_write,
  input  logic [10:0]        pilot_grid_j,
  input  logic               pilot_cp_write,
  input  logic [9:0]         pilot_cp_slot,
  input  logic               pilot_cp_correlate,

  input  logic               symbol_start,
  input  symbol_info_t       symbol_start_info,
  input  logic               clear_request,
  output logic               clear_busy,

  output logic               hist_men,
  output logic               hist_wen,
  output logic               hist_ren,
  output logic [9:0]         hist_addr,
  output logic [63:0]        hist_din,
  output logic [63:0]        hist_bm,
  input  logic [63:0]        hist_rdata,

  output logic               drained,
  output logic signed [39:0] corr_re,
  output logic signed [39:0] corr_im,
  output logic               corr_any
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [9:0] CP_BASE_WORD = 10'd580;

  // Gain codes select the shift-add form of round(4096 / A)
  localparam logic [1:0] GAIN_3072 = 2'd0;
  localparam logic [1:0] GAIN_2341 = 2'd1;
  localparam logic [1:0] GAIN_1755 = 2'd2;
  localparam logic [1:0] GAIN_1536 = 2'd3;

  logic flush;
  logic accept;
  logic pop;
  logic clearing;
  logic [2:0] occupancy;

  assign flush = bist_hold | clear_request;
  assign pilot_ready = ~clearing & ~bist_hold & (occupancy != 3'(QUEUE_DEPTH));
  assign accept = pilot_valid & pilot_ready;
  assign clear_busy = clearing;

  // Scattered-pilot pattern of the current symbol
  logic       clk_pattern;
  logic [1:0] pattern;
  logic [1:0] pattern_now;

  clock_gate u_gate_pattern (
    .clk(clk),
    .enable(symbol_start),
    .test_enable(scan_en),
    .gated_clk(clk_pattern)
  );

  always_ff @(posedge clk_pattern) begin
    pattern <= symbol_start_info.settings.pattern;
  end

  assign pattern_now = symbol_start ? symbol_start_info.settings.pattern : pattern;

  // Stage 1: remove the reference sign and decode the gain
  logic              clk_stage1;
  logic              stage1_valid;
  logic signed [12:0] stage1_i;
  logic signed [12:0] stage1_q;
  logic [1:0]        stage1_gain;
  logic              stage1_grid;
  logic [9:0]        stage1_grid_addr;
  logic              stage1_grid_half;
  logic              stage1_cp;
  logic [9:0]        stage1_cp_addr;
  logic              stage1_cp_half;
  logic              stage1_correlate;
  logic signed [12:0] input_i;
  logic signed [12:0] input_q;
  logic [1:0]        input_gain;

  assign input_i = pilot_negate ? -{pilot_i[11], pilot_i} : {pilot_i[11], pilot_i};
  assign input_q = pilot_negate ? -{pilot_q[11], pilot_q} : {pilot_q[11], pilot_q};

  always_comb begin
    if (pilot_boost_cp) begin
      input_gain = GAIN_1536;
    end else if (pattern_now == 2'd0) begin
      input_gain = GAIN_3072;
    end else if (pattern_now == 2'd3) begin
      input_gain = GAIN_1755;
    end else begin
      input_gain = GAIN_2341;
    end
  end

  clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_i <= input_i;
    stage1_q <= input_q;
    stage1_gain <= input_gain;
    stage1_grid <= pilot_grid_write;
    stage1_grid_addr <= pilot_grid_j[10:1];
    stage1_grid_half <= pilot_grid_j[0];
    stage1_cp <= pilot_cp_write;
    stage1_cp_addr <= CP_BASE_WORD + {1'b0, pilot_cp_slot[9:1]};
    stage1_cp_half <= pilot_cp_slot[0];
    stage1_correlate <= pilot_cp_correlate & pilot_cp_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  // Stage 2: form the two shift-add terms
  // The gains 2341 and 1755 are 2048 plus and minus 293, so one x * 293 term serves both.
  logic               clk_stage2;
  logic               stage2_valid;
  logic signed [23:0] stage2_a_i;
  logic signed [23:0] stage2_a_q;
  logic signed [23:0] stage2_b_i;
  logic signed [23:0] stage2_b_q;
  logic               stage2_subtract;
  logic               stage2_negative_i;
  logic               stage2_negative_q;
  logic               stage2_grid;
  logic [9:0]         stage2_grid_addr;
  logic               stage2_grid_half;
  logic               stage2_cp;
  logic [9:0]         stage2_cp_addr;
  logic               stage2_cp_half;
  logic               stage2_correlate;
  logic signed [23:0] wide_i;
  logic signed [23:0] wide_q;
  logic signed [23:0] times293_i;
  logic signed [23:0] times293_q;
  logic signed [23:0] term_a_i;
  logic signed [23:0] term_a_q;
  logic signed [23:0] term_b_i;
  logic signed [23:0] term_b_q;

  assign wide_i = 24'(stage1_i);
  assign wide_q = 24'(stage1_q);
  assign times293_i = (wide_i <<< 8) + (wide_i <<< 5) + (wide_i <<< 2) + wide_i;
  assign times293_q = (wide_q <<< 8) + (wide_q <<< 5) + (wide_q <<< 2) + wide_q;

  always_comb begin
    case (stage1_gain)
      GAIN_3072: begin
        term_a_i = wide_i <<< 11;
        term_a_q = wide_q <<< 11;
        term_b_i = wide_i <<< 10;
        term_b_q = wide_q <<< 10;
      end
      GAIN_1536: begin
        term_a_i = wide_i <<< 10;
        term_a_q = wide_q <<< 10;
        term_b_i = wide_i <<< 9;
        term_b_q = wide_q <<< 9;
      end
      default: begin
        term_a_i = wide_i <<< 11;
        term_a_q = wide_q <<< 11;
        term_b_i = times293_i;
        term_b_q = times293_q;
      end
    endcase
  end

  clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    stage2_a_i <= term_a_i;
    stage2_a_q <= term_a_q;
    stage2_b_i <= term_b_i;
    stage2_b_q <= term_b_q;
    stage2_subtract <= (stage1_gain == GAIN_1755);
    stage2_negative_i <= stage1_i[12];
    stage2_negative_q <= stage1_q[12];
    stage2_grid <= stage1_grid;
    stage2_grid_addr <= stage1_grid_addr;
    stage2_grid_half <= stage1_grid_half;
    stage2_cp <= stage1_cp;
    stage2_cp_addr <= stage1_cp_addr;
    stage2_cp_half <= stage1_cp_half;
    stage2_correlate <= stage1_correlate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 3: sum and round into the queue
  // A 12-bit input gives |p| <= 6144, so the value keeps 14 bits and needs no saturation.
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;

  assign product_i = stage2_subtract ? stage2_a_i - stage2_b_i : stage2_a_i + stage2_b_i;
  assign product_q = stage2_subtract ? stage2_a_q - stage2_b_q : stage2_a_q + stage2_b_q;

  // Rounding offset is 511 for a negative product and 512 otherwise
  assign rounded_i = product_i + 24'sd511 + {23'd0, ~stage2_negative_i};
  assign rounded_q = product_q + 24'sd511 + {23'd0, ~stage2_negative_q};

  // Pilot queue
  typedef struct packed {
    logic [13:0] value_q;
    logic [13:0] value_i;
    logic        grid;
    logic [9:0]  grid_addr;
    logic        grid_half;
    logic        cp;
    logic [9:0]  cp_addr;
    logic        cp_half;
    logic        correlate;
  } queue_entry_t;

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  queue_entry_t incoming;
  queue_entry_t queue [QUEUE_DEPTH];
  queue_entry_t head;
  logic         head_valid;

  assign incoming.value_q = rounded_q[23:10];
  assign incoming.value_i = rounded_i[23:10];
  assign incoming.grid = stage2_grid;
  assign incoming.grid_addr = stage2_grid_addr;
  assign incoming.grid_half = stage2_grid_half;
  assign incoming.cp = stage2_cp;
  assign incoming.cp_addr = stage2_cp_addr;
  assign incoming.cp_half = stage2_cp_half;
  assign incoming.correlate = stage2_correlate;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic         clk_entry;
    queue_entry_t stored;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(stage2_valid & (write_pointer[1:0] == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= incoming;
    end

    assign queue[entry] = stored;
  end

  assign head_valid = (write_pointer != read_pointer);
  assign head = queue[read_pointer[1:0]];

  // Operation order per entry: slot read, grid write, slot write
  logic read_done;
  logic grid_done;
  logic need_read;
  logic need_grid;
  logic issue_read;
  logic issue_grid;
  logic issue_cp;
  logic issue_any;

  assign need_read = head.correlate & ~read_done;
  assign need_grid = head.grid & ~grid_done;
  assign issue_read = head_valid & need_read;
  assign issue_grid = head_valid & ~need_read & need_grid;
  assign issue_cp = head_valid & ~need_read & ~need_grid & head.cp;
  assign issue_any = issue_read | issue_grid | issue_cp;
  assign pop = head_valid & ~need_read & (~need_grid | ~head.cp);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      read_done <= 1'b0;
      grid_done <= 1'b0;
      occupancy <= 3'd0;
    end else begin
      if (stage2_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      read_done <= ~pop & (read_done | issue_read);
      grid_done <= ~pop & (grid_done | issue_grid);
      occupancy <= occupancy + {2'd0, accept} - {2'd0, pop};
    end
  end

  // History port controls
  logic last_clear_word;

  assign last_clear_word = (hist_addr == 10'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      clearing <= 1'b0;
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
    end else if (clear_request) begin
      clearing <= 1'b1;
      hist_men <= 1'b1;
      hist_wen <= 1'b1;
      hist_ren <= 1'b0;
    end else if (clearing) begin
      clearing <= ~last_clear_word;
      hist_men <= ~last_clear_word;
      hist_wen <= ~last_clear_word;
      hist_ren <= 1'b0;
    end else begin
      hist_men <= issue_any;
      hist_wen <= issue_grid | issue_cp;
      hist_ren <= issue_read;
    end
  end

  // History port address and data
  logic        clk_port;
  logic [27:0] port_value;
  logic [1:0]  port_halves;

  clock_gate u_gate_port (
    .clk(clk),
    .enable(issue_any | clear_request | clearing),
    .test_enable(scan_en),
    .gated_clk(clk_port)
  );

  always_ff @(posedge clk_port) begin
    if (clear_request) begin
      hist_addr <= 10'd0;
      port_value <= 28'd0;
      port_halves <= 2'b11;
    end else if (clearing) begin
      hist_addr <= hist_addr + 10'd1;
    end else if (issue_grid) begin
      hist_addr <= head.grid_addr;
      port_value <= {head.value_q, head.value_i};
      port_halves <= {head.grid_half, ~head.grid_half};
    end else begin
      hist_addr <= head.cp_addr;
      port_value <= {head.value_q, head.value_i};
      port_halves <= {head.cp_half, ~head.cp_half};
    end
  end

  // Spread each 14-bit component to its 16-bit field
  logic [31:0] port_half_word;

  assign port_half_word = {{2{port_value[27]}}, port_value[27:14], {2{port_value[13]}}, port_value[13:0]};
  assign hist_din = {port_half_word, port_half_word};
  assign hist_bm = {{32{port_halves[1]}}, {32{port_halves[0]}}};

  // Correlation operand delay
  typedef struct packed {
    logic [13:0] value_q;
    logic [13:0] value_i;
    logic        half;
  } operand_t;

  logic     correlate_valid [1:4];
  operand_t operand [0:2];

  assign operand[0].value_q = head.value_q;
  assign operand[0].value_i = head.value_i;
  assign operand[0].half = head.cp_half;

  // Two stages cover the three-cycle read latency because every slot read is followed by its own slot
  // write, so the second stage cannot reload before the read data arrive.
  for (genvar step = 1; step <= 2; step++) begin : g_operand
    logic     clk_operand;
    operand_t delayed;

    clock_gate u_gate_operand (
      .clk(clk),
      .enable(step == 1 ? issue_read : correlate_valid[1]),
      .test_enable(scan_en),
      .gated_clk(clk_operand)
    );

    always_ff @(posedge clk_operand) begin
      delayed <= operand[step - 1];
    end

    assign operand[step] = delayed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      correlate_valid[1] <= 1'b0;
      correlate_valid[2] <= 1'b0;
      correlate_valid[3] <= 1'b0;
      correlate_valid[4] <= 1'b0;
    end else begin
      correlate_valid[1] <= issue_read;
      correlate_valid[2] <= correlate_valid[1];
      correlate_valid[3] <= correlate_valid[2];
      correlate_valid[4] <= correlate_valid[3];
    end
  end

  // Correlation products against the previous slot value
  logic               clk_products;
  logic signed [13:0] new_i;
  logic signed [13:0] new_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [29:0] product_ii;
  logic signed [29:0] product_qq;
  logic signed [29:0] product_qi;
  logic signed [29:0] product_iq;

  assign new_i = operand[2].value_i;
  assign new_q = operand[2].value_q;
  assign old_i = operand[2].half ? hist_rdata[47:32] : hist_rdata[15:0];
  assign old_q = operand[2].half ? hist_rdata[63:48] : hist_rdata[31:16];

  clock_gate u_gate_products (
    .clk(clk),
    .enable(correlate_valid[3]),
    .test_enable(scan_en),
    .gated_clk(clk_products)
  );

  always_ff @(posedge clk_products) begin
    product_ii <= new_i * old_i;
    product_qq <= new_q * old_q;
    product_qi <= new_q * old_i;
    product_iq <= new_i * old_q;
  end

  // Correlation sums
  logic clk_sums;

  clock_gate u_gate_sums (
    .clk(clk),
    .enable(correlate_valid[4] | symbol_start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_sums)
  );

  always_ff @(posedge clk_sums) begin
    if (!rst_n || symbol_start) begin
      corr_re <= 40'sd0;
      corr_im <= 40'sd0;
      corr_any <= 1'b0;
    end else begin
      corr_re <= corr_re + 40'(product_ii) + 40'(product_qq);
      corr_im <= corr_im + 40'(product_qi) - 40'(product_iq);
      corr_any <= 1'b1;
    end
  end

  assign drained = ~clearing
                 & ~hist_men
                 & (occupancy == 3'd0)
                 & ~correlate_valid[1]
                 & ~correlate_valid[2]
                 & ~correlate_valid[3]
                 & ~correlate_valid[4];

endmodule
