// Carrier input, symbol count and pair packing

module carrier_in
  import crimper_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_pin_n,
  input  logic           scan_en,

  input  logic [23:0]    s_carrier_tdata,
  input  logic [1:0]     s_carrier_tuser,
  input  logic           s_carrier_tvalid,
  output logic           s_carrier_tready,

  input  symbol_config_t config_csr,
  input  logic           bist_hold,
  input  logic           bist_hold_next,

  output logic           pilot_valid,
  input  logic           pilot_ready,
  output logic [11:0]    pilot_i,
  output logic [11:0]    pilot_q,
  output logic           pilot_negate,
  output logic           pilot_boost_cp,
  output logic           pilot_grid_write,
  output logic [10:0]    pilot_grid_j,
  output logic           pilot_cp_write,
  output logic [9:0]     pilot_cp_slot,
  output logic           pilot_cp_correlate,

  output logic           symbol_start,
  output symbol_info_t   symbol_start_info,
  output logic           symbol_end,
  output symbol_info_t   symbol_end_info,
  input  logic           interp_done,
  output logic           clear_request,
  input  logic           clear_busy,

  output logic           sym_wr_valid,
  output logic [11:0]    sym_wr_pair,
  output logic [63:0]    sym_wr_data,
  input  logic           sym_wr_accept,
  input  logic           pass_active,
  input  logic [11:0]    read_pairs_done,

  output logic           short_symbol,
  output logic           long_symbol
);

  typedef enum logic [2:0] {
    CLEAR_REQUEST,
    CLEAR_WAIT,
    RUN,
    FINISH,
    WAIT_INTERP
  } process_state_t;

  process_state_t state;

  logic flush;
  logic flush_next;
  logic accept;
  logic start_accept;
  logic pop;
  logic start_pop;

  assign flush = ~rst_n | bist_hold;
  assign flush_next = ~rst_pin_n | bist_hold_next;

  // Input queue, two entries
  logic        head_valid;
  logic        head_start;
  logic [23:0] head_data;
  logic        tail_valid;
  logic        tail_start;
  logic [23:0] tail_data;
  logic        head_load;
  logic        tail_load;
  logic        head_from_tail;
  logic        head_clk;
  logic        tail_clk;
  logic        head_valid_next;
  logic        tail_valid_next;

  assign accept = s_carrier_tvalid & s_carrier_tready;
  assign start_accept = accept & s_carrier_tuser[0];

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    head_load = 1'b0;
    tail_load = 1'b0;
    head_from_tail = 1'b0;
    if (pop) begin
      if (tail_valid) begin
        head_load = 1'b1;
        head_from_tail = 1'b1;
        tail_valid_next = accept;
        tail_load = accept;
      end else begin
        head_valid_next = accept;
        head_load = accept;
      end
    end else if (accept) begin
      if (head_valid) begin
        tail_valid_next = 1'b1;
        tail_load = 1'b1;
      end else begin
        head_valid_next = 1'b1;
        head_load = 1'b1;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_start <= head_from_tail ? tail_start : s_carrier_tuser[0];
    head_data <= head_from_tail ? tail_data : s_carrier_tdata;
  end

  always_ff @(posedge tail_clk) begin
    tail_start <= s_carrier_tuser[0];
    tail_data <= s_carrier_tdata;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Symbol count at the port
  logic           in_have_frame;
  logic [8:0]     in_l;
  logic [12:0]    in_k;
  logic           in_started;
  logic           in_ended;
  logic           in_long_seen;
  logic           in_combined;
  logic           in_last;
  logic           settings_clk;
  symbol_config_t in_settings;

  assign in_last = in_k == (in_settings.extended ? KMAX_EXTENDED : KMAX_NORMAL);

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    in_settings <= config_csr;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      in_have_frame <= 1'b0;
      in_l <= '0;
      in_k <= '0;
      in_started <= 1'b0;
      in_ended <= 1'b0;
      in_long_seen <= 1'b0;
      in_combined <= 1'b0;
    end else begin
      in_combined <= in_have_frame & (in_l > 9'd1);
      if (start_accept) begin
        in_k <= 13'd1;
        in_started <= 1'b1;
        in_ended <= 1'b0;
        in_long_seen <= 1'b0;
        if (s_carrier_tuser[1]) begin
          in_have_frame <= 1'b1;
          in_l <= '0;
        end else if (in_have_frame) begin
          in_l <= in_l + 9'd1;
        end
      end else if (accept) begin
        if (in_k != 13'h1FFF) begin
          in_k <= in_k + 13'd1;
        end
        if (in_last) begin
          in_ended <= 1'b1;
        end
        if (in_ended) begin
          in_long_seen <= 1'b1;
        end
      end
    end
  end

  // Short and long symbols at the port
  logic       port_short;
  logic       port_long;
  logic [1:0] short_delay;
  logic [1:0] long_delay;

  assign port_short = start_accept & in_started & ~in_ended;
  assign port_long = accept & ~s_carrier_tuser[0] & in_started & in_ended & ~in_long_seen;

  // Raise each event three cycles after its beat is accepted, whatever the queue does. An EVENTS write
  // clears the flags three cycles after its data handshake, so this keeps the event of a beat accepted in
  // the handshake cycle or later and clears every earlier one.
  always_ff @(posedge clk) begin
    if (flush) begin
      short_delay <= '0;
      long_delay <= '0;
      short_symbol <= 1'b0;
      long_symbol <= 1'b0;
    end else begin
      short_delay <= {short_delay[0], port_short};
      long_delay <= {long_delay[0], port_long};
      short_symbol <= short_delay[1];
      long_symbol <= long_delay[1];
    end
  end

  // Port ready
  logic stop_now;
  logic stopped;
  logic start_block;
  logic stopped_next;
  logic start_block_next;
  logic clearing;
  logic clear_needed;

  // Stop after the last carrier of a combined symbol, or after a start beat that cuts one short
  assign stop_now = accept & in_combined & ~in_ended & (s_carrier_tuser[0] | in_last);
  assign stopped_next = (stopped | stop_now) & ~interp_done;
  assign start_block_next = start_accept | (start_block & ~start_pop);
  assign clearing = (state == CLEAR_REQUEST) | (state == CLEAR_WAIT);

  always_ff @(posedge clk) begin
    if (flush) begin
      stopped <= 1'b0;
      start_block <= 1'b0;
    end else begin
      stopped <= stopped_next;
      start_block <= start_block_next;
    end
  end

  // Open the port in the cycle after interp_done, so the first read of every pass lines up with the rise of
  // tready. The held start beat is then taken in the same cycle, which keeps a second start beat out of the
  // queue while the first still needs its decode. Keep the port shut instead when the held start beat waits
  // for a history clear. Close it from the reset pin and the unregistered BIST hold, so that it is already
  // low in the first cycle of the registered reset or hold.
  logic held_clear;
  logic pass_open;

  assign held_clear = head_valid & head_start & clear_needed;
  assign pass_open = interp_done & ~held_clear;

  always_ff @(posedge clk) begin
    if (flush | flush_next) begin
      s_carrier_tready <= 1'b0;
    end else begin
      s_carrier_tready <= ~tail_valid_next & ~clearing & (pass_open | (~stopped_next & ~start_block_next));
    end
  end

  // Current symbol
  logic           proc_active;
  logic           proc_open;
  symbol_config_t proc_settings;
  logic [8:0]     proc_l;
  symbol_type_t   proc_kind;
  logic           proc_pn;

  // Start-beat decode
  logic           start_combined;
  symbol_type_t   start_kind;
  logic           start_pn;
  logic           last_valid;
  logic [1:0]     last_pattern;
  logic           last_extended;
  logic           start_fresh;
  logic           start_view;
  logic           pn_chip;

  pn_rom u_pn_rom (
    .index (in_l),
    .chip  (pn_chip)
  );

  // Decode the start beat a cycle after it is taken, so the pop path starts at registers
  always_ff @(posedge clk) begin
    start_combined <= in_have_frame & (in_l > 9'd1);
    start_pn <= pn_chip;
    clear_needed <= in_have_frame & (in_l > 9'd1) & last_valid &
                    ((in_settings.pattern != last_pattern) | (in_settings.extended != last_extended));
    if (!(in_have_frame & (in_l > 9'd1))) begin
      start_kind <= SYM_P2;
    end else if (in_settings.fcs_enable & (in_l == in_settings.frame_symbols - 9'd1)) begin
      start_kind <= SYM_FCS;
    end else begin
      start_kind <= SYM_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      start_fresh <= 1'b0;
    end else begin
      start_fresh <= start_accept;
    end
  end

  assign start_view = (state == RUN) & head_valid & head_start & ~proc_open & ~clear_needed & ~start_fresh;

  // Carrier classification
  logic [1:0]  map_pattern;
  logic        map_extended;
  logic [1:0]  map_l_low;
  logic [12:0] k;
  logic        is_grid;
  logic [10:0] grid_j;
  logic        is_sp;
  logic        is_edge;
  logic        is_cp;
  logic [9:0]  cp_slot;
  logic        at_end;
  logic        past_end;
  logic        reference;

  assign map_pattern = start_view ? in_settings.pattern : proc_settings.pattern;
  assign map_extended = start_view ? in_settings.extended : proc_settings.extended;
  assign map_l_low = start_view ? in_l[1:0] : proc_l[1:0];

  pilot_map u_pilot_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .first     (start_view),
    .advance   (pop),
    .pattern   (map_pattern),
    .extended  (map_extended),
    .l_low     (map_l_low),
    .k         (k),
    .is_grid   (is_grid),
    .j         (grid_j),
    .is_sp     (is_sp),
    .is_edge   (is_edge),
    .is_cp     (is_cp),
    .cp_slot   (cp_slot),
    .at_end    (at_end),
    .past_end  (past_end),
    .reference (reference)
  );

  // Pilot and data decisions
  logic           carrier_combined;
  logic           carrier_fcs;
  logic           carrier_l_odd;
  logic           grid_write;
  logic           is_pilot;
  logic           cp_write;
  logic           cp_correlate;
  logic           send_pilot;
  logic           boost_cp;
  logic           data_cell;
  logic           pilot_free;
  logic           pair_free;
  logic           have_first;
  logic           prev_valid;
  logic           prev_fcs;
  logic [12:0]    prev_last_k;
  logic           negate;
  logic           sym_wr_valid_hold;

  assign carrier_combined = start_view ? start_combined : (proc_open & ~past_end);
  assign carrier_fcs = start_view ? (start_kind == SYM_FCS) : (proc_kind == SYM_FCS);
  assign carrier_l_odd = map_l_low[0];
  assign negate = reference ^ (start_view ? start_pn : proc_pn);

  always_comb begin
    if (carrier_fcs) begin
      is_pilot = is_grid;
      grid_write = is_edge ? ~carrier_l_odd : is_grid;
      cp_write = is_cp & is_grid;
      boost_cp = ~is_grid;
    end else begin
      is_pilot = is_sp | is_edge | is_cp;
      grid_write = is_edge ? ~carrier_l_odd : is_sp;
      cp_write = is_cp;
      boost_cp = ~(is_sp | is_edge);
    end
  end

  assign cp_correlate = cp_write & prev_valid & (k <= prev_last_k) & (~prev_fcs | is_grid);
  assign send_pilot = carrier_combined & (grid_write | cp_write);
  assign data_cell = carrier_combined & ~is_pilot;
  assign pilot_free = ~pilot_valid | pilot_ready;
  assign pair_free = ~sym_wr_valid_hold | sym_wr_accept;

  // Pop decision
  logic short_cut;
  logic carrier_pop;

  assign short_cut = (state == RUN) & head_valid & head_start & proc_open;
  assign carrier_pop = (~send_pilot | pilot_free) & (~(data_cell & have_first) | pair_free);

  always_comb begin
    pop = 1'b0;
    if ((state == RUN) & head_valid) begin
      if (head_start) begin
        pop = start_view & carrier_pop;
      end else begin
        pop = ~proc_active | ~carrier_combined | carrier_pop;
      end
    end
  end

  assign start_pop = pop & head_start;

  // Pilot output register
  logic pilot_load;
  logic pilot_clk;

  assign pilot_load = pop & send_pilot;

  clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_load),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_i <= head_data[11:0];
    pilot_q <= head_data[23:12];
    pilot_negate <= negate;
    pilot_boost_cp <= boost_cp;
    pilot_grid_write <= grid_write;
    pilot_grid_j <= grid_j;
    pilot_cp_write <= cp_write;
    pilot_cp_slot <= cp_slot;
    pilot_cp_correlate <= cp_correlate;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      pilot_valid <= 1'b0;
    end else if (pilot_load) begin
      pilot_valid <= 1'b1;
    end else if (pilot_ready) begin
      pilot_valid <= 1'b0;
    end
  end

  // Pair packing
  logic        first_load;
  logic        pair_load;
  logic        first_clk;
  logic [23:0] first_data;
  logic [12:0] first_k;
  logic [11:0] pair_count;

  assign first_load = pop & data_cell & ~have_first;
  assign pair_load = pop & data_cell & have_first;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= head_data;
    first_k <= k;
  end

  always_ff @(posedge clk) begin
    if (flush | (start_pop & start_combined)) begin
      have_first <= 1'b0;
      pair_count <= '0;
    end else if (first_load) begin
      have_first <= 1'b1;
    end else if (pair_load) begin
      have_first <= 1'b0;
      pair_count <= pair_count + 12'd1;
    end
  end

  // Symbol-bank write buffer
  logic buffer_clk;
  logic gate_open;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    sym_wr_pair <= pair_count;
    sym_wr_data <= {3'd0, first_k, head_data, first_data};
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      sym_wr_valid_hold <= 1'b0;
    end else if (pair_load) begin
      sym_wr_valid_hold <= 1'b1;
    end else if (sym_wr_accept) begin
      sym_wr_valid_hold <= 1'b0;
    end
  end

  // Hold each write behind the last read of its pair in the running pass
  assign gate_open = ~pass_active | (sym_wr_pair < read_pairs_done);
  assign sym_wr_valid = sym_wr_valid_hold & gate_open;

  // Symbol sequence
  logic        clear_wait_first;
  logic [12:0] last_k;
  logic        settings_take;
  logic        proc_clk;

  assign settings_take = start_pop;

  clock_gate u_proc_gate (
    .clk         (clk),
    .enable      (settings_take),
    .test_enable (scan_en),
    .gated_clk   (proc_clk)
  );

  always_ff @(posedge proc_clk) begin
    proc_settings <= in_settings;
    proc_l <= in_l;
    proc_kind <= start_kind;
    proc_pn <= start_pn;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      state <= CLEAR_REQUEST;
      clear_wait_first <= 1'b0;
      proc_active <= 1'b0;
      proc_open <= 1'b0;
      last_valid <= 1'b0;
      last_pattern <= '0;
      last_extended <= 1'b0;
      prev_valid <= 1'b0;
      prev_fcs <= 1'b0;
      prev_last_k <= '0;
      last_k <= '0;
    end else begin
      case (state)
        CLEAR_REQUEST: begin
          state <= CLEAR_WAIT;
          clear_wait_first <= 1'b1;
          last_valid <= 1'b0;
          prev_valid <= 1'b0;
        end

        CLEAR_WAIT: begin
          clear_wait_first <= 1'b0;
          if (!clear_wait_first && !clear_busy) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (short_cut) begin
            state <= FINISH;
          end else if (head_valid & head_start & clear_needed & ~start_fresh) begin
            state <= CLEAR_REQUEST;
          end else if (start_pop) begin
            proc_active <= 1'b1;
            proc_open <= start_combined;
            last_k <= '0;
            if (start_combined) begin
              last_valid <= 1'b1;
              last_pattern <= in_settings.pattern;
              last_extended <= in_settings.extended;
            end
          end else if (pop & proc_active) begin
            if (proc_open) begin
              last_k <= k;
              if (at_end) begin
                proc_open <= 1'b0;
                state <= FINISH;
              end
            end
          end
        end

        FINISH: begin
          proc_open <= 1'b0;
          if (!sym_wr_valid_hold && !pilot_valid) begin
            prev_valid <= 1'b1;
            prev_fcs <= proc_kind == SYM_FCS;
            prev_last_k <= last_k;
            state <= WAIT_INTERP;
          end
        end

        WAIT_INTERP: begin
          if (interp_done) begin
            state <= RUN;
          end
        end

        default: begin
          state <= CLEAR_REQUEST;
        end
      endcase
    end
  end

  // Pulses and symbol records
  assign clear_request = (state == CLEAR_REQUEST) & ~flush;

  symbol_info_t current_info;

  assign current_info.settings = proc_settings;
  assign current_info.index = proc_l;
  assign current_info.kind = proc_kind;
  assign current_info.pairs = pair_count;
  assign current_info.last_k = last_k;

  always_ff @(posedge clk) begin
    if (flush) begin
      symbol_start <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      symbol_start <= start_pop & start_combined;
      symbol_end <= (state == FINISH) & ~sym_wr_valid_hold & ~pilot_valid;
    end
  end

  always_ff @(posedge proc_clk) begin
    symbol_start_info.settings <= in_settings;
    symbol_start_info.index <= in_l;
    symbol_start_info.kind <= start_kind;
    symbol_start_info.pairs <= '0;
    symbol_start_info.last_k <= '0;
  end

  always_ff @(posedge clk) begin
    if ((state == FINISH) & ~sym_wr_valid_hold & ~pilot_valid) begin
      symbol_end_info <= current_info;
    end
  end

endmodule
