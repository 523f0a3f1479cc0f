// Cell checker and latency meter
`timescale 1ns/1ps

module cell_checker (
  input  logic        core_clk,
  input  int          core_cycle,
  input  logic        enable,
  input  logic        core_rst_n,
  input  logic        carrier_tready,
  input  logic        pass_start_hidden,
  input  logic [39:0] tdata,
  input  logic        tuser,
  input  logic        tlast,
  input  logic        tvalid,
  input  logic        tready
);

  localparam int DEPTH = 1 << 17;
  localparam int LATENCY_BOUND = 9;

  // A carrier stall at least this long ends in a pass start
  localparam int STALL_CYCLES = 16;

  localparam logic [43:0] END_MARKER = '1;

  logic [43:0] expected [DEPTH];
  int    expected_count = 0;
  int    next_index = 0;
  string case_name = "";
  bit    armed = 0;
  bit    halted = 0;
  bit    case_done = 0;

  // Second model run of a case whose raced register write may take either value. A run drops out at
  // its first mismatch, or when the testbench sees that a register read follows the other run.
  logic [43:0] expected_old [DEPTH];
  bit    have_old = 0;
  bit    new_alive = 1;
  bit    old_alive = 0;
  int    passes_taken = 0;

  int cells_since_reset = 0;

  // Count-only mode, for streams that the model did not produce
  bit count_only = 0;
  bit counted_pass_open = 0;
  int counted_cells = 0;
  int counted_passes = 0;
  int counted_pass_cells = 0;

  // Latency and cadence
  int advance_count = 0;
  int stall_run = 0;
  bit t0_seen = 0;
  int t0_advance;
  int t0_cycle;
  bit pass_open = 0;
  bit pass_timed = 0;
  int pass_t0_advance;
  int pass_t0_cycle;
  int pass_cell;
  int first_index;
  int reference_latency [2];
  int multipliers = 0;
  int max_latency = -1;

  // Largest full pass
  int best_cells = 0;
  int best_cycles = 0;

  // Cell on the port that has not been taken
  bit pending = 0;
  logic [41:0] pending_cell;

  task automatic fail(input string reason);
    $display("BENCH FAIL cell checker (%s, cycle %0d): %s", case_name, core_cycle, reason);
    $finish;
  endtask

  task automatic load(input string path, input int count, input string name);
    if (count > DEPTH - 1)
      fail($sformatf("%s holds %0d cells, more than the testbench stores", path, count));
    $readmemh(path, expected, 0, count);
    if (expected[count] !== END_MARKER)
      fail($sformatf("%s does not end after %0d cells", path, count));
    expected_count = count;
    case_name = name;
    have_old = 0;
  endtask

  // Load the run in which the raced write came too late for its symbol, after load
  task automatic load_old(input string path);
    $readmemh(path, expected_old, 0, expected_count);
    if (expected_old[expected_count] !== END_MARKER)
      fail($sformatf("%s does not end after %0d cells", path, expected_count));
    have_old = 1;
  endtask

  // Keep only one of the two runs
  task automatic follow(input bit old_run);
    if (old_run)
      new_alive = 0;
    else
      old_alive = 0;
  endtask

  // Expect the loaded case from its first cell
  task automatic arm();
    next_index = 0;
    case_done = expected_count == 0;
    armed = expected_count != 0;
    halted = 0;
    count_only = 0;
    new_alive = 1;
    old_alive = have_old;
    passes_taken = 0;
  endtask

  // Accept any cell data, and check only the pass markers and counts
  task automatic arm_count_only();
    count_only = 1;
    counted_pass_open = 0;
    counted_cells = 0;
    counted_passes = 0;
    counted_pass_cells = 0;
    case_done = 0;
    armed = 1;
    halted = 0;
  endtask

  // From now on no new cell may appear until the next arm
  task automatic halt();
    halted = 1;
    armed = 0;
  endtask

  function automatic string cell_text(input logic [41:0] item);
    return $sformatf("user %b last %b W %04h Q %03h I %03h", item[41], item[40], item[39:24], item[23:12], item[11:0]);
  endfunction

  always @(posedge core_clk) begin
    bit valid;
    bit taken;
    bit appear;
    int index;
    int latency;
    int address_index;
    logic [41:0] seen;

    valid = tvalid === 1'b1;
    taken = valid && tready === 1'b1;
    seen = {tuser, tlast, tdata};

    if (!enable) begin
      pending = 0;
    end else if (core_rst_n !== 1'b1) begin
      // Reset clears the count and any pass in flight
      cells_since_reset = 0;
      pending = 0;
      pass_open = 0;
      t0_seen = 0;
      stall_run = 0;
    end else begin
      // Held cell must not change
      appear = valid && !pending;
      if (pending) begin
        if (!valid)
          fail($sformatf("cell withdrawn before it was taken (%s)", cell_text(pending_cell)));
        if (seen !== pending_cell)
          fail($sformatf("cell changed while stalled: %s, then %s", cell_text(pending_cell), cell_text(seen)));
      end

      if (appear) begin
        if (halted)
          fail($sformatf("new cell while the output should be idle: %s", cell_text(seen)));
        if (!armed)
          fail($sformatf("cell without a case: %s", cell_text(seen)));

        // Latency from the pass start
        if (tuser === 1'b1 && pass_start_hidden === 1'b1) begin
          // Leave untimed a pass whose start lies inside a history clear
          t0_seen = 0;
          pass_open = 1;
          pass_timed = 0;
          pass_cell = 0;
          $display("[%0d] pass start hidden by a history clear, pass not timed", core_cycle);
        end else if (tuser === 1'b1) begin
          if (!t0_seen)
            fail("first cell of a pass without a pass start on the carrier port before it");
          t0_seen = 0;
          pass_open = 1;
          pass_timed = 1;
          pass_t0_advance = t0_advance;
          pass_t0_cycle = t0_cycle;
          pass_cell = 0;
        end else if (pass_open) begin
          pass_cell++;
        end
        if (pass_open && pass_timed) begin
          index = advance_count - pass_t0_advance;
          if (pass_cell == 0)
            first_index = index;
          if (pass_cell == 1 && multipliers == 0) begin
            case (index - first_index)
              1: multipliers = 12;
              2: multipliers = 6;
              default: fail($sformatf("cell spacing of %0d advancing cycles fits no multiplier count", index - first_index));
            endcase
            $display("[%0d] cell spacing gives %0d multipliers", core_cycle, multipliers);
          end
          if (pass_cell == 0 || multipliers != 0) begin
            address_index = multipliers == 6 ? 2 * pass_cell : 2 * (pass_cell / 2);
            latency = index - address_index;
            if (latency > max_latency)
              max_latency = latency;
            if (latency > LATENCY_BOUND || latency < 1)
              fail($sformatf("cell %0d of the pass leaves %0d advancing cycles after its read (pass start at cycle %0d)",
                             pass_cell, latency, pass_t0_cycle));
            if (pass_cell < 2)
              reference_latency[pass_cell] = latency;
            else if (latency != reference_latency[pass_cell % 2])
              fail($sformatf("cell %0d of the pass leaves %0d cycles after its read, cell %0d left after %0d",
                             pass_cell, latency, pass_cell % 2, reference_latency[pass_cell % 2]));
          end
        end
      end

      // Compare each cell taken
      if (taken) begin
        logic [41:0] want;

        if (!armed && !(halted && pending))
          fail($sformatf("cell taken without a case: %s", cell_text(seen)));
        if (count_only) begin
          if (tuser === 1'b1 && counted_pass_open)
            fail($sformatf("tuser inside a pass, after %0d cells of it", counted_pass_cells));
          if (tuser !== 1'b1 && !counted_pass_open)
            fail("first cell of a pass without tuser");
          if (tuser === 1'b1)
            counted_pass_cells = 0;
          counted_pass_cells++;
          counted_cells++;
          cells_since_reset++;
          counted_pass_open = tlast !== 1'b1;
          if (tlast === 1'b1) begin
            if (counted_pass_cells % 2 != 0)
              fail($sformatf("pass of %0d cells, not whole pairs", counted_pass_cells));
            counted_passes++;
            pass_open = 0;
          end
        end else begin
          if (next_index >= expected_count)
            fail($sformatf("more cells than the %0d expected: %s", expected_count, cell_text(seen)));
          want = new_alive ? expected[next_index][41:0] : expected_old[next_index][41:0];
          if (new_alive && old_alive) begin
            if (seen !== want && seen !== expected_old[next_index][41:0])
              fail($sformatf("cell %0d is %s, expected %s or %s", next_index, cell_text(seen), cell_text(want),
                             cell_text(expected_old[next_index][41:0])));
            if (seen !== want) begin
              new_alive = 0;
              $display("[%0d] cell %0d follows the old-value run", core_cycle, next_index);
            end else if (seen !== expected_old[next_index][41:0]) begin
              old_alive = 0;
              $display("[%0d] cell %0d follows the new-value run", core_cycle, next_index);
            end
          end else if (seen !== want) begin
            fail($sformatf("cell %0d is %s, expected %s", next_index, cell_text(seen), cell_text(want)));
          end
          next_index++;
          cells_since_reset++;
          if (tlast === 1'b1)
            passes_taken++;
          if (tlast === 1'b1 && pass_open) begin
            if (pass_timed && pass_cell + 1 > best_cells) begin
              best_cells = pass_cell + 1;
              best_cycles = core_cycle - pass_t0_cycle + 1;
            end
            pass_open = 0;
          end
          if (next_index == expected_count) begin
            case_done = 1;
            armed = 0;
          end
        end
      end

      pending = valid && !taken;
      if (pending)
        pending_cell = seen;

      // Pass start candidate
      if (carrier_tready === 1'b1) begin
        if (stall_run >= STALL_CYCLES) begin
          t0_seen = 1;
          t0_advance = advance_count;
          t0_cycle = core_cycle;
        end
        stall_run = 0;
      end else begin
        stall_run++;
      end

      if (!(valid && !taken))
        advance_count++;
    end
  end

endmodule
