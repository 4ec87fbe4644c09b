diff --git a/design.json b/design.json
index 9793312..2819b9f 100644
--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=orbit",
       "+test=ghosts",
       "+test=registers",
-      "+test=resets_units"
+      "+test=resets_units",
+      "+test=mask_reset"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/tsf_aligner.json b/designs/tsf_aligner.json
index 941098c..3bcb9ca 100644
--- a/designs/tsf_aligner.json
+++ b/designs/tsf_aligner.json
@@ -70,7 +70,8 @@
       "+test=orbit",
       "+test=ghosts",
       "+test=registers",
-      "+test=resets_units"
+      "+test=resets_units",
+      "+test=mask_reset"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/tsf_slice.json b/designs/tsf_slice.json
index daf858c..4f0e971 100644
--- a/designs/tsf_slice.json
+++ b/designs/tsf_slice.json
@@ -70,7 +70,8 @@
       "+test=orbit",
       "+test=ghosts",
       "+test=registers",
-      "+test=resets_units"
+      "+test=resets_units",
+      "+test=mask_reset"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/tsf_model.svh b/model/tsf_model.svh
index 32d5e10..2ed2c4b 100644
--- a/model/tsf_model.svh
+++ b/model/tsf_model.svh
@@ -9,6 +9,15 @@ class tsf_model;
   int passes_since_reset;
   int pass_number;
   bit was_aligned;
+  bit bus_in_reset;
+
+  // The model runs a pass in the cycle in which it reads the group's last map, ahead of the block's
+  // pipeline. The slices sample a held mask write in their pass cycle 192, which comes 205 cycles
+  // later; the mask_reset run sees the same at the ports.
+  static const int WINDOW_DELAY = 205;
+  longint pass_cycle;
+  longint window_cycle;
+  longint last_window;
 
   tsf_expected_pass expected[$];
   tsf_expected_pass reports[$];
@@ -20,6 +29,8 @@ class tsf_model;
     top = new(aligner);
     report_delay = 3 * PASS_CYCLES;
     pass_number = 0;
+    bus_in_reset = 1;
+    last_window = -1;
     core_reset();
   endfunction
 
@@ -30,6 +41,7 @@ class tsf_model;
     end
     passes_since_reset = 0;
     was_aligned = 0;
+    window_cycle = -1;
     top.reset();
     top.restart();
   endfunction
@@ -46,6 +58,8 @@ class tsf_model;
     base = history_xing[0];
     passes_since_reset++;
     pass_number++;
+    pass_cycle = cycle;
+    window_cycle = cycle + WINDOW_DELAY;
     if (passes_since_reset <= 2) return;
 
     for (int s = 0; s < SLICES; s++) begin
@@ -69,14 +83,20 @@ class tsf_model;
     end
   endfunction
 
-  // one presented cycle of the block's inputs
-  function void step(bit rst_n, bit [SLICES-1:0] hit_valid, bit [SLICES*HIT_BITS-1:0] hit_data,
-                     bit strobe, bit [XING_BITS-1:0] number);
+  // one presented cycle of the block's inputs; axi_edge marks a cycle that ends on an axi_clk edge
+  function void step(bit rst_n, bit axi_rst_n, bit axi_edge, bit [SLICES-1:0] hit_valid,
+                     bit [SLICES*HIT_BITS-1:0] hit_data, bit strobe, bit [XING_BITS-1:0] number);
     tsf_map_event_t map_event;
     cycle++;
+    if (axi_edge) bus_in_reset = !axi_rst_n;
+    if (!rst_n && bus_in_reset) top.power_on();
     if (!rst_n) begin
       core_reset();
     end
+    if (cycle == window_cycle) begin
+      last_window = cycle;
+      top.write_window();
+    end
     aligner.step(rst_n, hit_valid, hit_data, strobe, number, map_event);
 
     if (was_aligned && !aligner.aligned && rst_n) top.alignment_lost();
