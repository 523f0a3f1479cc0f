// Weight-scaled slicer and decision error sums

module slicer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               clear,
  input  logic               enable,
  input  logic [1:0]         constellation,
  input  logic [15:0]        min_weight,

  input  logic               cell_valid,
  input  logic [11:0]        cell_i,
  input  logic [11:0]        cell_q,
  input  logic [15:0]        cell_w,

  output logic               busy,
  output logic               counted,
  output logic signed [31:0] error_re,
  output logic signed [31:0] error_im
);

  // Grid step gain, 2^12 g
  logic [11:0] step_gain;
  logic [2:0] decision_limit;

  always_comb begin
    case (constellation)
      2'd0: step_gain = 12'd2896;
      2'd1: step_gain = 12'd1295;
      2'd2: step_gain = 12'd632;
      default: step_gain = 12'd314;
    endcase
    case (constellation)
      2'd0: decision_limit = 3'd0;
      2'd1: decision_limit = 3'd1;
      2'd2: decision_limit = 3'd3;
      default: decision_limit = 3'd7;
    endcase
  end

  // Take the accepted cell
  logic input_valid;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic [15:0] input_w;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cell_valid && enable;
    end
    input_i <= cell_i;
    input_q <= cell_q;
    input_w <= cell_w;
  end

  // Scale the weight to the grid step, and skip a cell whose weight lies
  // below the threshold as one whose step is zero
  logic [27:0] step_product;
  logic [11:0] grid_step;
  logic step_valid;
  logic signed [11:0] step_i;
  logic signed [11:0] step_q;

  assign step_product = input_w * step_gain;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= input_valid && (input_w >= min_weight);
    end
    grid_step <= 12'((step_product + 28'd32768) >> 16);
    step_i <= input_i;
    step_q <= input_q;
  end

  // Divide the magnitude of each axis by the grid step in two stages.
  // A negative v is divided as ~v, which turns floor(v / U) into -1 - floor(~v / U).
  logic skip;
  logic [10:0] magnitude_i;
  logic [10:0] magnitude_q;

  assign skip = (grid_step == 12'd0);
  assign magnitude_i = step_i[11] ? ~step_i[10:0] : step_i[10:0];
  assign magnitude_q = step_q[11] ? ~step_q[10:0] : step_q[10:0];

  logic divide_valid;
  logic [11:0] divide_step;
  logic signed [11:0] divide_i;
  logic signed [11:0] divide_q;
  logic divide_over_i;
  logic divide_over_q;
  logic divide_bit_i;
  logic divide_bit_q;
  logic [12:0] remainder_i;
  logic [12:0] remainder_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= step_valid && !skip;
    end
    divide_step <= grid_step;
    divide_i <= step_i;
    divide_q <= step_q;
    divide_over_i <= {4'd0, magnitude_i} >= {grid_step, 3'd0};
    divide_over_q <= {4'd0, magnitude_q} >= {grid_step, 3'd0};
    divide_bit_i <= {3'd0, magnitude_i} >= {grid_step, 2'd0};
    divide_bit_q <= {3'd0, magnitude_q} >= {grid_step, 2'd0};
    remainder_i <= remainder_step(magnitude_i, grid_step);
    remainder_q <= remainder_step(magnitude_q, grid_step);
  end

  // Finish the quotient and form the odd decision
  logic [2:0] quotient_i;
  logic [2:0] quotient_q;

  assign quotient_i = finish_quotient(divide_over_i, divide_bit_i, remainder_i, divide_step, decision_limit);
  assign quotient_q = finish_quotient(divide_over_q, divide_bit_q, remainder_q, divide_step, decision_limit);

  logic decide_valid;
  logic signed [11:0] decide_i;
  logic signed [11:0] decide_q;
  logic [2:0] level_i;
  logic [2:0] level_q;
  logic negative_i;
  logic negative_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= divide_valid;
    end
    decide_i <= divide_i;
    decide_q <= divide_q;
    level_i <= quotient_i;
    level_q <= quotient_q;
    negative_i <= divide_i[11];
    negative_q <= divide_q[11];
  end

  // Multiply each axis by the decisions. A decision is 2a + 1 with a of
  // at most three bits, so each product is a sum of shifted copies.
  logic signed [16:0] product_i_by_i;
  logic signed [16:0] product_q_by_q;
  logic signed [16:0] product_q_by_i;
  logic signed [16:0] product_i_by_q;

  assign product_i_by_i = scale(decide_i, level_i, negative_i);
  assign product_q_by_q = scale(decide_q, level_q, negative_q);
  assign product_q_by_i = scale(decide_q, level_i, negative_i);
  assign product_i_by_q = scale(decide_i, level_q, negative_q);

  logic term_valid;
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= decide_valid;
    end
    term_re <= product_i_by_i + product_q_by_q;
    term_im <= product_q_by_i - product_i_by_q;
  end

  // Accumulate with saturation
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign sum_re = 33'(error_re) + 33'(term_re);
  assign sum_im = 33'(error_im) + 33'(term_im);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      error_re <= '0;
      error_im <= '0;
      counted <= 1'b0;
    end else if (term_valid) begin
      error_re <= saturate32(sum_re);
      error_im <= saturate32(sum_im);
      counted <= 1'b1;
    end
  end

  assign busy = input_valid || step_valid || divide_valid || decide_valid || term_valid;

  // Remainder after the 4U step, valid when the quotient is below 8
  function automatic logic [12:0] remainder_step(input logic [10:0] magnitude, input logic [11:0] divisor);
    logic [14:0] four_times;
    four_times = {1'b0, divisor, 2'd0};
    if ({4'd0, magnitude} >= four_times) begin
      return 13'({4'd0, magnitude} - four_times);
    end else begin
      return {2'd0, magnitude};
    end
  endfunction

  function automatic logic [2:0] finish_quotient(
    input logic        over,
    input logic        bit2,
    input logic [12:0] remainder,
    input logic [11:0] divisor,
    input logic [2:0]  limit
  );
    logic [12:0] two_times;
    logic [12:0] rest;
    logic [2:0] quotient;
    two_times = {divisor, 1'b0};
    quotient[2] = bit2;
    quotient[1] = remainder >= two_times;
    rest = quotient[1] ? remainder - two_times : remainder;
    quotient[0] = rest >= {1'b0, divisor};
    if (over || quotient > limit) begin
      return limit;
    end else begin
      return quotient;
    end
  endfunction

  function automatic logic signed [16:0] scale(
    input logic signed [11:0] value,
    input logic [2:0]         level,
    input logic               negative
  );
    logic signed [16:0] magnitude;
    magnitude = 17'(value);
    if (level[0]) magnitude = magnitude + (17'(value) <<< 1);
    if (level[1]) magnitude = magnitude + (17'(value) <<< 2);
    if (level[2]) magnitude = magnitude + (17'(value) <<< 3);
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [32:0] value);
    if (value > 33'sd2147483647) begin
      return 32'sh7fffffff;
    end else if (value < -33'sd2147483648) begin
      return 32'sh80000000;
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
