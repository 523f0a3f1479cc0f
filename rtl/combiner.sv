// Alamouti combiner

module combiner
  import crimper_pkg::*;
#(
  parameter int MULTIPLIERS = crimper_pkg::MULTIPLIERS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_pin_n,
  input  logic               scan_en,

  input  logic               pass_start,
  input  symbol_info_t       pass_info,
  input  logic signed [15:0] phase_cos,
  input  logic signed [15:0] phase_sin,

  output logic [1:0]         sym_rd_en,
  output logic [10:0]        sym_rd_addr,
  input  logic [63:0]        sym_rdata0,
  input  logic [63:0]        sym_rdata1,
  output logic [1:0]         chan_rd_en,
  output logic [10:0]        chan_rd_addr,
  input  logic [63:0]        chan_rdata0,
  input  logic [63:0]        chan_rdata1,

  output logic [39:0]        m_cell_tdata,
  output logic               m_cell_tuser,
  output logic               m_cell_tlast,
  output logic               m_cell_tvalid,
  input  logic               m_cell_tready,

  output logic               pass_active,
  output logic [11:0]        read_pairs_done,
  output logic               pass_done,

  output logic               cell_valid,
  output logic [11:0]        cell_i,
  output logic [11:0]        cell_q,
  output logic [15:0]        cell_w,
  output logic               cell_last,

  input  logic               bist_hold
);

  localparam bit FULL_RATE = (MULTIPLIERS == 12);
  localparam int LATENCY_BOUND = 9;

  // One token for each cell step. At half rate every cell takes two steps,
  // the I components (phase 0) and then the Q components (phase 1).
  typedef struct packed {
    logic valid;
    logic read;
    logic bank;
    logic second;
    logic phase;
    logic emit;
    logic first;
    logic last;
  } token_t;

  logic advance;
  logic issuing;
  logic [11:0] pass_pairs;
  logic [11:0] next_pair;
  logic next_cell;
  logic next_phase;
  logic signed [15:0] pass_cos;
  logic signed [15:0] pass_sin;

  logic [11:0] issue_pair;
  logic issue_cell;
  logic issue_phase;
  logic issue_valid;
  logic [11:0] issue_pairs;
  token_t issue_token;
  logic [1:0] read_strobe;
  logic pair_read_done;

  token_t [6:0] stage_token;

  // Freeze the pass while the sink holds off a valid cell
  assign advance = !(m_cell_tvalid && !m_cell_tready);

  // Select the next step
  always_comb begin
    issue_pair = pass_start ? 12'd0 : next_pair;
    issue_cell = pass_start ? 1'b0 : next_cell;
    issue_phase = pass_start ? 1'b0 : next_phase;
    issue_pairs = pass_start ? pass_info.pairs : pass_pairs;
    issue_valid = pass_start ? (pass_info.pairs != 12'd0) : issuing;

    issue_token = '0;
    if (issue_valid) begin
      issue_token.valid = 1'b1;
      issue_token.read = FULL_RATE ? !issue_cell : !issue_phase;
      issue_token.bank = issue_pair[0];
      issue_token.second = issue_cell;
      issue_token.phase = issue_phase;
      issue_token.emit = FULL_RATE ? 1'b1 : issue_phase;
      issue_token.first = (issue_pair == 12'd0) && !issue_cell;
      issue_token.last = (issue_pair == issue_pairs - 12'd1) && issue_cell && (FULL_RATE || issue_phase);
    end
  end

  assign read_strobe[0] = advance && !bist_hold && issue_token.read && !issue_token.bank;
  assign read_strobe[1] = advance && !bist_hold && issue_token.read && issue_token.bank;
  assign pair_read_done = (|read_strobe) && (FULL_RATE || issue_cell);

  // Full rate steps a cell at a time, half rate steps I then Q of each cell
  logic step_pair;
  logic step_cell;

  if (FULL_RATE) begin : full_rate_steps
    assign step_pair = issue_cell;
    assign step_cell = 1'b1;
  end else begin : half_rate_steps
    assign step_pair = issue_cell && issue_phase;
    assign step_cell = issue_phase;
  end

  // Step the issue counters
  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      issuing <= 1'b0;
      next_pair <= 12'd0;
      next_cell <= 1'b0;
      next_phase <= 1'b0;
    end else if (pass_start || issuing) begin
      if (advance && issue_valid) begin
        issuing <= !issue_token.last;
        next_pair <= issue_pair + {11'd0, step_pair};
        next_cell <= issue_cell ^ step_cell;
        next_phase <= FULL_RATE ? 1'b0 : !issue_phase;
      end else begin
        issuing <= issue_valid;
        next_pair <= issue_pair;
        next_cell <= issue_cell;
        next_phase <= issue_phase;
      end
    end
  end

  // Take the symbol's pair count and phase at the start of its pass
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_pairs <= pass_info.pairs;
      pass_cos <= phase_cos;
      pass_sin <= phase_sin;
    end
  end

  // Drive the bank pins. An enable is high for one cycle per read, also when
  // the pass freezes in that cycle, so a stall never repeats a read. The wrapper
  // holds the word until its bank reads another word, which is always after the
  // transport register has taken it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_rd_en <= 2'b00;
      chan_rd_en <= 2'b00;
    end else begin
      sym_rd_en <= read_strobe;
      chan_rd_en <= read_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_strobe) begin
      sym_rd_addr <= issue_pair[11:1];
      chan_rd_addr <= issue_pair[11:1];
    end
  end

  // Count pairs whose last read is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pairs_done <= 12'd0;
    end else if (pass_start) begin
      read_pairs_done <= {11'd0, pair_read_done};
    end else if (pair_read_done) begin
      read_pairs_done <= read_pairs_done + 12'd1;
    end
  end

  // Track the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= (m_cell_tvalid && m_cell_tready && m_cell_tlast) || (pass_start && pass_info.pairs == 12'd0);
      if (bist_hold) begin
        pass_active <= 1'b0;
      end else if (pass_start) begin
        pass_active <= (pass_info.pairs != 12'd0);
      end else if (m_cell_tvalid && m_cell_tready && m_cell_tlast) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Shift the step tokens
  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      for (int i = 0; i < 7; i++) begin
        stage_token[i] <= '0;
      end
    end else if (advance) begin
      stage_token[0] <= issue_token;
      for (int i = 1; i < 7; i++) begin
        stage_token[i] <= stage_token[i - 1];
      end
    end
  end

  // Stage enables
  logic load_channel;
  logic load_symbol;
  logic load_product;
  logic load_sum;
  logic load_rotate;
  logic load_output;
  logic channel_clk;
  logic symbol_clk;
  logic product_clk;
  logic sum_clk;
  logic rotate_clk;
  logic output_clk;

  assign load_channel = advance && stage_token[2].valid && stage_token[2].read;
  assign load_symbol = advance && stage_token[2].valid;
  assign load_product = advance && stage_token[3].valid;
  assign load_sum = advance && stage_token[4].valid;
  assign load_rotate = advance && stage_token[5].valid;
  assign load_output = advance && stage_token[6].valid && stage_token[6].emit;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (load_channel),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (load_symbol),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (load_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (load_rotate),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Transport registers, with only the bank select in front of the channel word
  logic [63:0] transport_channel;

  always_ff @(posedge channel_clk) begin
    transport_channel <= stage_token[2].bank ? chan_rdata1 : chan_rdata0;
  end

  // The symbol half holds the operands of the next step as {Rb, Ra}. Steps
  // that read no word permute the register in place, so no multiplier input
  // has a mux in front of it. Full rate swaps Ra and Rb for cell 1, half rate
  // swaps I and Q within each for the Q step.
  logic [47:0] symbol_word;
  logic [47:0] transport_symbol;

  assign symbol_word = stage_token[2].bank ? sym_rdata1[47:0] : sym_rdata0[47:0];

  logic [47:0] read_operands;
  logic [47:0] next_operands;

  if (FULL_RATE) begin : full_rate_operands
    assign read_operands = symbol_word;
    assign next_operands = {transport_symbol[23:0], transport_symbol[47:24]};
  end else begin : half_rate_operands
    assign read_operands = stage_token[2].second ? {symbol_word[23:0], symbol_word[47:24]} : symbol_word;
    assign next_operands = {transport_symbol[35:24], transport_symbol[47:36], transport_symbol[11:0], transport_symbol[23:12]};
  end

  always_ff @(posedge symbol_clk) begin
    transport_symbol <= stage_token[2].read ? read_operands : next_operands;
  end

  logic signed [11:0] ra_i;
  logic signed [11:0] ra_q;
  logic signed [11:0] rb_i;
  logic signed [11:0] rb_q;
  logic signed [11:0] h1_i;
  logic signed [11:0] h1_q;
  logic signed [11:0] h2_i;
  logic signed [11:0] h2_q;

  assign ra_i = transport_symbol[11:0];
  assign ra_q = transport_symbol[23:12];
  assign rb_i = transport_symbol[35:24];
  assign rb_q = transport_symbol[47:36];
  assign h1_i = transport_channel[11:0];
  assign h1_q = transport_channel[23:12];
  assign h2_i = transport_channel[35:24];
  assign h2_q = transport_channel[47:36];

  // Carry the weight along
  logic [15:0] product_weight;
  logic [15:0] sum_weight;
  logic [15:0] rotate_weight;

  always_ff @(posedge product_clk) begin
    product_weight <= transport_channel[63:48];
  end

  always_ff @(posedge sum_clk) begin
    sum_weight <= product_weight;
  end

  always_ff @(posedge rotate_clk) begin
    rotate_weight <= sum_weight;
  end

  // Rotated sums, before the final rounding
  logic signed [34:0] rotation_i;
  logic signed [34:0] rotation_q;

  if (FULL_RATE) begin : full_rate

    logic signed [24:0] product_a_i;
    logic signed [24:0] product_a_q;
    logic signed [24:0] product_b_i;
    logic signed [24:0] product_b_q;

    // Form both Alamouti products
    always_ff @(posedge product_clk) begin
      product_a_i <= h1_i * ra_i + h1_q * ra_q;
      product_a_q <= h1_i * ra_q - h1_q * ra_i;
      product_b_i <= h2_i * rb_i + h2_q * rb_q;
      product_b_q <= h2_q * rb_i - h2_i * rb_q;
    end

    // Sum and difference, cell 1 swaps them
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic signed [25:0] difference_i;
    logic signed [25:0] difference_q;
    logic signed [17:0] x_i;
    logic signed [17:0] x_q;
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;

    assign sum_i = product_a_i + product_b_i;
    assign sum_q = product_a_q + product_b_q;
    assign difference_i = product_a_i - product_b_i;
    assign difference_q = product_a_q - product_b_q;

    always_ff @(posedge sum_clk) begin
      x_i <= round_sum(stage_token[4].second ? difference_i : sum_i);
      x_q <= round_sum(stage_token[4].second ? difference_q : sum_q);
      y_i <= round_sum(stage_token[4].second ? sum_i : difference_i);
      y_q <= round_sum(stage_token[4].second ? sum_q : difference_q);
    end

    // Rotate by the pass phase
    always_ff @(posedge rotate_clk) begin
      rotation_i <= pass_cos * x_i + pass_sin * y_q;
      rotation_q <= pass_cos * x_q - pass_sin * y_i;
    end

  end else begin : half_rate

    // Four multipliers serve the I step and then the Q step
    logic signed [23:0] multiply_h1_i;
    logic signed [23:0] multiply_h1_q;
    logic signed [23:0] multiply_h2_i;
    logic signed [23:0] multiply_h2_q;

    assign multiply_h1_i = h1_i * ra_i;
    assign multiply_h1_q = h1_q * ra_q;
    assign multiply_h2_i = h2_i * rb_i;
    assign multiply_h2_q = h2_q * rb_q;

    logic signed [24:0] product_a;
    logic signed [24:0] product_b;

    always_ff @(posedge product_clk) begin
      if (stage_token[3].phase) begin
        product_a <= multiply_h1_i - multiply_h1_q;
        product_b <= multiply_h2_q - multiply_h2_i;
      end else begin
        product_a <= multiply_h1_i + multiply_h1_q;
        product_b <= multiply_h2_i + multiply_h2_q;
      end
    end

    // Sum and difference of one component
    logic signed [25:0] sum;
    logic signed [25:0] difference;
    logic signed [17:0] x;
    logic signed [17:0] y;

    assign sum = product_a + product_b;
    assign difference = product_a - product_b;

    always_ff @(posedge sum_clk) begin
      x <= round_sum(stage_token[4].second ? difference : sum);
      y <= round_sum(stage_token[4].second ? sum : difference);
    end

    // Rotate one component a step with two multipliers
    logic signed [33:0] rotate_cos;
    logic signed [33:0] rotate_sin;
    logic signed [33:0] hold_cos;
    logic signed [33:0] hold_sin;
    logic load_hold;
    logic hold_clk;

    always_ff @(posedge rotate_clk) begin
      rotate_cos <= pass_cos * x;
      rotate_sin <= pass_sin * y;
    end

    assign load_hold = advance && stage_token[6].valid && !stage_token[6].phase;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (load_hold),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_cos <= rotate_cos;
      hold_sin <= rotate_sin;
    end

    assign rotation_i = hold_cos + rotate_sin;
    assign rotation_q = rotate_cos - hold_sin;

  end

  // Round and saturate into the output register
  always_ff @(posedge output_clk) begin
    m_cell_tdata <= {rotate_weight, round_cell(rotation_q), round_cell(rotation_i)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_cell_tuser <= 1'b0;
      m_cell_tlast <= 1'b0;
    end else if (advance) begin
      m_cell_tuser <= load_output && stage_token[6].first;
      m_cell_tlast <= load_output && stage_token[6].last;
    end
  end

  // Withdraw the cell from the reset pin, so that tvalid is already low in the first cycle of the registered reset
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      m_cell_tvalid <= 1'b0;
    end else if (advance) begin
      m_cell_tvalid <= load_output && !bist_hold;
    end
  end

  // Taps for the slicer
  assign cell_valid = m_cell_tvalid && m_cell_tready;
  assign cell_i = m_cell_tdata[11:0];
  assign cell_q = m_cell_tdata[23:12];
  assign cell_w = m_cell_tdata[39:24];
  assign cell_last = m_cell_tlast;

  // Round an Alamouti sum by 8 bits, ties away from zero
  function automatic logic signed [17:0] round_sum(input logic signed [25:0] value);
    logic signed [25:0] biased;
    biased = value + 26'sd127 + {25'd0, !value[25]};
    return biased[25:8];
  endfunction

  // Round a rotated sum by 15 bits and saturate to 12 bits
  function automatic logic [11:0] round_cell(input logic signed [34:0] value);
    logic signed [34:0] biased;
    logic signed [19:0] shifted;
    biased = value + 35'sd16383 + {34'd0, !value[34]};
    shifted = biased[34:15];
    if (shifted > 20'sd2047) begin
      return 12'h7ff;
    end else if (shifted < -20'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // Check the latency of every cell in advancing cycles. The checker keeps
  // the advancing-cycle count of each read on the pins and compares it with
  // the count when the read's cell first appears on the port.
  logic [7:0] advance_count;
  logic [7:0] read_stamp [0:7];
  logic [2:0] stamp_write;
  logic [2:0] stamp_read;
  logic cell_fresh;
  logic cell_index;
  logic [7:0] cell_age;

  assign cell_age = advance_count - read_stamp[stamp_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_count <= 8'd0;
      cell_fresh <= 1'b0;
    end else begin
      if (advance) begin
        advance_count <= advance_count + 8'd1;
      end
      cell_fresh <= load_output && !bist_hold;
    end
    if (load_output) begin
      cell_index <= stage_token[6].second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || pass_start) begin
      stamp_write <= 3'd0;
      stamp_read <= 3'd0;
    end else begin
      if (|sym_rd_en) begin
        read_stamp[stamp_write] <= advance_count;
        stamp_write <= stamp_write + 3'd1;
      end
      if (cell_fresh && (!FULL_RATE || cell_index)) begin
        stamp_read <= stamp_read + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && cell_fresh) begin
      assert (cell_age <= 8'(LATENCY_BOUND))
        else $error("combiner: cell left %0d advancing cycles after its read address", cell_age);
    end
  end

endmodule
