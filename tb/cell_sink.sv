// Cell stream sink
`timescale 1ns/1ps

module cell_sink (
  input  logic core_clk,
  input  logic tvalid,
  output logic tready
);

  typedef enum int {READY_ALWAYS, READY_AFTER_VALID, READY_TOGGLE, READY_RANDOM, READY_NEVER} ready_mode_t;

  ready_mode_t mode = READY_ALWAYS;

  initial tready = 1'b0;

  always @(posedge core_clk) begin
    case (mode)
      READY_ALWAYS: tready <= 1'b1;
      READY_AFTER_VALID: tready <= tvalid === 1'b1 && !tready;
      READY_TOGGLE: tready <= !tready;
      READY_RANDOM: tready <= $urandom_range(2, 0) != 0;
      default: tready <= 1'b0;
    endcase
  end

endmodule
