// Common-phase tracker

module phase_tracker
  import crimper_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               symbol_end,
  input  symbol_info_t       symbol_end_info,
  input  logic               clear_event,

  input  logic               pilot_drained,
  input  logic signed [39:0] corr_re,
  input  logic signed [39:0] corr_im,
  input  logic               corr_any,

  input  logic               pass_active,
  input  logic               pass_done,
  input  logic               cell_valid,
  input  logic [11:0]        cell_i,
  input  logic [11:0]        cell_q,
  input  logic [15:0]        cell_w,

  output logic               interp_start,
  output symbol_info_t       interp_info,
  output logic signed [15:0] phase_cos,
  output logic signed [15:0] phase_sin,

  output logic [15:0]        phi,
  output logic [15:0]        theta_cp,
  output logic [15:0]        theta_dd,

  input  logic               bist_hold
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CP_ANGLE,
    ROTATE
  } state_t;

  state_t state;
  symbol_info_t pending_info;
  logic fresh;
  logic [2:0] passes_since_clear;
  logic [2:0] passes_next;
  logic dd_allowed;
  logic dd_pending;
  logic dd_running;
  logic dd_start;
  logic [15:0] next_theta_dd;
  logic [15:0] next_theta_cp;
  logic [15:0] next_phi;

  logic slicer_busy;
  logic slicer_counted;
  logic signed [31:0] error_re;
  logic signed [31:0] error_im;

  logic cordic_start;
  logic cordic_rotate;
  logic signed [39:0] cordic_re;
  logic signed [39:0] cordic_im;
  logic cordic_busy;
  logic cordic_done;
  logic [15:0] cordic_angle;
  logic signed [15:0] cordic_cos;
  logic signed [15:0] cordic_sin;

  // Slice the cells of the pass that is running
  slicer u_slicer (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (interp_start || bist_hold),
    .enable        (interp_info.settings.dd_enable && !interp_info.settings.rotated && !bist_hold),
    .constellation (interp_info.settings.constellation),
    .min_weight    (interp_info.settings.dd_min_weight),
    .cell_valid    (cell_valid),
    .cell_i        (cell_i),
    .cell_q        (cell_q),
    .cell_w        (cell_w),
    .busy          (slicer_busy),
    .counted       (slicer_counted),
    .error_re      (error_re),
    .error_im      (error_im)
  );

  // Share the CORDIC between the two angles and the rotation.
  // The decision-directed angle is taken as soon as its pass has ended, so
  // DDPHASE shows the last completed pass even when no symbol follows.
  logic ready_to_start;
  logic [15:0] cp_angle;

  assign dd_start = dd_pending && !dd_running && !slicer_busy && !cordic_busy && (state == IDLE || state == WAIT);
  assign ready_to_start = (state == WAIT) && !pass_active && !pass_done && !dd_pending && !dd_running
                          && pilot_drained && !cordic_busy;
  assign cp_angle = (fresh || !corr_any) ? 16'd0 : cordic_angle;

  always_comb begin
    cordic_start = 1'b0;
    cordic_rotate = 1'b0;
    cordic_re = '0;
    cordic_im = '0;
    if (dd_start) begin
      cordic_start = 1'b1;
      if (slicer_counted) begin
        cordic_re = 40'(error_re);
        cordic_im = 40'(error_im);
      end
    end else if (ready_to_start) begin
      cordic_start = 1'b1;
      if (corr_any) begin
        cordic_re = corr_re;
        cordic_im = corr_im;
      end
    end else if (state == CP_ANGLE && cordic_done) begin
      cordic_start = 1'b1;
      cordic_rotate = 1'b1;
    end
  end

  cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (cordic_start),
    .rotate       (cordic_rotate),
    .vector_re    (cordic_re),
    .vector_im    (cordic_im),
    .angle        (fresh ? 16'd0 : phi + cp_angle + next_theta_dd),
    .busy         (cordic_busy),
    .done         (cordic_done),
    .result_angle (cordic_angle),
    .result_cos   (cordic_cos),
    .result_sin   (cordic_sin)
  );

  // Sequence one symbol from the end of its input to its interpolation
  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      state <= IDLE;
      interp_start <= 1'b0;
    end else begin
      interp_start <= 1'b0;
      case (state)
        IDLE: begin
          if (symbol_end) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ready_to_start) begin
            state <= CP_ANGLE;
          end
        end
        CP_ANGLE: begin
          if (cordic_done) begin
            state <= ROTATE;
          end
        end
        default: begin
          if (cordic_done) begin
            state <= IDLE;
            interp_start <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && symbol_end) begin
      pending_info <= symbol_end_info;
    end
    if (state == CP_ANGLE && cordic_done) begin
      next_theta_cp <= cp_angle;
      next_phi <= fresh ? 16'd0 : phi + cp_angle + next_theta_dd;
    end
  end

  // Publish the phase with the interpolation start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interp_info <= '0;
      phase_cos <= 16'sd16384;
      phase_sin <= 16'sd0;
      phi <= 16'd0;
      theta_cp <= 16'd0;
    end else if (state == ROTATE && cordic_done && !bist_hold) begin
      interp_info <= pending_info;
      phase_cos <= cordic_cos;
      phase_sin <= cordic_sin;
      phi <= next_phi;
      theta_cp <= next_theta_cp;
    end
  end

  // Measure the decision-directed angle at the end of each pass
  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      dd_pending <= 1'b0;
      dd_running <= 1'b0;
    end else if (pass_done) begin
      dd_pending <= 1'b1;
    end else if (dd_start) begin
      dd_running <= 1'b1;
    end else if (dd_running && cordic_done) begin
      dd_pending <= 1'b0;
      dd_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_theta_dd <= 16'd0;
      theta_dd <= 16'd0;
    end else if (dd_running && cordic_done) begin
      next_theta_dd <= dd_allowed ? cordic_angle : 16'd0;
      theta_dd <= dd_allowed ? cordic_angle : 16'd0;
    end
  end

  // Restart the phase after a history clear
  always_ff @(posedge clk) begin
    if (!rst_n || clear_event || bist_hold) begin
      fresh <= 1'b1;
    end else if (state == ROTATE && cordic_done) begin
      fresh <= 1'b0;
    end
  end

  // Count the passes interpolated since the clear.
  // The decision-directed term stays 0 until the pass has seen a full
  // scattered-pilot cycle of Dy symbols, since a partly zero history biases it.
  // The verdict is taken at the pass's own start, because the next symbol can
  // clear the history while the pass is still running.
  assign passes_next = (passes_since_clear == 3'd4) ? 3'd4 : passes_since_clear + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      passes_since_clear <= 3'd0;
      dd_allowed <= 1'b0;
    end else if (clear_event) begin
      passes_since_clear <= 3'd0;
    end else if (state == ROTATE && cordic_done) begin
      passes_since_clear <= passes_next;
      dd_allowed <= pending_info.settings.pattern[0] ? (passes_next == 3'd4) : (passes_next >= 3'd2);
    end
  end

endmodule
