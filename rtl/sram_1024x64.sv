// 1024x64 SRAM with read-data register

module sram_1024x64 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic [63:0] dout;
  logic        read_pending;
  logic        read_clk_low;
  logic        read_clk_high;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Flag a read in the cycle after the access
  always_ff @(posedge clk) begin
    read_pending <= bist_en ? (bist_men & bist_ren) : (men & ren);
  end

  // Gate each half of the read data on its own
  // Each gate and its 32 registers cover half of the pin edge, so the clock
  // tree builds and balances each subtree beside its registers.
  clock_gate u_read_gate_low (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk_low)
  );

  clock_gate u_read_gate_high (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk_high)
  );

  // Capture the macro output at the edge after the access
  always_ff @(posedge read_clk_low) begin
    rdata[31:0] <= dout[31:0];
  end

  always_ff @(posedge read_clk_high) begin
    rdata[63:32] <= dout[63:32];
  end

endmodule
