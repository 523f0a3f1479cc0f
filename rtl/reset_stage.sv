// Reset feedthrough stage

module reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic reset_n
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in_n;
  end

  assign reset_out_n = reset_q;

  // Take the reset from the pin in test mode so that shifting never resets a flop
  assign reset_n = test_mode ? reset_in_n : reset_q;

endmodule
