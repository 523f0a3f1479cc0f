// Iterative CORDIC

module cordic (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               rotate,
  input  logic signed [39:0] vector_re,
  input  logic signed [39:0] vector_im,
  input  logic [15:0]        angle,

  output logic               busy,
  output logic               done,
  output logic [15:0]        result_angle,
  output logic signed [15:0] result_cos,
  output logic signed [15:0] result_sin
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALISE,
    ITERATE
  } state_t;

  state_t state;
  logic rotating;
  logic zero_vector;
  logic [3:0] step;
  logic signed [39:0] norm_re;
  logic signed [39:0] norm_im;
  logic [39:0] magnitude_re;
  logic [39:0] magnitude_im;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [17:0] z;

  // Arctangent of 2^-i in units of 2^-16 turn
  function automatic logic [13:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0: return 14'd8192;
      4'd1: return 14'd4836;
      4'd2: return 14'd2555;
      4'd3: return 14'd1297;
      4'd4: return 14'd651;
      4'd5: return 14'd326;
      4'd6: return 14'd163;
      4'd7: return 14'd81;
      4'd8: return 14'd41;
      4'd9: return 14'd20;
      4'd10: return 14'd10;
      4'd11: return 14'd5;
      4'd12: return 14'd3;
      4'd13: return 14'd1;
      4'd14: return 14'd1;
      default: return 14'd0;
    endcase
  endfunction

  function automatic logic [39:0] absolute(input logic signed [39:0] value);
    return value[39] ? 40'(-value) : 40'(value);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // One micro-rotation
  logic toward_minus;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic signed [17:0] step_angle;

  assign toward_minus = rotating ? !z[17] : y[20];
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign step_angle = {4'd0, arctangent(step)};

  // Normalise until max(|re|, |im|) lies in [2^15, 2^16).
  // Test the magnitudes kept alongside the components, not the components.
  // A right shift rounds a negative component toward minus infinity, so it
  // can reach -2^16 while the true magnitude is already below 2^16.
  logic shift_down;
  logic shift_up;
  logic normalised;

  assign shift_down = (magnitude_re[39:16] != '0) || (magnitude_im[39:16] != '0);
  assign shift_up = !shift_down && !magnitude_re[15] && !magnitude_im[15] && ((magnitude_re != '0) || (magnitude_im != '0));
  assign normalised = !shift_down && !shift_up;

  // Start vector with the sum normalised to 18 bits
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;

  assign start_x = norm_re[17:0];
  assign start_y = norm_im[17:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start && rotate) begin
            state <= ITERATE;
          end else if (start) begin
            state <= NORMALISE;
          end
        end
        NORMALISE: begin
          if (normalised) begin
            state <= ITERATE;
          end
        end
        default: begin
          if (step == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          step <= 4'd0;
          rotating <= rotate;
          zero_vector <= 1'b0;
          norm_re <= vector_re;
          norm_im <= vector_im;
          magnitude_re <= absolute(vector_re);
          magnitude_im <= absolute(vector_im);

          // Fold the angle into the right half-plane
          y <= '0;
          if (angle[15] != angle[14]) begin
            x <= -21'sd9949;
            z <= {{2{!angle[15]}}, !angle[15], angle[14:0]};
          end else begin
            x <= 21'sd9949;
            z <= {{2{angle[15]}}, angle};
          end
        end
      end
      NORMALISE: begin
        if (normalised) begin
          zero_vector <= (start_x == '0) && (start_y == '0);
          if (start_x < 0) begin
            x <= -21'(start_x);
            y <= -21'(start_y);
            z <= 18'sh08000;
          end else begin
            x <= 21'(start_x);
            y <= 21'(start_y);
            z <= '0;
          end
        end else if (shift_down) begin
          norm_re <= norm_re >>> 1;
          norm_im <= norm_im >>> 1;
          magnitude_re <= magnitude_re >> 1;
          magnitude_im <= magnitude_im >> 1;
        end else begin
          norm_re <= norm_re <<< 1;
          norm_im <= norm_im <<< 1;
          magnitude_re <= magnitude_re << 1;
          magnitude_im <= magnitude_im << 1;
        end
      end
      default: begin
        step <= step + 4'd1;
        if (toward_minus) begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - step_angle;
        end else begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + step_angle;
        end
      end
    endcase
  end

  assign busy = (state != IDLE);
  assign result_angle = zero_vector ? 16'd0 : z[15:0];
  assign result_cos = saturate16(x);
  assign result_sin = saturate16(y);

endmodule
