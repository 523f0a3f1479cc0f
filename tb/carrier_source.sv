// Carrier stream source
`timescale 1ns/1ps

module carrier_source (
  input  logic        core_clk,
  output logic [23:0] tdata,
  output logic [1:0]  tuser,
  output logic        tvalid,
  input  logic        tready
);

  typedef enum int {GAPS_NONE, GAPS_BURSTS, GAPS_RANDOM} gap_mode_t;

  gap_mode_t gap_mode = GAPS_NONE;

  // Raised by the testbench: hold stops before the next beat, abort drops the beat in hand
  bit hold = 0;
  bit abort = 0;

  bit paused = 0;
  int burst_left = 0;

  initial begin
    tdata = '0;
    tuser = '0;
    tvalid = 1'b0;
  end

  function automatic int extra_gap();
    case (gap_mode)
      GAPS_BURSTS: begin
        if (burst_left > 0) begin
          burst_left--;
          return 0;
        end
        burst_left = $urandom_range(200, 8);
        return $urandom_range(40, 1);
      end
      GAPS_RANDOM: return $urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : 0;
      default: return 0;
    endcase
  endfunction

  // Drop the beat in hand at the next drive point
  task automatic stop();
    @(negedge core_clk);
    tvalid = 1'b0;
  endtask

  // Offer one beat and wait until it is taken; the caller is at a drive point
  task automatic send(input logic [23:0] data, input logic [1:0] user, input int idle, output bit taken);
    int gap;

    taken = 0;
    gap = idle + extra_gap();
    if (gap > 0 || hold) begin
      tvalid = 1'b0;
      repeat (gap) @(negedge core_clk);
      paused = hold;
      while (hold && !abort) @(negedge core_clk);
      paused = 0;
    end
    if (abort) begin
      tvalid = 1'b0;
      return;
    end
    tdata = data;
    tuser = user;
    tvalid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (tready === 1'b1)
        break;
      if (abort) begin
        @(negedge core_clk);
        tvalid = 1'b0;
        return;
      end
    end
    taken = 1;

    // Drop valid unless the next beat follows in the same drive point
    @(negedge core_clk);
    tvalid = 1'b0;
  endtask

endmodule
