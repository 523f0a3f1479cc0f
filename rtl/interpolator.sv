// Channel interpolator

module interpolator
  import crimper_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist_hold,

  input  logic               interp_start,
  input  symbol_info_t       interp_info,
  input  logic signed [15:0] phase_cos,
  input  logic signed [15:0] phase_sin,

  output logic               hist_men,
  output logic               hist_wen,
  output logic               hist_ren,
  output logic [9:0]         hist_addr,
  output logic [63:0]        hist_din,
  output logic [63:0]        hist_bm,
  input  logic [63:0]        hist_rdata,

  output logic [1:0]         sym_rd_en,
  output logic [10:0]        sym_rd_addr,
  input  logic [63:0]        sym_rdata0,
  input  logic [63:0]        sym_rdata1,

  output logic [1:0]         chan_wr_en,
  output logic [10:0]        chan_wr_addr,
  output logic [63:0]        chan_wr_data,

  output logic               interp_busy,
  output logic               interp_done
);

  localparam int K_DEPTH = 4;
  localparam int H_DEPTH = 2;

  // Clamp to 16 or 12 signed bits
  function automatic logic [15:0] clamp16(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [11:0] clamp12(input logic [16:0] value);
    if (value[16:11] == 6'b000000 || value[16:11] == 6'b111111) begin
      return value[11:0];
    end
    return value[16] ? 12'h800 : 12'h7FF;
  endfunction

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PHASE_A = 2'd1,
    PHASE_B = 2'd2
  } state_t;

  typedef enum logic [1:0] {
    FIRST_EDGE = 2'd0,
    WALK       = 2'd1,
    FINISHED   = 2'd2
  } walk_t;

  state_t state;

  // Symbol geometry
  logic        wide_spacing;
  logic        four_symbols;
  logic        closing;
  logic [12:0] kmax;
  logic [12:0] dx;
  logic [12:0] span;
  logic [9:0]  points;
  logic [12:0] last_k;
  logic [12:0] k_limit;
  logic [8:0]  index;
  logic [11:0] pairs;

  assign wide_spacing = interp_info.settings.pattern[1];
  assign four_symbols = interp_info.settings.pattern[0];
  assign closing = (interp_info.kind == SYM_FCS);
  assign index = interp_info.index;
  assign pairs = interp_info.pairs;
  assign last_k = interp_info.last_k;
  assign kmax = interp_info.settings.extended ? KMAX_EXTENDED : KMAX_NORMAL;
  assign dx = wide_spacing ? 13'd12 : 13'd6;
  assign span = wide_spacing ? 13'd24 : 13'd12;
  assign k_limit = (last_k < kmax) ? last_k : kmax;

  always_comb begin
    case ({interp_info.settings.extended, wide_spacing})
      2'b00: points = 10'd568;
      2'b01: points = 10'd284;
      2'b10: points = 10'd576;
      default: points = 10'd288;
    endcase
  end

  // Phase A word walk
  logic        slot;
  walk_t       walk;
  logic [9:0]  walk_word;
  logic [12:0] walk_k;
  logic        edge_words;
  logic        sparse;
  logic [1:0]  walk_mask;
  logic        candidate;
  logic [9:0]  candidate_word;
  logic [1:0]  candidate_mask;
  logic        last_edge;
  logic        phase_a_end;

  // Data symbols with Dy = 4 and l mod 4 = 2 write the two band edges on words of the other parity
  assign sparse = four_symbols & ~closing;
  assign edge_words = sparse & (index[1:0] == 2'd2);
  assign last_edge = (last_k >= kmax);

  always_comb begin
    if (closing) begin
      walk_mask[0] = (walk_k <= k_limit) & ~(index[0] & ((walk_word == 10'd0) | (walk_word == points)));
      walk_mask[1] = (walk_k + dx <= k_limit);
    end else begin
      walk_mask[0] = (walk_k <= k_limit) & ~index[0];
      walk_mask[1] = (walk_k + dx <= k_limit) & index[0];
    end
  end

  always_comb begin
    candidate_word = walk_word;
    candidate_mask = 2'b00;
    case (walk)
      FIRST_EDGE: begin
        candidate_word = 10'd0;
        candidate_mask = 2'b01;
      end
      WALK: begin
        if (walk_mask != 2'b00) begin
          candidate_mask = walk_mask;
        end else if (edge_words) begin
          candidate_word = points;
          candidate_mask = {1'b0, last_edge};
        end
      end
      default: begin
        candidate_mask = 2'b00;
      end
    endcase
  end

  assign candidate = (state == PHASE_A) & ~slot & (candidate_mask != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      slot <= 1'b0;
      walk <= FINISHED;
    end else if (interp_start && state == IDLE) begin
      slot <= 1'b0;
      walk <= edge_words ? FIRST_EDGE : WALK;
    end else if (state == PHASE_A) begin
      slot <= ~slot;
      if (!slot) begin
        if (walk == FIRST_EDGE) begin
          walk <= WALK;
        end else if (walk == WALK && (walk_mask == 2'b00)) begin
          walk <= FINISHED;
        end
      end
    end
  end

  // Walk position, stepping two words when only every other word holds a position
  logic clk_walk;

  clock_gate u_gate_walk (
    .clk(clk),
    .enable((interp_start & (state == IDLE)) | ((state == PHASE_A) & ~slot & (walk == WALK))),
    .test_enable(scan_en),
    .gated_clk(clk_walk)
  );

  always_ff @(posedge clk_walk) begin
    if (state == IDLE) begin
      walk_word <= {9'd0, sparse & index[1]};
      walk_k <= (sparse & index[1]) ? span : 13'd0;
    end else if (sparse) begin
      walk_word <= walk_word + 10'd2;
      walk_k <= walk_k + (span << 1);
    end else begin
      walk_word <= walk_word + 10'd1;
      walk_k <= walk_k + span;
    end
  end

  // Word delay from read to write-back
  typedef struct packed {
    logic [9:0] word;
    logic [1:0] mask;
  } pending_t;

  logic     pending_valid [3];
  pending_t pending [3];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_A) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
      pending_valid[2] <= 1'b0;
    end else if (!slot) begin
      pending_valid[0] <= candidate;
      pending_valid[1] <= pending_valid[0];
      pending_valid[2] <= pending_valid[1];
    end
  end

  logic clk_pending;

  clock_gate u_gate_pending (
    .clk(clk),
    .enable((state == PHASE_A) & ~slot),
    .test_enable(scan_en),
    .gated_clk(clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    pending[0].word <= candidate_word;
    pending[0].mask <= candidate_mask;
    pending[1].word <= pending[0].word;
    pending[1].mask <= pending[0].mask;
    pending[2].word <= pending[1].word;
    pending[2].mask <= pending[1].mask;
  end

  assign phase_a_end = (state == PHASE_A) & ~slot & ~candidate & ~pending_valid[0] & ~pending_valid[1];

  // Derotation products, lower half in the odd slot and upper half in the even slot
  logic               clk_rotate;
  logic signed [15:0] rotate_i;
  logic signed [15:0] rotate_q;
  logic signed [31:0] rotate_ic;
  logic signed [31:0] rotate_qs;
  logic signed [31:0] rotate_qc;
  logic signed [31:0] rotate_is;

  assign rotate_i = slot ? hist_rdata[15:0] : hist_rdata[47:32];
  assign rotate_q = slot ? hist_rdata[31:16] : hist_rdata[63:48];

  clock_gate u_gate_rotate (
    .clk(clk),
    .enable((state == PHASE_A) & pending_valid[1]),
    .test_enable(scan_en),
    .gated_clk(clk_rotate)
  );

  always_ff @(posedge clk_rotate) begin
    rotate_ic <= rotate_i * phase_cos;
    rotate_qs <= rotate_q * phase_sin;
    rotate_qc <= rotate_q * phase_cos;
    rotate_is <= rotate_i * phase_sin;
  end

  // Derotated half word
  logic signed [32:0] turned_i;
  logic signed [32:0] turned_q;
  logic [32:0]        rounded_i;
  logic [32:0]        rounded_q;
  logic [15:0]        derotated_i;
  logic [15:0]        derotated_q;

  assign turned_i = 33'(rotate_ic) + 33'(rotate_qs);
  assign turned_q = 33'(rotate_qc) - 33'(rotate_is);
  assign rounded_i = turned_i + 33'd8191 + {32'd0, ~turned_i[32]};
  assign rounded_q = turned_q + 33'd8191 + {32'd0, ~turned_q[32]};

  assign derotated_i = clamp16(rounded_i[32:14]);
  assign derotated_q = clamp16(rounded_q[32:14]);

  // Phase B history stream
  logic       h_issue;
  logic       h_pop;
  logic [9:0] h_word;
  logic [1:0] h_used;
  logic [3:1] h_arrive;
  logic [11:0] processed;
  logic       pairs_left;

  assign pairs_left = (processed != pairs);
  assign h_issue = (state == PHASE_B) & pairs_left & (h_word != points) & ((h_used != 2'(H_DEPTH)) | h_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      h_word <= 10'd0;
      h_used <= 2'd0;
      h_arrive[1] <= 1'b0;
      h_arrive[2] <= 1'b0;
      h_arrive[3] <= 1'b0;
    end else begin
      if (h_issue) begin
        h_word <= h_word + 10'd1;
      end
      h_used <= h_used + {1'b0, h_issue} - {1'b0, h_pop};
      h_arrive[1] <= h_issue;
      h_arrive[2] <= h_arrive[1];
      h_arrive[3] <= h_arrive[2];
    end
  end

  // H points from the two positions of a history word
  logic [63:0] h_point;

  for (genvar axis = 0; axis < 2; axis++) begin : g_h_point
    logic signed [17:0] even;
    logic signed [17:0] odd;
    logic signed [17:0] sum_full;
    logic signed [17:0] difference_full;
    logic [17:0]        sum;
    logic [17:0]        difference;

    assign even = 18'(signed'(hist_rdata[16 * axis +: 16]));
    assign odd = 18'(signed'(hist_rdata[32 + 16 * axis +: 16]));
    assign sum_full = even + odd;
    assign difference_full = even - odd;
    assign sum = sum_full + {17'd0, ~sum_full[17]};
    assign difference = difference_full + {17'd0, ~difference_full[17]};

    // Only the difference can reach +32768
    assign h_point[16 * axis +: 16] = sum[16:1];

    assign h_point[32 + 16 * axis +: 16] = clamp16({{2{difference[17]}}, difference[17:1]});
  end

  // H point queue
  logic [63:0] h_queue [H_DEPTH];
  logic        h_write_pointer;
  logic        h_read_pointer;
  logic [1:0]  h_count;
  logic        h_valid;
  logic [63:0] h_head;

  for (genvar entry = 0; entry < H_DEPTH; entry++) begin : g_h_queue
    logic        clk_entry;
    logic [63:0] stored;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(h_arrive[3] & (h_write_pointer == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= h_point;
    end

    assign h_queue[entry] = stored;
  end

  assign h_valid = (h_count != 2'd0);
  assign h_head = h_queue[h_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      h_write_pointer <= 1'b0;
      h_read_pointer <= 1'b0;
      h_count <= 2'd0;
    end else begin
      if (h_arrive[3]) begin
        h_write_pointer <= ~h_write_pointer;
      end
      if (h_pop) begin
        h_read_pointer <= ~h_read_pointer;
      end
      h_count <= h_count + {1'b0, h_arrive[3]} - {1'b0, h_pop};
    end
  end

  // Phase B symbol stream, pair p in bank p[0] at p >> 1
  // A slot freed by this cycle's pop is reissued at once, so four slots cover the four-cycle read loop
  // at one carrier per cycle.
  logic        k_issue;
  logic        k_pop;
  logic [11:0] k_pair;
  logic [2:0]  k_used;
  logic [1:0]  k_arrive [2:3];

  assign k_issue = (state == PHASE_B) & (k_pair != pairs) & ((k_used != 3'(K_DEPTH)) | k_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      k_pair <= 12'd0;
      k_used <= 3'd0;
      sym_rd_en <= 2'b00;
      k_arrive[2] <= 2'b00;
      k_arrive[3] <= 2'b00;
    end else begin
      if (k_issue) begin
        k_pair <= k_pair + 12'd1;
      end
      k_used <= k_used + {2'd0, k_issue} - {2'd0, k_pop};
      sym_rd_en <= {2{k_issue}} & {k_pair[0], ~k_pair[0]};
      k_arrive[2] <= sym_rd_en;
      k_arrive[3] <= k_arrive[2];
    end
  end

  logic clk_symbol_address;

  clock_gate u_gate_symbol_address (
    .clk(clk),
    .enable(k_issue),
    .test_enable(scan_en),
    .gated_clk(clk_symbol_address)
  );

  always_ff @(posedge clk_symbol_address) begin
    sym_rd_addr <= k_pair[11:1];
  end

  // Carrier queue
  logic [12:0] k_queue [K_DEPTH];
  logic [1:0]  k_write_pointer;
  logic [1:0]  k_read_pointer;
  logic [2:0]  k_count;
  logic        k_valid;
  logic [12:0] k_head;
  logic [12:0] k_arriving;
  logic        k_push;

  assign k_push = (k_arrive[3] != 2'b00);
  assign k_arriving = k_arrive[3][1] ? sym_rdata1[60:48] : sym_rdata0[60:48];

  for (genvar entry = 0; entry < K_DEPTH; entry++) begin : g_k_queue
    logic        clk_entry;
    logic [12:0] stored;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(k_push & (k_write_pointer == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= k_arriving;
    end

    assign k_queue[entry] = stored;
  end

  assign k_valid = (k_count != 3'd0);
  assign k_head = k_queue[k_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      k_write_pointer <= 2'd0;
      k_read_pointer <= 2'd0;
      k_count <= 3'd0;
    end else begin
      if (k_push) begin
        k_write_pointer <= k_write_pointer + 2'd1;
      end
      if (k_pop) begin
        k_read_pointer <= k_read_pointer + 2'd1;
      end
      k_count <= k_count + {2'd0, k_push} - {2'd0, k_pop};
    end
  end

  // Window of two H points around the pair
  logic [63:0]        window_low;
  logic [63:0]        window_high;
  logic [1:0]         window_fill;
  logic [9:0]         taken;
  logic [12:0]        location_high;
  logic [12:2]        location_upper;
  logic               location_odd;
  logic [12:0]        start_location;
  logic               window_full;
  logic               advance;
  logic               advance_again;
  logic signed [14:0] offset;
  logic signed [14:0] distance;
  logic [4:0]         d;

  assign window_full = (window_fill == 2'd2);
  // Hold only the location bits that change
  // Both start locations (15 and 30) have bit 1 set, and the span is a
  // multiple of 4, so bit 1 of every location is 1 and bit 0 keeps its start value.
  assign start_location = span + (dx >> 1);
  assign location_high = {location_upper, 1'b1, location_odd};

  assign advance = window_full & k_valid & (k_head >= location_high) & (taken != points);
  assign advance_again = advance & ({1'b0, k_head} >= {1'b0, location_high} + {1'b0, span}) & (taken + 10'd1 != points);
  assign h_pop = h_valid & (~window_full | advance);
  assign k_pop = window_full & k_valid & (~advance | (h_valid & ~advance_again));

  assign offset = 15'(k_head) - 15'(location_high);
  assign distance = advance ? offset : offset + 15'(span);

  always_comb begin
    if (distance < 15'sd0) begin
      d = 5'd0;
    end else if (distance > 15'(span)) begin
      d = span[4:0];
    end else begin
      d = distance[4:0];
    end
  end

  logic clk_window;

  clock_gate u_gate_window (
    .clk(clk),
    .enable(h_pop | (interp_start & (state == IDLE))),
    .test_enable(scan_en),
    .gated_clk(clk_window)
  );

  always_ff @(posedge clk_window) begin
    if (state == IDLE) begin
      location_upper <= start_location[12:2];
      location_odd <= start_location[0];
    end else begin
      window_low <= window_high;
      window_high <= h_head;
      if (window_full) begin
        location_upper <= location_upper + span[12:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      window_fill <= 2'd0;
      taken <= 10'd0;
    end else if (h_pop) begin
      window_fill <= window_full ? 2'd2 : window_fill + 2'd1;
      taken <= taken + 10'd1;
    end
  end

  // Interpolation weight, round(d * 1024 / (2 * Dx))
  logic [10:0] weight;

  always_comb begin
    case ({wide_spacing, d})
      {1'b0, 5'd0}: weight = 11'd0;
      {1'b0, 5'd1}: weight = 11'd85;
      {1'b0, 5'd2}: weight = 11'd171;
      {1'b0, 5'd3}: weight = 11'd256;
      {1'b0, 5'd4}: weight = 11'd341;
      {1'b0, 5'd5}: weight = 11'd427;
      {1'b0, 5'd6}: weight = 11'd512;
      {1'b0, 5'd7}: weight = 11'd597;
      {1'b0, 5'd8}: weight = 11'd683;
      {1'b0, 5'd9}: weight = 11'd768;
      {1'b0, 5'd10}: weight = 11'd853;
      {1'b0, 5'd11}: weight = 11'd939;
      {1'b1, 5'd0}: weight = 11'd0;
      {1'b1, 5'd1}: weight = 11'd43;
      {1'b1, 5'd2}: weight = 11'd85;
      {1'b1, 5'd3}: weight = 11'd128;
      {1'b1, 5'd4}: weight = 11'd171;
      {1'b1, 5'd5}: weight = 11'd213;
      {1'b1, 5'd6}: weight = 11'd256;
      {1'b1, 5'd7}: weight = 11'd299;
      {1'b1, 5'd8}: weight = 11'd341;
      {1'b1, 5'd9}: weight = 11'd384;
      {1'b1, 5'd10}: weight = 11'd427;
      {1'b1, 5'd11}: weight = 11'd469;
      {1'b1, 5'd12}: weight = 11'd512;
      {1'b1, 5'd13}: weight = 11'd555;
      {1'b1, 5'd14}: weight = 11'd597;
      {1'b1, 5'd15}: weight = 11'd640;
      {1'b1, 5'd16}: weight = 11'd683;
      {1'b1, 5'd17}: weight = 11'd725;
      {1'b1, 5'd18}: weight = 11'd768;
      {1'b1, 5'd19}: weight = 11'd811;
      {1'b1, 5'd20}: weight = 11'd853;
      {1'b1, 5'd21}: weight = 11'd896;
      {1'b1, 5'd22}: weight = 11'd939;
      {1'b1, 5'd23}: weight = 11'd981;
      // d = 2 Dx
      default: weight = 11'd1024;
    endcase
  end

  // Stage 1: interpolation products
  logic        stage1_valid;
  logic [10:0] stage1_weight;
  logic [11:0] stage1_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      stage1_valid <= 1'b0;
      processed <= 12'd0;
    end else begin
      stage1_valid <= k_pop;
      if (k_pop) begin
        processed <= processed + 12'd1;
      end
    end
  end

  logic clk_stage1;

  clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(k_pop),
    .test_enable(scan_en),
    .gated_clk(clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_weight <= weight;
    stage1_pair <= processed;
  end

  // Stage 2: scale the slope by the weight
  logic               stage2_valid;
  logic [11:0]        stage2_pair;
  logic signed [28:0] stage2_product [4];
  logic signed [15:0] stage2_low [4];
  logic               clk_stage2;

  clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stage2)
  );

  for (genvar part = 0; part < 4; part++) begin : g_slope
    logic signed [16:0] slope;
    logic signed [27:0] product;
    logic signed [15:0] low;

    assign slope = 17'(signed'(window_high[16 * part +: 16])) - 17'(signed'(window_low[16 * part +: 16]));

    always_ff @(posedge clk_stage2) begin
      product <= 28'(slope * signed'({1'b0, stage1_weight}));
      low <= window_low[16 * part +: 16];
    end

    assign stage2_product[part] = 29'(product);
    assign stage2_low[part] = low;
  end

  always_ff @(posedge clk_stage2) begin
    stage2_pair <= stage1_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 3: interpolated value, then the 12-bit channel value
  logic        stage3_valid;
  logic [11:0] stage3_pair;
  logic [11:0] stage3_value [4];
  logic        clk_stage3;

  clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stage3)
  );

  for (genvar part = 0; part < 4; part++) begin : g_value
    logic signed [28:0] sum;
    logic signed [18:0] interpolated;
    logic [18:0]        quarter;
    logic [11:0]        value;
    logic [11:0]        stored;

    // The weight lies in [0, 1024], so the result stays between the two points and needs no saturation
    assign sum = (29'(stage2_low[part]) <<< 10) + stage2_product[part] + 29'sd511 + {28'd0, ~stage2_product[part][28]};
    assign interpolated = sum[28:10];
    assign quarter = interpolated + 19'd1 + {18'd0, ~interpolated[18]};

    assign value = clamp12(quarter[18:2]);

    always_ff @(posedge clk_stage3) begin
      stored <= value;
    end

    assign stage3_value[part] = stored;
  end

  always_ff @(posedge clk_stage3) begin
    stage3_pair <= stage2_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // Stage 4: squares for the channel power
  logic        stage4_valid;
  logic [11:0] stage4_pair;
  logic [47:0] stage4_values;
  logic [23:0] stage4_power_h1;
  logic [23:0] stage4_power_h2;
  logic        clk_stage4;
  logic signed [11:0] square_input [4];
  logic [22:0] square [4];

  for (genvar part = 0; part < 4; part++) begin : g_square
    assign square_input[part] = stage3_value[part];
    assign square[part] = square_input[part] * square_input[part];
  end

  clock_gate u_gate_stage4 (
    .clk(clk),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    stage4_pair <= stage3_pair;
    stage4_values <= {stage3_value[3], stage3_value[2], stage3_value[1], stage3_value[0]};
    stage4_power_h1 <= 24'(square[0]) + 24'(square[1]);
    stage4_power_h2 <= 24'(square[2]) + 24'(square[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold || state != PHASE_B) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  // Channel word
  logic [24:0] power_total;
  logic [20:0] power_rounded;
  logic [15:0] power;
  logic        clk_channel;

  assign power_total = 25'(stage4_power_h1) + 25'(stage4_power_h2) + 25'd8;
  assign power_rounded = power_total[24:4];
  assign power = (power_rounded[20:16] != 5'd0) ? 16'hFFFF : power_rounded[15:0];

  clock_gate u_gate_channel (
    .clk(clk),
    .enable(stage4_valid),
    .test_enable(scan_en),
    .gated_clk(clk_channel)
  );

  always_ff @(posedge clk_channel) begin
    chan_wr_addr <= stage4_pair[11:1];
    chan_wr_data <= {power, stage4_values};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      chan_wr_en <= 2'b00;
    end else begin
      chan_wr_en <= {2{stage4_valid}} & {stage4_pair[0], ~stage4_pair[0]};
    end
  end

  // History port
  logic [1:0]  write_halves;
  logic        clk_address;
  logic        clk_low;
  logic        clk_high;
  logic        write_back;
  logic [31:0] din_low;
  logic [31:0] din_high;

  assign write_back = (state == PHASE_A) & slot & pending_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
    end else begin
      hist_men <= candidate | write_back | h_issue;
      hist_wen <= write_back;
      hist_ren <= candidate | h_issue;
    end
  end

  clock_gate u_gate_address (
    .clk(clk),
    .enable(candidate | write_back | h_issue),
    .test_enable(scan_en),
    .gated_clk(clk_address)
  );

  always_ff @(posedge clk_address) begin
    if (candidate) begin
      hist_addr <= candidate_word;
    end else if (write_back) begin
      hist_addr <= pending[2].word;
      write_halves <= pending[2].mask;
    end else begin
      hist_addr <= h_word;
    end
  end

  clock_gate u_gate_low (
    .clk(clk),
    .enable((state == PHASE_A) & ~slot & pending_valid[1]),
    .test_enable(scan_en),
    .gated_clk(clk_low)
  );

  always_ff @(posedge clk_low) begin
    din_low <= {derotated_q, derotated_i};
  end

  clock_gate u_gate_high (
    .clk(clk),
    .enable(write_back),
    .test_enable(scan_en),
    .gated_clk(clk_high)
  );

  always_ff @(posedge clk_high) begin
    din_high <= {derotated_q, derotated_i};
  end

  assign hist_din = {din_high, din_low};
  assign hist_bm = {{32{write_halves[1]}}, {32{write_halves[0]}}};

  // Sequence
  logic phase_b_end;

  assign phase_b_end = (state == PHASE_B) & ~pairs_left & ~stage1_valid & ~stage2_valid & ~stage3_valid
                     & ~stage4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      state <= IDLE;
      interp_done <= 1'b0;
    end else begin
      interp_done <= phase_b_end;
      case (state)
        IDLE: begin
          if (interp_start) begin
            state <= PHASE_A;
          end
        end
        PHASE_A: begin
          if (phase_a_end) begin
            state <= PHASE_B;
          end
        end
        default: begin
          if (phase_b_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign interp_busy = (state != IDLE);

endmodule
