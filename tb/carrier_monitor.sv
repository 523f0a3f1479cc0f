// Carrier port and history clear checks
`timescale 1ns/1ps

module carrier_monitor (
  input  logic        core_clk,
  input  int          core_cycle,
  input  logic        enable,
  input  logic        core_rst_n,
  input  logic        bist_en,

  input  logic [1:0]  carrier_tuser,
  input  logic        carrier_tvalid,
  input  logic        carrier_tready,
  input  logic        cell_tuser,
  input  logic        cell_tvalid,
  input  logic        cell_tready,

  // CONFIG as the next start beat takes it, and a flag while a write to it is in flight
  input  logic [31:0] config_value,
  input  logic        config_unsettled,

  // The held symbol's pass start is hidden inside the clear that its held start beat starts
  output logic        pass_start_hidden
);

  localparam int CLEAR_CYCLES = 1024;
  localparam int LATENCY_BOUND = 9;

  // Symbol count and type, as the block decides them at each start beat
  bit       frame_seen = 0;
  bit       started = 0;
  int       symbol_l = 0;
  bit       combined = 0;
  bit       complete = 0;
  int       carriers = 0;
  int       last_carrier = 6816;
  bit       have_mode = 0;
  logic [2:0] last_mode;

  // Passes with cells, counted from the reset, and the first cells seen
  int cell_passes = 0;
  int first_cells = 0;
  bit cell_pending = 0;

  // Advancing cycles of the cell port, the last 16 of them by cycle number
  int advance_count = 0;
  int advance_cycle [16];

  // Start beat that needs a clear, from its acceptance until the port opens again
  bit    clear_open = 0;
  int    clear_low;
  int    clear_pass = -1;
  int    clear_pass_start = -1;
  string clear_text;

  // Port opened after a held start beat before the first cell of the held symbol's pass was seen
  int    rise_pass = -1;
  int    rise_cycle;
  string rise_text;

  // Port stall and the beat before it
  int    low_run = 0;
  bit    low_explained = 0;
  bit    last_explains = 0;
  string last_beat = "no beat";

  // Clear runs from no earlier than the pass start, so the flag still stands at that pass's first cell
  assign pass_start_hidden = clear_open && clear_pass >= 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL carrier monitor (cycle %0d): %s", core_cycle, reason);
    $finish;
  endtask

  task automatic restart();
    frame_seen = 0;
    started = 0;
    combined = 0;
    complete = 0;
    have_mode = 0;
    cell_passes = 0;
    first_cells = 0;
    cell_pending = 0;
    clear_open = 0;
    clear_pass = -1;
    rise_pass = -1;
    last_explains = 1;
    last_beat = "a reset or BIST";
  endtask

  // Earliest pass start before a first cell, which leaves at most 9 advancing cycles after its read
  function automatic int earliest_pass_start();
    if (advance_count < LATENCY_BOUND + 1)
      return 0;
    return advance_cycle[(advance_count - LATENCY_BOUND - 1) % 16] + 1;
  endfunction

  // The clear of a held start beat starts no earlier than the pass start of the symbol that it ends
  task automatic judge_rise(input string text, input int rise, input int pass_start);
    if (rise < pass_start + CLEAR_CYCLES)
      fail($sformatf("%s: s_carrier_tready rose in cycle %0d, less than %0d cycles after the pass start of the held symbol (cycle %0d or later)",
                     text, rise, CLEAR_CYCLES, pass_start));
  endtask

  always @(posedge core_clk) begin
    bit accepted;
    bit start;
    bit needs_clear;
    bit ended_short;
    bit ended_cells;
    bit first_cell;
    logic [2:0] mode;

    if (!enable || core_rst_n !== 1'b1 || bist_en === 1'b1) begin
      restart();
      low_run = 0;
      low_explained = 1;
    end else begin
      accepted = carrier_tvalid === 1'b1 && carrier_tready === 1'b1;
      start = accepted && carrier_tuser[0] === 1'b1;

      // First cell of a pass
      first_cell = cell_tvalid === 1'b1 && cell_tuser === 1'b1 && !cell_pending;
      if (first_cell) begin
        if (first_cells == rise_pass) begin
          judge_rise(rise_text, rise_cycle, earliest_pass_start());
          rise_pass = -1;
        end
        if (clear_open && first_cells == clear_pass)
          clear_pass_start = earliest_pass_start();
        first_cells++;
      end
      cell_pending = cell_tvalid === 1'b1 && cell_tready !== 1'b1;

      // Port open again after a start beat that needs a clear
      if (clear_open && carrier_tready === 1'b1) begin
        if (clear_low < CLEAR_CYCLES)
          fail($sformatf("%s: s_carrier_tready rose in cycle %0d, after %0d cycles low, before the clear can have ended",
                         clear_text, core_cycle, clear_low));
        if (clear_pass_start >= 0) begin
          judge_rise(clear_text, core_cycle, clear_pass_start);
        end else if (clear_pass >= 0) begin
          if (rise_pass >= 0)
            fail($sformatf("%s: the testbench follows one held pass at a time", clear_text));
          rise_pass = clear_pass;
          rise_cycle = core_cycle;
          rise_text = clear_text;
        end
        clear_open = 0;
      end else if (clear_open) begin
        clear_low++;
      end

      // Stall of 1,024 cycles or more with no cause at the port
      if (carrier_tready === 1'b1) begin
        low_run = 0;
      end else begin
        if (low_run == 0)
          low_explained = last_explains;
        if (cell_tvalid === 1'b1 && cell_tready !== 1'b1)
          low_explained = 1;
        low_run++;
        if (low_run == CLEAR_CYCLES && !low_explained)
          fail($sformatf("s_carrier_tready low for %0d cycles from cycle %0d after %s, which neither ends a symbol nor starts a clear",
                         low_run, core_cycle - low_run + 1, last_beat));
      end

      if (start) begin
        if (config_unsettled)
          fail("start beat accepted while a CONFIG write or an AXI reset was in flight, so its configuration is unknown");
        ended_short = started && combined && !complete;
        ended_cells = ended_short && carriers >= 3;
        if (ended_cells)
          cell_passes++;

        // Count l and decide the type
        needs_clear = 0;
        if (carrier_tuser[1] === 1'b1) begin
          frame_seen = 1;
          symbol_l = 0;
        end else if (frame_seen) begin
          symbol_l = (symbol_l + 1) % 512;
        end
        combined = frame_seen && symbol_l >= 2;
        mode = {config_value[2], config_value[1:0]};
        if (combined) begin
          needs_clear = have_mode && mode != last_mode;
          last_mode = mode;
          have_mode = 1;
        end
        started = 1;
        complete = 0;
        carriers = 1;
        last_carrier = config_value[2] ? 6912 : 6816;

        if (needs_clear) begin
          clear_open = 1;
          clear_low = 0;
          clear_pass = ended_cells ? cell_passes - 1 : -1;
          clear_pass_start = -1;
          clear_text = $sformatf("start beat of l = %0d accepted in cycle %0d needs a history clear", symbol_l,
                                 core_cycle);
        end
        last_explains = needs_clear || ended_short;
        last_beat = $sformatf("the start beat of l = %0d", symbol_l);
      end else if (accepted) begin
        last_explains = 0;
        if (!started)
          last_beat = "a beat before the first start beat";
        else if (!complete)
          last_beat = $sformatf("carrier %0d of l = %0d", carriers, symbol_l);
        else
          last_beat = $sformatf("a beat after carrier %0d of l = %0d", last_carrier, symbol_l);
        if (started && !complete) begin
          carriers++;
          if (carriers == last_carrier + 1) begin
            complete = 1;
            last_explains = combined;
            if (combined)
              cell_passes++;
          end
        end
      end

      // Count advancing cycles
      if (!(cell_tvalid === 1'b1 && cell_tready !== 1'b1)) begin
        advance_cycle[advance_count % 16] = core_cycle;
        advance_count++;
      end
    end
  end

endmodule
