// Carrier position and pilot classification

module pilot_map (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        first,
  input  logic        advance,
  input  logic [1:0]  pattern,
  input  logic        extended,
  input  logic [1:0]  l_low,

  output logic [12:0] k,
  output logic        is_grid,
  output logic [10:0] j,
  output logic        is_sp,
  output logic        is_edge,
  output logic        is_cp,
  output logic [9:0]  cp_slot,
  output logic        at_end,
  output logic        past_end,
  output logic        reference
);

  // Reference PRBS start states, one output per carrier. Normal mode starts 48 carriers into the sequence.
  localparam logic [10:0] PRBS_NORMAL = 11'h37F;
  localparam logic [10:0] PRBS_EXTENDED = 11'h7FF;

  logic [12:0] kmax;
  logic [3:0]  dx_last;
  logic [5:0]  dxy_last;
  logic [5:0]  sp_offset;

  assign kmax = extended ? 13'd6912 : 13'd6816;
  assign dx_last = pattern[1] ? 4'd11 : 4'd5;

  // Scattered-pilot period and offset
  always_comb begin
    case (pattern)
      2'd0: dxy_last = 6'd11;
      2'd1: dxy_last = 6'd23;
      2'd2: dxy_last = 6'd23;
      default: dxy_last = 6'd47;
    endcase
    case ({pattern[0], pattern[1]})
      2'b00: sp_offset = {5'd0, l_low[0]} * 6'd6;
      2'b01: sp_offset = {5'd0, l_low[0]} * 6'd12;
      2'b10: sp_offset = {4'd0, l_low} * 6'd6;
      default: sp_offset = {4'd0, l_low} * 6'd12;
    endcase
  end

  // Position counters of the current carrier
  logic [12:0] k_next;
  logic [3:0]  kx_next;
  logic [5:0]  kxy_next;
  logic [10:0] j_next;
  logic [10:0] prbs_next;

  logic [3:0]  kx;
  logic [5:0]  kxy;
  logic [10:0] prbs;

  assign k = first ? 13'd0 : k_next;
  assign kx = first ? 4'd0 : kx_next;
  assign kxy = first ? 6'd0 : kxy_next;
  assign j = first ? 11'd0 : j_next;
  assign prbs = first ? (extended ? PRBS_EXTENDED : PRBS_NORMAL) : prbs_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_next <= '0;
      kx_next <= '0;
      kxy_next <= '0;
      j_next <= '0;
      prbs_next <= PRBS_NORMAL;
    end else if (advance) begin
      k_next <= (k == 13'h1FFF) ? k : k + 13'd1;
      kx_next <= (kx == dx_last) ? 4'd0 : kx + 4'd1;
      j_next <= (kx == dx_last) ? j + 11'd1 : j;
      kxy_next <= (kxy == dxy_last) ? 6'd0 : kxy + 6'd1;
      prbs_next <= {prbs[0] ^ prbs[2], prbs[10:1]};
    end
  end

  assign is_grid = kx == 4'd0;
  assign is_sp = kxy == sp_offset;
  assign is_edge = (k == 13'd0) | (k == kmax);
  assign at_end = k == kmax;
  assign past_end = k > kmax;
  assign reference = prbs[0];

  // Continual-pilot table walk
  logic [9:0]  cp_index;
  logic [12:0] rom_carrier;
  logic        rom_last;
  logic [12:0] cp_carrier;
  logic        cp_last;
  logic        cp_done;

  continual_pilot_rom u_continual_pilot_rom (
    .pattern  (pattern),
    .extended (extended),
    .index    (cp_index),
    .carrier  (rom_carrier),
    .last     (rom_last)
  );

  // Register the table entry. The index moves a cycle before its entry arrives, which is safe because
  // continual pilots are at least two carriers apart and the first lies above carrier 100.
  always_ff @(posedge clk) begin
    cp_carrier <= rom_carrier;
    cp_last <= rom_last;
  end

  assign is_cp = ~first & ~cp_done & (k == cp_carrier);
  assign cp_slot = cp_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_index <= '0;
      cp_done <= 1'b0;
    end else if (advance & first) begin
      cp_index <= '0;
      cp_done <= 1'b0;
    end else if (advance & is_cp) begin
      if (cp_last) begin
        cp_done <= 1'b1;
      end else begin
        cp_index <= cp_index + 10'd1;
      end
    end
  end

endmodule
