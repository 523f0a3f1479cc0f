diff --git a/tb/cell_checker.sv b/tb/cell_checker.sv
index 3835412..bf72f32 100644
--- a/tb/cell_checker.sv
+++ b/tb/cell_checker.sv
@@ -30,6 +30,14 @@ module cell_checker (
   bit    halted = 0;
   bit    case_done = 0;
 
+  // Second model run of a case whose raced register write may take either value. A run drops out at
+  // its first mismatch, or when the testbench sees that a register read follows the other run.
+  logic [43:0] expected_old [DEPTH];
+  bit    have_old = 0;
+  bit    new_alive = 1;
+  bit    old_alive = 0;
+  int    passes_taken = 0;
+
   int cells_since_reset = 0;
 
   // Count-only mode, for streams that the model did not produce
@@ -76,6 +84,23 @@ module cell_checker (
       fail($sformatf("%s does not end after %0d cells", path, count));
     expected_count = count;
     case_name = name;
+    have_old = 0;
+  endtask
+
+  // Load the run in which the raced write came too late for its symbol, after load
+  task automatic load_old(input string path);
+    $readmemh(path, expected_old, 0, expected_count);
+    if (expected_old[expected_count] !== END_MARKER)
+      fail($sformatf("%s does not end after %0d cells", path, expected_count));
+    have_old = 1;
+  endtask
+
+  // Keep only one of the two runs
+  task automatic follow(input bit old_run);
+    if (old_run)
+      new_alive = 0;
+    else
+      old_alive = 0;
   endtask
 
   // Expect the loaded case from its first cell
@@ -85,6 +110,9 @@ module cell_checker (
     armed = expected_count != 0;
     halted = 0;
     count_only = 0;
+    new_alive = 1;
+    old_alive = have_old;
+    passes_taken = 0;
   endtask
 
   // Accept any cell data, and check only the pass markers and counts
@@ -215,11 +243,25 @@ module cell_checker (
         end else begin
           if (next_index >= expected_count)
             fail($sformatf("more cells than the %0d expected: %s", expected_count, cell_text(seen)));
-          want = expected[next_index][41:0];
-          if (seen !== want)
+          want = new_alive ? expected[next_index][41:0] : expected_old[next_index][41:0];
+          if (new_alive && old_alive) begin
+            if (seen !== want && seen !== expected_old[next_index][41:0])
+              fail($sformatf("cell %0d is %s, expected %s or %s", next_index, cell_text(seen), cell_text(want),
+                             cell_text(expected_old[next_index][41:0])));
+            if (seen !== want) begin
+              new_alive = 0;
+              $display("[%0d] cell %0d follows the old-value run", core_cycle, next_index);
+            end else if (seen !== expected_old[next_index][41:0]) begin
+              old_alive = 0;
+              $display("[%0d] cell %0d follows the new-value run", core_cycle, next_index);
+            end
+          end else if (seen !== want) begin
             fail($sformatf("cell %0d is %s, expected %s", next_index, cell_text(seen), cell_text(want)));
+          end
           next_index++;
           cells_since_reset++;
+          if (tlast === 1'b1)
+            passes_taken++;
           if (tlast === 1'b1 && pass_open) begin
             if (pass_timed && pass_cell + 1 > best_cells) begin
               best_cells = pass_cell + 1;
diff --git a/tb/crimper_sfc_tb.sv b/tb/crimper_sfc_tb.sv
index b9686c4..1d98c56 100644
--- a/tb/crimper_sfc_tb.sv
+++ b/tb/crimper_sfc_tb.sv
@@ -19,9 +19,12 @@ module crimper_sfc_tb;
   localparam logic [9:0] REG_CELLS = 10'h018;
   localparam logic [9:0] REG_EVENTS = 10'h01C;
   localparam logic [9:0] REG_BIST_FAIL = 10'h020;
+  localparam logic [9:0] REG_DDWEIGHT = 10'h024;
+  localparam logic [9:0] REG_UNMAPPED = 10'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h5CF0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5CF0_0200;
   localparam logic [31:0] CONFIG_MASK = 32'h0000_01F7;
+  localparam logic [31:0] DDWEIGHT_MASK = 32'h0000_FFFF;
   localparam logic [31:0] FRAME_MASK = 32'h0000_01FF;
   localparam logic [31:0] FRAME_RESET = 32'h0000_0040;
 
@@ -29,6 +32,9 @@ module crimper_sfc_tb;
   localparam int AXI_RESET_CYCLES = 4;
   localparam int FORWARD_TIMEOUT = 64;
 
+  // The patched copy of the sources keeps its vectors beside it, and the bench runs from the project root
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
+
   // Run options
   real         period_ns = 11.428;
   string       test_name = "workload";
@@ -598,7 +604,7 @@ module crimper_sfc_tb;
     string folder;
     int handle;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     handle = $fopen({folder, "counts.hex"}, "r");
     if (handle == 0)
       fail($sformatf("case %s has no vectors in %s", name, folder));
@@ -661,9 +667,51 @@ module crimper_sfc_tb;
   bit stream_active = 0;
   int stream_beat = 0;
 
+  // When set, a write listed at a start beat other than the first is raced against that beat
+  bit race_start_writes = 0;
+
+  // Start the write at a drive point where the port is ready and the next core edge is also an AXI edge,
+  // and offer the start beat one AXI cycle later. The block takes write data one AXI cycle after its
+  // address, so the beat is taken in the cycle of the write's data handshake.
+  task automatic race_write(input logic [11:0] address, input logic [31:0] data, input logic [35:0] beat,
+                            output bit taken);
+    logic [1:0] response;
+    bit completed;
+    int waited;
+    int start_axil;
+    int start_core;
+    int beat_core;
+
+    waited = 0;
+    while (!(s_carrier_tready === 1'b1 && axil_clk === 1'b0)) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 200000)
+        fail("the carrier port never became ready for the raced start beat");
+    end
+    start_axil = axil_cycle;
+    start_core = core_cycle;
+    fork
+      axil_write(address, data, 4'hF, 3'b000, 1, response, completed);
+      begin
+        repeat (2) @(negedge core_clk);
+        u_source.send(beat[23:0], beat[25:24], 0, taken);
+        beat_core = core_cycle;
+      end
+    join
+    if (!completed || response !== OKAY)
+      fail($sformatf("raced write to 0x%03h answered %b", address, response));
+
+    // Report the core edges of both handshakes and of the beat, counted from the drive point
+    note($sformatf("write of %08h to 0x%03h raced with a start beat: address taken at core edge %0d, data at %0d, beat at %0d",
+                   data, address, 2 * (u_master.aw_accept_cycle - start_axil) + 1,
+                   2 * (u_master.w_accept_cycle - start_axil) + 1, beat_core - start_core));
+  endtask
+
   task automatic stream_case(input bit start_now, input bit keep_registers);
     int write_index;
     bit taken;
+    bit sent;
 
     stream_active = 1;
     write_index = 0;
@@ -675,12 +723,20 @@ module crimper_sfc_tb;
     if (!start_now)
       @(negedge core_clk);
     for (stream_beat = 0; stream_beat < beat_count; stream_beat++) begin
-      while (write_index < write_count && csr_items[write_index][75:44] <= 32'(stream_beat)) begin
-        write_register(csr_items[write_index][43:32], csr_items[write_index][31:0]);
+      sent = 0;
+      while (!sent && write_index < write_count && csr_items[write_index][75:44] <= 32'(stream_beat)) begin
+        if (race_start_writes && stream_beat > 0 && stimulus[stream_beat][24]
+            && csr_items[write_index][75:44] == 32'(stream_beat)) begin
+          race_write(csr_items[write_index][43:32], csr_items[write_index][31:0], stimulus[stream_beat], taken);
+          sent = 1;
+        end else begin
+          write_register(csr_items[write_index][43:32], csr_items[write_index][31:0]);
+          @(negedge core_clk);
+        end
         write_index++;
-        @(negedge core_clk);
       end
-      u_source.send(stimulus[stream_beat][23:0], stimulus[stream_beat][25:24], int'(stimulus[stream_beat][35:28]), taken);
+      if (!sent)
+        u_source.send(stimulus[stream_beat][23:0], stimulus[stream_beat][25:24], int'(stimulus[stream_beat][35:28]), taken);
       if (!taken)
         break;
     end
@@ -788,6 +844,8 @@ module crimper_sfc_tb;
 
   // Case status against the model's symbol table
 
+  string symbol_table = "symbols.txt";
+
   task automatic check_case_status(input bit events_kept = 1);
     string path;
     string line;
@@ -799,7 +857,7 @@ module crimper_sfc_tb;
     bit found;
     logic [31:0] status;
 
-    path = {"tests/cases/", loaded_case, "/symbols.txt"};
+    path = {CASE_FOLDER, loaded_case, "/", symbol_table};
     handle = $fopen(path, "r");
     if (handle == 0)
       fail($sformatf("no symbol table for %s", loaded_case));
@@ -1384,7 +1442,8 @@ module crimper_sfc_tb;
     expect_register(own(REG_CELLS), 32'h0);
     expect_register(own(REG_EVENTS), 32'h0);
     expect_register(own(REG_BIST_FAIL), 32'h0);
-    expect_register(own(10'h024), 32'h0);
+    expect_register(own(REG_DDWEIGHT), 32'h0);
+    expect_register(own(REG_UNMAPPED), 32'h0);
     expect_register(own(10'h200), 32'h0);
     expect_register(own(10'h3FC), 32'h0);
 
@@ -1407,6 +1466,28 @@ module crimper_sfc_tb;
     expect_register(own(REG_FRAME), FRAME_MASK);
     write_register(own(REG_FRAME), 32'h1234_00CD, 4'b0011);
     expect_register(own(REG_FRAME), 32'h0000_00CD);
+    write_register(own(REG_DDWEIGHT), 32'hFFFF_FFFF);
+    expect_register(own(REG_DDWEIGHT), DDWEIGHT_MASK);
+    write_register(own(REG_DDWEIGHT), 32'h1234_5678, 4'b0001);
+    expect_register(own(REG_DDWEIGHT), 32'h0000_FF78);
+    write_register(own(REG_DDWEIGHT), 32'h1234_5678, 4'b0010);
+    expect_register(own(REG_DDWEIGHT), 32'h0000_5678);
+    write_register(own(REG_DDWEIGHT), 32'hFFFF_0000, 4'b1100);
+    expect_register(own(REG_DDWEIGHT), 32'h0000_5678);
+    write_register(own(REG_DDWEIGHT), 32'h0000_A5C3, 4'b0000);
+    expect_register(own(REG_DDWEIGHT), 32'h0000_5678);
+    write_register(own(REG_DDWEIGHT), 32'h0000_A5C3, 4'b0011);
+    expect_register(own(REG_DDWEIGHT), 32'h0000_A5C3);
+
+    // The core reset keeps DDWEIGHT, the AXI reset clears it
+    core_reset(CORE_RESET_CYCLES);
+    repeat (4) @(posedge axil_clk);
+    expect_register(own(REG_DDWEIGHT), 32'h0000_A5C3);
+    expect_register(own(REG_FRAME), 32'h0000_00CD);
+    axil_reset(AXI_RESET_CYCLES);
+    expect_register(own(REG_DDWEIGHT), 32'h0);
+    expect_register(own(REG_FRAME), FRAME_RESET);
+    wait_history_clear();
 
     // Address bits 1:0 are ignored
     write_register(own(10'h007), 32'h0000_0021);
@@ -1421,7 +1502,8 @@ module crimper_sfc_tb;
     write_register(own(REG_CELLS), 32'hFFFF_FFFF);
     write_register(own(REG_BIST_FAIL), 32'hFFFF_FFFF);
     write_register(own(REG_EVENTS), 32'hFFFF_FFFF);
-    write_register(own(10'h024), 32'hFFFF_FFFF);
+    write_register(own(REG_DDWEIGHT), 32'hFFFF_FFFF);
+    write_register(own(REG_UNMAPPED), 32'hFFFF_FFFF);
     write_register(own(10'h3F0), 32'hFFFF_FFFF);
     expect_register(own(REG_ID), ID_VALUE | 32'(inst_id));
     expect_register(own(REG_STATUS), 32'h0);
@@ -1430,7 +1512,8 @@ module crimper_sfc_tb;
     expect_register(own(REG_CELLS), 32'h0);
     expect_register(own(REG_BIST_FAIL), 32'h0);
     expect_register(own(REG_EVENTS), 32'h0);
-    expect_register(own(10'h024), 32'h0);
+    expect_register(own(REG_DDWEIGHT), DDWEIGHT_MASK);
+    expect_register(own(REG_UNMAPPED), 32'h0);
     expect_register(own(10'h3F0), 32'h0);
 
     // Address and data in either order, and slow response readies
@@ -1444,6 +1527,8 @@ module crimper_sfc_tb;
     u_master.response_delay = 0;
     write_register(own(REG_CONFIG), 32'h0);
     write_register(own(REG_FRAME), FRAME_RESET);
+    write_register(own(REG_DDWEIGHT), 32'h0);
+    expect_register(own(REG_DDWEIGHT), 32'h0);
   endtask
 
   task automatic axil_forwarding();
@@ -1949,19 +2034,132 @@ module crimper_sfc_tb;
     wait_history_clear();
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    $display("[0] test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
+  // Decision-directed weight threshold
 
-    // Hold both resets from the start
-    repeat (2) @(negedge core_clk);
-    checks_enabled = 1'b1;
-    both_resets();
-    note("resets released");
+  logic [15:0] pass_theta_dd [2][64];
+  int          pass_angles [2];
+
+  // Read theta_dd of every combined symbol of one model run of the loaded case
+  task automatic read_pass_angles(input string file, input int run);
+    string line;
+    string kind;
+    int handle;
+    int fields;
+    int symbol, pattern, extended, pairs, last_k, cleared;
+    logic [15:0] phi, theta_cp, theta_dd;
+
+    handle = $fopen({CASE_FOLDER, loaded_case, "/", file}, "r");
+    if (handle == 0)
+      fail($sformatf("no %s for %s", file, loaded_case));
+    pass_angles[run] = 0;
+    while ($fgets(line, handle) != 0) begin
+      fields = $sscanf(line, "%d %s %d %d %d %d %d %h %h %h", symbol, kind, pattern, extended, pairs, last_k,
+                       cleared, phi, theta_cp, theta_dd);
+      if (fields == 10 && pass_angles[run] < 64) begin
+        pass_theta_dd[run][pass_angles[run]] = theta_dd;
+        pass_angles[run]++;
+      end
+    end
+    $fclose(handle);
+  endtask
+
+  // Stream the loaded case and read DDPHASE after every pass, against each model run still in play
+  task automatic run_case_with_angles();
+    logic [31:0] data;
+    bit new_match;
+    bit old_match;
+    int checked;
+    int waited;
+    int limit;
+
+    u_checker.arm();
+    note($sformatf("streaming %s", loaded_case));
+    stream_start();
+    checked = 0;
+    waited = 0;
+    limit = 60000 + 6 * cell_count;
+    while (!u_checker.case_done || stream_active || checked < u_checker.passes_taken) begin
+      if (checked < u_checker.passes_taken) begin
+        if (checked >= pass_angles[0])
+          fail($sformatf("%s: pass %0d has no symbol in the model's table", loaded_case, checked));
+
+        // Let the decision-directed angle of the pass settle
+        repeat (200) @(posedge core_clk);
+        read_register(own(REG_DDPHASE), data);
+        new_match = u_checker.new_alive && data === {16'h0, pass_theta_dd[0][checked]};
+        old_match = u_checker.old_alive && data === {16'h0, pass_theta_dd[1][checked]};
+        if (!new_match && !old_match)
+          fail($sformatf("DDPHASE reads %08h after pass %0d of %s, expected %04h", data, checked, loaded_case,
+                         u_checker.new_alive ? pass_theta_dd[0][checked] : pass_theta_dd[1][checked]));
+        if (u_checker.new_alive && u_checker.old_alive && new_match != old_match) begin
+          u_checker.follow(old_match);
+          note($sformatf("DDPHASE after pass %0d follows the %s-value run", checked, old_match ? "old" : "new"));
+        end
+        note($sformatf("%s: DDPHASE %04h after pass %0d", loaded_case, data[15:0], checked));
+        checked++;
+        waited = 0;
+      end else begin
+        @(posedge core_clk);
+        waited++;
+        if (waited > limit)
+          fail($sformatf("%s: %0d of %0d cells after %0d cycles", loaded_case, u_checker.next_index, cell_count,
+                         waited));
+      end
+    end
+    if (checked != pass_angles[0])
+      fail($sformatf("%s: %0d passes, the model has %0d", loaded_case, checked, pass_angles[0]));
+    note($sformatf("%s: all %0d cells match", loaded_case, cell_count));
+  endtask
+
+  // Value of the last write to one register in the loaded case
+  function automatic logic [31:0] last_written(input logic [9:0] offset);
+    logic [31:0] value;
+
+    value = '0;
+    for (int i = 0; i < write_count; i++)
+      if (csr_items[i][43:32] == {2'd0, offset})
+        value = csr_items[i][31:0];
+    return value;
+  endfunction
+
+  task automatic threshold_case(input string name);
+    load_case(name);
+    read_pass_angles("symbols.txt", 0);
+    run_case_with_angles();
+    check_case_status();
+    expect_register(own(REG_DDWEIGHT), last_written(REG_DDWEIGHT));
+  endtask
+
+  task automatic test_dd_threshold();
+    threshold_case("dd_threshold");
+  endtask
+
+  task automatic test_dd_threshold_max();
+    threshold_case("dd_threshold_max");
+  endtask
 
-    case (test_name)
+  // A write in mid-pass applies to the next start beat. A write raced against a start beat may apply to
+  // that symbol or to the next, so the checker holds both model runs until one of them fails.
+  task automatic test_dd_threshold_write();
+    load_case("dd_threshold_write");
+    u_checker.load_old({CASE_FOLDER, loaded_case, "/expected_old.hex"});
+    read_pass_angles("symbols.txt", 0);
+    read_pass_angles("symbols_old.txt", 1);
+    if (pass_angles[1] != pass_angles[0])
+      fail("the two model runs of dd_threshold_write have different symbol counts");
+    race_start_writes = 1;
+    run_case_with_angles();
+    race_start_writes = 0;
+    if (u_checker.new_alive == u_checker.old_alive)
+      fail("no cell or DDPHASE read told the two model runs apart");
+    note($sformatf("the raced symbol took the %s DDWEIGHT value", u_checker.old_alive ? "old" : "new"));
+    symbol_table = u_checker.old_alive ? "symbols_old.txt" : "symbols.txt";
+    check_case_status();
+    expect_register(own(REG_DDWEIGHT), last_written(REG_DDWEIGHT));
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "patterns": test_patterns();
       "phase": test_phase();
@@ -1972,8 +2170,44 @@ module crimper_sfc_tb;
       "symbols": test_symbols();
       "axil": test_axil();
       "bist": test_bist();
-      default: fail("unknown test");
+      "dd_threshold": test_dd_threshold();
+      "dd_threshold_max": test_dd_threshold_max();
+      "dd_threshold_write": test_dd_threshold_write();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    string names [$];
+    int start;
+
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    $display("[0] test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
+
+    // Hold both resets from the start
+    repeat (2) @(negedge core_clk);
+    checks_enabled = 1'b1;
+    both_resets();
+    note("resets released");
+
+    // Run each test of a comma-separated list, from fresh resets after the first
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      if (i > 0) begin
+        fresh_start();
+        u_source.gap_mode = u_source.GAPS_NONE;
+        symbol_table = "symbols.txt";
+      end
+      note($sformatf("test %s", names[i]));
+      run_test(names[i]);
+    end
 
     if (u_checker.max_latency < 0)
       fail("no cell latency was measured");
diff --git a/tb/runs.txt b/tb/runs.txt
index 8eb4940..ab935cb 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,11 +1,12 @@
 +test=workload
-+test=patterns
-+test=phase
-+test=sink_wait
-+test=sink_toggle
++test=patterns,phase
++test=sink_wait,sink_toggle
 +test=resets +seed=1
 +test=resets +seed=2
 +test=config
 +test=symbols
 +test=axil
 +test=bist +sram_fault=u_channel_bank1,1234,37,1
++test=dd_threshold
++test=dd_threshold_max
++test=dd_threshold_write