diff --git a/model/tsf_top_model.svh b/model/tsf_top_model.svh
index dd42874..cf8b25f 100644
--- a/model/tsf_top_model.svh
+++ b/model/tsf_top_model.svh
@@ -13,6 +13,12 @@ class tsf_top_model;
   bit [31:0] mask_data[4];
   int cal_index;
 
+  // mask write unit
+  bit mask_held;
+  int held_row;
+  bit [MASK_BITS-1:0] held_mask;
+  bit [SLICES-1:0] held_enables;
+
   // candidates of the last two passes, the later one not yet reported
   tsf_candidate_t older[$];
   tsf_candidate_t pending[$];
@@ -50,8 +56,7 @@ class tsf_top_model;
       'h010, 'h014, 'h018, 'h01c: mask_data[(word - 'h010) / 4] = data;
       'h020: begin
         if (int'(data[7:0]) >= MASK_READS) return SLVERR;
-        for (int s = 0; s < SLICES; s++)
-          if (data[16 + s]) slices[s].write_mask(int'(data[7:0]), {mask_data[3], mask_data[2], mask_data[1], mask_data[0]});
+        load_mask_unit(int'(data[7:0]), {mask_data[3], mask_data[2], mask_data[1], mask_data[0]}, data[16 +: SLICES]);
       end
       'h030: cal_index = int'(data[7:0]);
       'h034: aligner.write_offset(cal_index, int'(data[9:0]));
@@ -60,6 +65,29 @@ class tsf_top_model;
     return OKAY;
   endfunction
 
+  // An answered MASK_WRITE enters the unit. The unit takes a write only when it is free, so a row that
+  // it still holds here has been written in a window that the model placed a little late.
+  function void load_mask_unit(int row, bit [MASK_BITS-1:0] value, bit [SLICES-1:0] enables);
+    if (mask_held) write_window();
+    mask_held = enables != 0;
+    held_row = row;
+    held_mask = value;
+    held_enables = enables;
+  endfunction
+
+  // the slices' write window of a running pass
+  function void write_window();
+    if (!mask_held) return;
+    for (int s = 0; s < SLICES; s++)
+      if (held_enables[s]) slices[s].write_mask(held_row, held_mask);
+    mask_held = 0;
+  endfunction
+
+  // both resets together empty the unit; a core reset alone leaves the held row to the first window after it
+  function void power_on();
+    mask_held = 0;
+  endfunction
+
   // register reads: response, data and the bits that are decided
   function void read(bit [11:0] address, output bit [1:0] response, output bit [31:0] data, output bit [31:0] care);
     int word;
diff --git a/tb/README.rst b/tb/README.rst
index 6ce1c55..e2599b0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,6 +57,12 @@ Runs
        (R1), the calibration table is read back, and hits beyond the map fill the free stream
        cycles until DROP_BEYOND saturates, with some of them queued across a crossing's
        start
+   * - ``mask_reset``
+     - a MASK_WRITE answered OKAY and still held by the mask write unit, over a core reset that begins
+       in each cycle from its response to past the slices' write of the row, over a core reset with a
+       second MASK_WRITE waiting (SLVERR), over an AXI reset alone and over a power-on reset, with a
+       MASK_WRITE or a STATUS read in the first cycle after each reset; every row is then tracked, and
+       each track must give the row that the model predicts
 
 The mask write ECO of release 1.2 adds a tenth run, ``mask_reset``, and the model's part of the
 fix, as a patch of this testbench (eco/bench.patch) that make applies to a copy beside the patched
@@ -91,6 +97,16 @@ it where it can. A case at the last phase keeps the next pass off its anchor, an
 phase 1 gets no three-layer candidate one phase earlier. At six phases the run counts 768 cases, and
 at nine 1,152.
 
+The ``mask_reset`` run checks the mask write unit as release 1.2 has it, and fails on the RTL of
+release 1.1, which loses a held row at a core reset (Parula-TSF interface, section Requests that
+meet). It places each held write's response four cycles before the slices take the row in pass cycle
+192, and ends the held window where a MASK_WRITE waiting behind a held row is answered, which it
+finds at the ports and prints. A core reset that begins before the slices take the row must leave the
+unit holding it, and one that begins after that MASK_WRITE's response must leave the unit free. In the
+few cycles between, either outcome is taken, but MASK_BUSY and the next MASK_WRITE must agree, and a
+later reset may not leave the row held where an earlier one did not. Each row is tracked in one slice
+only.
+
 Where each check runs
 ---------------------
 
@@ -101,10 +117,10 @@ Where each check runs
      - runs
      - phases
    * - sign-off bench (``signoff run ... --only bench``), also its gate-level and coverage checks
-     - all nine runs of design.json
+     - all ten runs of design.json
      - 8
    * - sign-off mutants, at the top and at each partition
-     - all nine runs
+     - all ten runs
      - 8
    * - CI (``make ci``)
      - the sign-off bench, coverage and the mutants of the three levels, as above
diff --git a/tb/parula_tsf_tb.sv b/tb/parula_tsf_tb.sv
index c1ca3a5..04031aa 100644
--- a/tb/parula_tsf_tb.sv
+++ b/tb/parula_tsf_tb.sv
@@ -80,7 +80,8 @@ module parula_tsf_tb;
       bench_if.axi_clk = bench_if.axi_rise_next;
       bench_if.cycle++;
       tsf_bench_log::cycle = bench_if.cycle;
-      model.step(bench_if.rst_n, bench_if.hit_valid, bench_if.hit_data, bench_if.xing_strobe, bench_if.xing_number);
+      model.step(bench_if.rst_n, bench_if.axi_rst_n, bench_if.axi_clk, bench_if.hit_valid, bench_if.hit_data,
+                 bench_if.xing_strobe, bench_if.xing_number);
       bench_if.axi_rise_next = !bench_if.axi_rise_next;
       #(PERIOD_NS / 2.0);
       bench_if.clk = 0;
@@ -159,6 +160,7 @@ module parula_tsf_tb;
       "ghosts": runs.ghosts();
       "registers": runs.registers();
       "resets_units": runs.resets_units();
+      "mask_reset": runs.mask_reset();
       default: tsf_bench_log::error($sformatf("no run named %s", test));
     endcase
     finish();
diff --git a/tb/tsf_runs.svh b/tb/tsf_runs.svh
index b87f961..fdbb458 100644
--- a/tb/tsf_runs.svh
+++ b/tb/tsf_runs.svh
@@ -282,6 +282,444 @@ class tsf_runs;
 
   // ---------------------------------------------------------------- runs
 
+  // rows and state of the mask_reset run
+  bit [MASK_BITS-1:0] check_masks[$];
+  int check_rows[$];
+  string check_names[$];
+  bit [SEG_OUT_BITS-1:0] seen_reports[int];
+  bit [MASK_BITS-1:0] traffic_mask;
+  int traffic_anchors[$] = '{15, 48};
+  bit traffic_on;
+  bit background_on;
+  longint response_latency;
+
+  // tracks of the traffic row, and the block's reports
+  task automatic mask_background();
+    while (background_on) begin
+      @(vif.driven);
+      if (vif.seg_valid === 1'b1) seen_reports[int'(vif.seg_xing)] = vif.seg_data;
+      if (traffic_on && vif.rst_n === 1'b1 && model.aligner.aligned && model.aligner.phase == 2 && $urandom % 3 == 0)
+        source.add_track(traffic_mask, traffic_anchors[$urandom % 2], (model.aligner.xing + 2) % ORBIT,
+                         ($urandom % 4 == 0) ? int'($urandom % 4) : -1);
+    end
+  endtask
+
+  // A track of one mask meets at most two layers of the other, at any anchor and time shift. Both
+  // masks hold one bin a layer, so a shift matches a layer when the layer's wire and bin differ by it.
+  function bit masks_apart(bit [MASK_BITS-1:0] first, bit [MASK_BITS-1:0] second);
+    int wire_step[LAYERS];
+    int bin_step[LAYERS];
+    for (int layer = 0; layer < LAYERS; layer++)
+      for (int b = 0; b < 32; b++) begin
+        if (first[32 * layer + b]) begin
+          wire_step[layer] -= b / 16;
+          bin_step[layer] -= b % 16;
+        end
+        if (second[32 * layer + b]) begin
+          wire_step[layer] += b / 16;
+          bin_step[layer] += b % 16;
+        end
+      end
+    for (int i = 0; i < LAYERS; i++) begin
+      int same;
+      same = 0;
+      for (int j = 0; j < LAYERS; j++) same += (wire_step[j] == wire_step[i] && bin_step[j] == bin_step[i]);
+      if (same > 2) return 0;
+    end
+    return 1;
+  endfunction
+
+  // a single-bin mask apart from every mask taken so far
+  function bit [MASK_BITS-1:0] distinct_mask(ref bit [MASK_BITS-1:0] taken[$]);
+    bit [MASK_BITS-1:0] mask;
+    bit clear;
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      mask = single_mask();
+      clear = 1;
+      foreach (taken[i]) if (!masks_apart(mask, taken[i])) clear = 0;
+      if (clear) break;
+    end
+    if (!clear) tsf_bench_log::error("no mask found apart from the others");
+    taken.push_back(mask);
+    return mask;
+  endfunction
+
+  // The end of the run tracks eight rows in one pass and up to seven in the next. Tracks four or more
+  // cells apart share no window, so the second pass's tracks sit between the first pass's.
+  function int check_anchor(int index);
+    return 3 + 8 * (index % GROUP) + 4 * (index / GROUP);
+  endfunction
+
+  // a track for the end of the run: mask, the row that must report it (-1 for none) and what it shows
+  function void add_check(bit [MASK_BITS-1:0] mask, int row, string what);
+    write_offsets('{check_anchor(check_masks.size())}, '{mask});
+    check_masks.push_back(mask);
+    check_rows.push_back(row);
+    check_names.push_back(what);
+  endfunction
+
+  // the pass after the latest core reset whose write window came last
+  function int window_pass();
+    return model.passes_since_reset - (model.pass_cycle > model.last_window);
+  endfunction
+
+  // a write presented in the coming cycle, with the cycle in which bvalid is first high
+  task automatic timed_write(bit [11:0] address, bit [31:0] data, output bit [1:0] response, output bit finished,
+                             output longint answered);
+    bit done;
+    done = 0;
+    answered = -1;
+    fork
+      begin
+        axi.write(address, data, 4'hf, response, finished, 1);
+        done = 1;
+      end
+      begin
+        do @(vif.driven); while (!done && vif.s_axi_bvalid !== 1'b1);
+        if (vif.s_axi_bvalid === 1'b1) answered = vif.cycle + 1;
+      end
+    join
+  endtask
+
+  // MASK_DATA0 to 3, each timed, which also gives the latency of a write that nothing holds up
+  task automatic stage_mask(bit [MASK_BITS-1:0] mask);
+    bit [1:0] response;
+    bit finished;
+    longint answered;
+    longint presented;
+    for (int i = 0; i < 4; i++) begin
+      axi.to_start();
+      presented = vif.cycle + 1;
+      timed_write(12'h010 + 4 * i, mask[32 * i +: 32], response, finished, answered);
+      if (!finished || response != model.top.write(12'h010 + 4 * i, mask[32 * i +: 32], 4'hf))
+        tsf_bench_log::error($sformatf("MASK_DATA%0d write ended with %b", i, response));
+      response_latency = answered - presented;
+    end
+  endtask
+
+  // the cycle in which the model ran its last pass, or a later pass, from which lead cycles are ahead
+  function longint pass_from(int lead);
+    longint start;
+    start = vif.cycle - pass_elapsed();
+    while (start + lead < vif.cycle) start += PASS_CYCLES;
+    return start;
+  endfunction
+
+  // A MASK_WRITE to all slices, once the unit is free, answered lead cycles after the start of a pass
+  // or one cycle earlier. The model takes the row when bvalid rises, with the mask staged before,
+  // because a core reset that begins with the response clears MASK_DATA before the handshake ends.
+  task automatic held_write(int row, int lead, output longint pass_start, output longint answered);
+    bit [1:0] response;
+    bit finished;
+    bit done;
+    bit [MASK_BITS-1:0] staged;
+    longint target;
+    staged = {model.top.mask_data[3], model.top.mask_data[2], model.top.mask_data[1], model.top.mask_data[0]};
+    for (int i = 0; i < 4 * PASS_CYCLES && model.top.mask_held; i++) @(vif.driven);
+    if (model.top.mask_held) tsf_bench_log::error("the model's mask write unit stayed busy");
+    pass_start = pass_from(lead - int'(response_latency) - 4);
+    target = pass_start + lead;
+    do axi.to_early(); while (vif.cycle + 1 + response_latency < target - 1);
+    done = 0;
+    answered = -1;
+    fork
+      begin
+        axi.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, 4'hf, response, finished, 1);
+        done = 1;
+      end
+      begin
+        do @(vif.driven); while (!done && vif.s_axi_bvalid !== 1'b1);
+        if (vif.s_axi_bvalid === 1'b1 && vif.s_axi_bresp === 2'b00) begin
+          answered = vif.cycle + 1;
+          model.top.load_mask_unit(row, staged, 4'b1111);
+        end
+      end
+    join
+    if (!finished || response != 2'b00)
+      tsf_bench_log::error($sformatf("MASK_WRITE of row %0d ended with %b", row, response));
+    else if (answered < target - 1 || answered > target)
+      tsf_bench_log::error($sformatf("MASK_WRITE of row %0d answered in cycle %0d, not %0d", row, answered, target));
+  endtask
+
+  // the core reset's last cycles, with hits, up to the first cycle after it
+  task automatic end_core_reset(bit at_axi_edge);
+    repeat (4) begin
+      @(vif.driven);
+      reset_hits();
+    end
+    release_core(at_axi_edge, 1);
+  endtask
+
+  // settings of the traffic, which a core reset clears
+  task automatic traffic_settings();
+    axi.write_check(12'h004, 1);
+    axi.write_check(12'h000, 0);
+  endtask
+
+  // A MASK_WRITE presented in the first cycle after a core reset, and whether it waited for the unit.
+  // One that waits must be answered just after the unit frees in the first window after the reset.
+  task automatic write_after_reset(int row, longint free_delay, output bit waited);
+    bit [1:0] response;
+    bit finished;
+    longint answered;
+    longint presented;
+    presented = vif.cycle + 1;
+    timed_write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, response, finished, answered);
+    if (!finished || response != model.top.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, 4'hf))
+      tsf_bench_log::error($sformatf("the MASK_WRITE after the core reset ended with %b", response));
+    waited = answered - presented > response_latency + 2;
+    if (waited && (window_pass() != 1 || answered <= model.last_window ||
+                   answered > model.last_window + free_delay - model.WINDOW_DELAY + 1))
+      tsf_bench_log::error($sformatf("a MASK_WRITE waiting after the core reset was answered in cycle %0d, not just after the first window after the reset",
+                                     answered));
+  endtask
+
+  // R1 and the mask write unit: an answered MASK_WRITE held over each kind of reset
+  //
+  // A MASK_WRITE answered OKAY must reach every enabled slice whatever reset follows, but for both
+  // resets together, which empty the unit. Each case leaves its own mask in its own row, and the
+  // rows are tracked at the end, after the power-on reset, where the row that each track must report
+  // is known. The old content of every case's row is known and matches none of the tracks.
+  task automatic mask_reset();
+    bit [MASK_BITS-1:0] taken[$];
+    bit [MASK_BITS-1:0] axi_mask;
+    bit [MASK_BITS-1:0] kept_mask;
+    bit [MASK_BITS-1:0] refused_mask;
+    bit [MASK_BITS-1:0] case_masks[$];
+    bit [31:0] data;
+    bit [1:0] response;
+    bit finished;
+    bit waited;
+    bit written;
+    longint answered;
+    longint presented;
+    longint pass_start;
+    longint free_delay;
+    int target_lead;
+    int span;
+    int first_free;
+    int held_cases;
+    int busy_reads;
+    int bases[2];
+    int reported;
+
+    power_up(1200);
+    response_latency = 6;
+    traffic_mask = distinct_mask(taken);
+    axi_mask = distinct_mask(taken);
+    kept_mask = distinct_mask(taken);
+    refused_mask = distinct_mask(taken);
+    add_check(traffic_mask, 0, "old content kept through a power-on reset");
+    add_check(axi_mask, 1, "held over an AXI reset");
+    add_check(kept_mask, 2, "held over a core reset while a refused MASK_WRITE waited");
+    add_check(refused_mask, -1, "refused at a core reset");
+    write_offsets(traffic_anchors, '{traffic_mask});
+    flush_offsets();
+    background_on = 1;
+
+    fork
+      mask_background();
+      begin
+        // row 0 carries the traffic, and is the old content of the power-on case
+        stage_mask(traffic_mask);
+        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd0});
+        traffic_settings();
+        traffic_on = 1;
+
+        // AXI reset alone while row 1 is held, and a MASK_WRITE of row 2 in the first cycle after it,
+        // which waits for row 1's window and shows where a waiting write is answered
+        stage_mask(axi_mask);
+        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd1});
+        stage_mask(kept_mask);
+        pass_start = vif.cycle - pass_elapsed();
+        if (!model.top.mask_held) tsf_bench_log::error("the model does not hold row 1 at the AXI reset");
+        axi.to_early();
+        vif.axi_rst_n = 0;
+        repeat (2) axi.to_early();
+        vif.axi_rst_n = 1;
+        presented = vif.cycle + 1;
+        timed_write(12'h020, {12'b0, 4'b1111, 8'b0, 8'd2}, response, finished, answered);
+        if (!finished || response != model.top.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'd2}, 4'hf))
+          tsf_bench_log::error($sformatf("the MASK_WRITE after the AXI reset ended with %b", response));
+        free_delay = answered - pass_start;
+        if (answered - presented <= response_latency + 2)
+          tsf_bench_log::error($sformatf("the MASK_WRITE after an AXI reset was answered at once, in cycle %0d, while row 1 was held",
+                                         answered));
+        // after a wrong answer here the cases below still run, with the delay that the unit should show
+        if (free_delay <= model.WINDOW_DELAY || free_delay > model.WINDOW_DELAY + 8) begin
+          tsf_bench_log::error($sformatf("a MASK_WRITE waiting behind row 1 was answered %0d cycles after the pass began",
+                                         free_delay));
+          free_delay = model.WINDOW_DELAY + 4;
+        end
+
+        // A MASK_WRITE waiting behind row 2 when a core reset begins is refused. Row 2 is taken in
+        // the first window after the reset, and MASK_BUSY reads 1 until then. STATUS is polled without
+        // the model, whose ALIGNED may change between a read and its check.
+        stage_mask(refused_mask);
+        fork
+          axi.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'd1}, 4'hf, response, finished);
+          begin
+            longint accepted;
+            accepted = axi.accept_cycle;
+            for (int i = 0; i < axi.timeout && axi.accept_cycle == accepted; i++) @(vif.driven);
+            cycles(10);
+            if (!model.top.mask_held) tsf_bench_log::error("the model does not hold row 2 at the core reset");
+            vif.rst_n = 0;
+            stimulus.flush();
+          end
+        join
+        if (!finished || response != 2'b10)
+          tsf_bench_log::error($sformatf("a MASK_WRITE waiting at the core reset ended with %b, not SLVERR", response));
+        end_core_reset(1);
+        busy_reads = 0;
+        axi.read_check(12'h008, data, 1);
+        while (data[1] && busy_reads < 100) begin
+          busy_reads++;
+          axi.read(12'h008, response, data, finished);
+        end
+        if (busy_reads == 0)
+          tsf_bench_log::error("MASK_BUSY read 0 in the first cycle after a core reset that began while row 2 was held");
+        else if (window_pass() != 1 || axi.answer_cycle <= model.last_window ||
+                 axi.answer_cycle > model.last_window + free_delay - model.WINDOW_DELAY + 2 * response_latency)
+          tsf_bench_log::error($sformatf("MASK_BUSY read 0 in cycle %0d, not just after the first window after the core reset",
+                                         axi.answer_cycle));
+        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd3});
+        traffic_settings();
+
+        // The held window: the response comes target_lead cycles before the slices take the row in
+        // pass cycle 192, and the unit is free once a MASK_WRITE waiting behind it is answered. A core
+        // reset begins in each cycle from the response to that one.
+        target_lead = 4;
+        span = int'(free_delay) - (model.WINDOW_DELAY - target_lead);
+        $display("mask_reset: held window %0d to %0d cycles after the model's pass, from the response at pass cycle %0d past the slices' write at 192 to a waiting MASK_WRITE's response at %0d",
+                 model.WINDOW_DELAY - target_lead, free_delay, 192 - target_lead, 192 - model.WINDOW_DELAY + free_delay);
+        for (int o = 0; o <= span; o++) begin
+          case_masks.push_back(distinct_mask(taken));
+          add_check(case_masks[o], 3 + o, $sformatf("core reset %0d cycles after the response", o));
+        end
+        if (check_masks.size() > 2 * GROUP - 1) tsf_bench_log::error("more rows to track than two passes take");
+
+        // Core reset in each cycle of the held window. The MASK_WRITE after the reset writes zeros
+        // into the next case's row, or in the last case into row 0, where the power-on reset drops it.
+        first_free = -1;
+        held_cases = busy_reads > 0;
+        for (int o = 0; o <= span; o++) begin
+          longint reset_start;
+          longint window;
+          bit busy;
+          stage_mask(case_masks[o]);
+          written = 0;
+          fork
+            begin
+              held_write(3 + o, model.WINDOW_DELAY - target_lead, pass_start, answered);
+              written = 1;
+            end
+            begin
+              do @(vif.driven); while (vif.s_axi_bvalid !== 1'b1 && !written);
+              repeat (o) @(vif.driven);
+              vif.rst_n = 0;
+              reset_start = vif.cycle + 1;
+              stimulus.flush();
+            end
+          join
+          window = pass_start + model.WINDOW_DELAY;
+          end_core_reset(o % 2);
+
+          // first transfer after the reset: STATUS in odd cases, else the MASK_WRITE
+          busy = 0;
+          if (o % 2) begin
+            axi.read_check(12'h008, data, 1);
+            busy = data[1];
+          end
+          write_after_reset(o < span ? 4 + o : 0, free_delay, waited);
+          tsf_bench_log::info($sformatf("core reset from cycle %0d, slices' window in cycle %0d: the next MASK_WRITE waited %0d",
+                                        reset_start, window, waited));
+          if (waited) begin
+            held_cases++;
+            if (first_free >= 0)
+              tsf_bench_log::error($sformatf("a core reset %0d cycles after the response left the row held, one %0d cycles after did not",
+                                             o, first_free));
+          end else if (first_free < 0) begin
+            first_free = o;
+          end
+          if (o % 2 && busy != waited)
+            tsf_bench_log::error($sformatf("MASK_BUSY read %b after the core reset, and the next MASK_WRITE waited %0d", busy, waited));
+          if (reset_start <= window - 2 && !waited)
+            tsf_bench_log::error($sformatf("a core reset %0d cycles after the response, before the slices took the row, left the unit empty",
+                                           o));
+          if (reset_start >= pass_start + free_delay && waited)
+            tsf_bench_log::error($sformatf("a core reset %0d cycles after the response, once the unit was free, left it busy", o));
+          if (o < span) begin
+            traffic_settings();
+            flush_offsets(8);
+          end
+
+          // the counters once, after a reset that left the row held, where the wait is long
+          if (o == 1 && waited) axi.read_all();
+        end
+
+        // power-on reset in the first pass after the last core reset, while the zeros for row 0 are held
+        flush_offsets();
+        for (int i = 0; i < 2 * PASS_CYCLES && !(model.passes_since_reset == 1 && pass_elapsed() >= 40); i++)
+          @(vif.driven);
+        if (!model.top.mask_held) tsf_bench_log::error("the model does not hold row 0 at the power-on reset");
+        traffic_on = 0;
+        axi.to_early();
+        vif.rst_n = 0;
+        vif.axi_rst_n = 0;
+        stimulus.flush();
+        cycles(10);
+        axi.to_early();
+        vif.axi_rst_n = 1;
+        release_core(0);
+        axi.read_check(12'h008, data, 1);
+        if (data[1]) tsf_bench_log::error("MASK_BUSY read 1 after a power-on reset");
+
+        // every row below MASK_COUNT is written; the rows are tracked in two passes
+        axi.write_check(12'h004, 4 + span);
+        wait_aligned();
+        bases[0] = next_base(0);
+        bases[1] = (bases[0] + GROUP) % ORBIT;
+        foreach (check_masks[i])
+          source.add_track(check_masks[i], check_anchor(i), (bases[i / GROUP] + i % PHASES) % ORBIT);
+        seen_reports.delete();
+        for (int i = 0; i < 12 * PASS_CYCLES && !seen_reports.exists(bases[1]); i++) @(vif.driven);
+        cycles(2);
+        background_on = 0;
+      end
+    join
+
+    // the model must report each row as intended, and the block must agree
+    reported = 0;
+    foreach (check_masks[i]) begin
+      int anchor;
+      int phase;
+      int base;
+      int found;
+      anchor = check_anchor(i);
+      phase = i % PHASES;
+      base = bases[i / GROUP];
+      model_holds(base, anchor, phase, 1, check_rows[i] >= 0, check_names[i], check_rows[i]);
+      found = -1;
+      if (seen_reports.exists(base))
+        for (int s = 0; s < SEGMENTS; s++) begin
+          bit [SEGMENT_BITS-1:0] slot;
+          slot = seen_reports[base][SEGMENT_BITS * s +: SEGMENT_BITS];
+          if (slot[19] && int'(slot[17:12]) == anchor && int'(slot[11:8]) == phase) found = int'(slot[7:0]);
+        end
+      if (!seen_reports.exists(base))
+        tsf_bench_log::error($sformatf("mask_reset: %s: the block did not report pass %0d", check_names[i], base));
+      else if (found != check_rows[i])
+        tsf_bench_log::error($sformatf("mask_reset: %s: the block's pass %0d reports %s at anchor %0d phase %0d, expected %s",
+                                       check_names[i], base, found >= 0 ? $sformatf("row %0d", found) : "nothing", anchor,
+                                       phase, check_rows[i] >= 0 ? $sformatf("row %0d", check_rows[i]) : "nothing"));
+      else
+        reported++;
+    end
+    $display("mask_reset: %0d cases (%0d core resets over a held row, %0d of them still held, an AXI reset, a power-on reset), %0d of %0d rows as intended",
+             span + 4, span + 2, held_cases, reported, check_masks.size());
+  endtask
+
   // sustained random tracks and noise over many passes
   task automatic workload();
     bit [MASK_BITS-1:0] masks[$];
