// The bench's runs, one task each
class tsf_runs;

  virtual tsf_bench_if vif;
  tsf_model model;
  tsf_axi_master axi;
  tsf_stimulus stimulus;
  tsf_track_source source;
  tsf_scoreboard scoreboard;

  static const int QUIET_CYCLES = 30;

  int workload_passes;
  int holds_checked;
  int holds_untested;

  // rows of the units run
  bit [MASK_BITS-1:0] family[2];
  bit [MASK_BITS-1:0] other;
  int offset_queue[$];

  function new(virtual tsf_bench_if bench_if, tsf_model block_model, tsf_axi_master master,
               tsf_stimulus hit_stimulus, tsf_track_source tracks, tsf_scoreboard board);
    vif = bench_if;
    model = block_model;
    axi = master;
    stimulus = hit_stimulus;
    source = tracks;
    scoreboard = board;
    workload_passes = 24;
  endfunction

  // ---------------------------------------------------------------- helpers

  task automatic cycles(int count);
    repeat (count) @(vif.driven);
  endtask

  task automatic passes(int count);
    cycles(count * PASS_CYCLES);
  endtask

  // No strobe may fall in cycles 64 to 79 after the core reset ends. With rst_n high from the coming
  // edge, the core's reset register still shows reset for one or two cycles.
  function bit release_safe();
    int ahead;
    ahead = (XING_CYCLES - stimulus.outside_phase) % XING_CYCLES - int'(model.reset_end(vif.cycle) - vif.cycle - 1);
    while (ahead < 64) ahead += XING_CYCLES;
    return ahead >= 80;
  endfunction

  // Ends the core reset: rst_n rises at an edge that at_axi_edge picks, and the task returns where the
  // coming cycle is the last that the reset register shows, whose hits the aligner takes. The
  // register leaves reset only at axi_clk edges, so at_axi_edge changes only how long rst_n is low.
  task automatic release_core(bit at_axi_edge, bit with_hits = 0);
    longint last_shown;
    forever begin
      @(vif.driven);
      if (with_hits) reset_hits();
      if (release_safe() && vif.axi_rise_next == at_axi_edge) break;
    end
    vif.rst_n = 1;
    last_shown = model.reset_end(vif.cycle);
    while (vif.cycle + 1 < last_shown) begin
      @(vif.driven);
      if (with_hits) reset_hits();
    end
  endtask

  // Strobes start again with the first regular one presented 81 or more cycles after the last cycle
  // before the end of the core reset that rst_n gives when last low at last_low, so that the aligner
  // must align on it.
  task automatic restart_strobes(longint last_low);
    longint reset_cycle;
    reset_cycle = model.reset_end(last_low) - 1;
    forever begin
      int ahead;
      ahead = (XING_CYCLES - stimulus.outside_phase) % XING_CYCLES;
      if (ahead == 0) ahead = XING_CYCLES;
      if (vif.cycle + 1 + ahead >= reset_cycle + 81) break;
      @(vif.driven);
    end
    stimulus.strobes_on = 1;
  endtask

  // hits on every stream in the cycle being driven
  function void reset_hits();
    for (int k = 0; k < SLICES; k++)
      stimulus.present_now(k, source.hit_word($urandom % LAYERS, SLICE_CELLS * k + $urandom % SLICE_CELLS, 10));
  endfunction

  task automatic hold_core_reset(int count);
    @(vif.driven);
    vif.rst_n = 0;
    cycles(count);
  endtask

  task automatic wait_aligned();
    for (int i = 0; i < 400 && !model.aligner.aligned; i++) @(vif.driven);
    if (!model.aligner.aligned) tsf_bench_log::error("the model did not align");
  endtask

  task automatic power_up(int first_xing);
    vif.rst_n = 0;
    vif.axi_rst_n = 0;
    axi.idle();
    stimulus.set_orbit(first_xing);
    cycles(10);
    axi.to_early();
    vif.axi_rst_n = 1;
    release_core(0);
    wait_aligned();
  endtask

  // the history, rows and queues of the model hold no hit, and have not for a pass
  function bit model_empty();
    if (stimulus.queued() != 0 || model.aligner.rows.size() != 0) return 0;
    for (int k = 0; k < SLICES; k++) if (model.aligner.queues[k].size() != 0) return 0;
    for (int i = 0; i < HISTORY; i++) if (model.history[i] != 0) return 0;
    return 1;
  endfunction

  // A threshold or mask count change needs every pass around it to see no hit. Once the model's
  // history is empty, the slices' pass in flight has taken its settings at its start, and the next one
  // starts with an empty history, so a few cycles for the map's latency are enough.
  task automatic wait_quiet();
    int calm;
    calm = 0;
    source.traffic = 0;
    for (int i = 0; i < 40 * PASS_CYCLES && calm < QUIET_CYCLES; i++) begin
      @(vif.driven);
      calm = model_empty() ? calm + 1 : 0;
    end
    if (calm < QUIET_CYCLES) tsf_bench_log::error("the block did not become quiet");
  endtask

  // The slices take the settings at the start of each pass, and the model when it runs the pass at the
  // group's last map, a few cycles before. With hits about, the change is made early in a pass, so that
  // both see it from the same pass on.
  task automatic set_config(int mask_count, bit threshold4);
    axi.wait_mask_idle();
    if (!model_empty())
      while (model.aligner.aligned && !(pass_elapsed() inside {[24:100]})) @(vif.driven);
    axi.write_check(12'h004, mask_count);
    axi.write_check(12'h000, threshold4);
  endtask

  // cycles since the model last ran a pass
  function int pass_elapsed();
    return (model.aligner.map_number % GROUP) * XING_CYCLES + model.aligner.phase;
  endfunction

  // offsets of the wires that a window of these anchors reads, or only those that the masks use there;
  // they are written while the mask write unit is busy
  function void write_offsets(int anchors[$], bit [MASK_BITS-1:0] masks[$] = '{});
    foreach (anchors[i])
      for (int layer = 0; layer < LAYERS; layer++)
        for (int mask_wire = 0; mask_wire < 2; mask_wire++) begin
          int cell_number;
          bit used;
          cell_number = anchors[i] + layer_offset(layer) - OVERLAP + mask_wire;
          used = masks.size() == 0;
          foreach (masks[m])
            if (|masks[m][32 * layer + 16 * mask_wire +: 16]) used = 1;
          if (used && cell_number >= 0 && cell_number < LAYER_CELLS) add_offset(64 * layer + cell_number);
        end
  endfunction

  function void add_offset(int wire_number);
    if (!model.aligner.offset_known[wire_number] && !(wire_number inside {offset_queue})) offset_queue.push_back(wire_number);
  endfunction

  function void all_offsets();
    for (int w = 0; w < 256; w++) add_offset(w);
  endfunction

  task automatic flush_offsets(int limit = 256);
    for (int i = 0; i < limit && offset_queue.size() != 0; i++) begin
      int wire_number;
      wire_number = offset_queue.pop_front();
      axi.write_wire_offset(wire_number, $urandom % 1024);
    end
  endtask

  // masks into rows first..first+count-1 of every slice
  task automatic load_masks(int first, bit [MASK_BITS-1:0] masks[$]);
    foreach (masks[i]) begin
      axi.write_mask(first + i, masks[i]);
      source.masks[first + i] = masks[i];
      flush_offsets(14);
    end
    flush_offsets();
    axi.wait_mask_idle();
  endtask

  // read back a quarter of the calibration table, every fourth wire from first
  task automatic read_offsets(int first);
    bit [31:0] data;
    for (int w = first; w < 256; w += 4) begin
      axi.write_check(12'h030, w);
      axi.read_check(12'h034, data);
    end
  endtask

  // wait until the model's reports are seen and check the counters
  //
  // Once the model is quiet, the last pass that it ran is the last one that can hold a hit, and its
  // report is made when the model runs the next pass. We wait for that report to be compared, since
  // the model always holds a report in flight. The workload waits six idle passes instead, since its
  // activity gives the power figure.
  task automatic drain(int idle_passes = 0);
    longint quiet_pass;
    longint made;
    wait_quiet();
    quiet_pass = model.pass_cycle;
    made = -1;
    if (idle_passes > 0) passes(idle_passes);
    else
      for (int i = 0; i < 6 * PASS_CYCLES; i++) begin
        if (made < 0 && model.pass_cycle != quiet_pass) made = model.pass_cycle;
        if (made >= 0 && (model.expected.size() == 0 || model.expected[0].created > made)) break;
        @(vif.driven);
      end
    axi.read_all();
  endtask

  // one bin a layer, away from both ends, so that the bench's intent checks hold for every seed
  function bit [MASK_BITS-1:0] single_mask();
    bit [MASK_BITS-1:0] mask;
    mask = '0;
    for (int layer = 0; layer < LAYERS; layer++)
      mask[32 * layer + 16 * ($urandom % 2) + 1 + $urandom % (DRIFT_BINS - 2)] = 1;
    return mask;
  endfunction

  // one drift bin in every layer, on the wire that bit l of wires gives for layer l
  function bit [MASK_BITS-1:0] edge_mask(int bin, bit [LAYERS-1:0] wires);
    bit [MASK_BITS-1:0] mask;
    mask = '0;
    for (int layer = 0; layer < LAYERS; layer++) mask[32 * layer + 16 * wires[layer] + bin] = 1;
    return mask;
  endfunction

  // the model's reports hold this segment at time zero base + phase, on the anchor or a neighbour, or lack it on
  // the anchor; row is the mask row, or -1 for any
  //
  // With more phases than a group, one time zero is tested by two passes. The first of them that has a slot
  // for it reports it and the ghost rule removes the other copy, so one of the passes must hold it and no
  // other may hold it on the anchor.
  function void model_holds(int base, int anchor, int phase, bit quality, bit present, string what, int row = -1);
    int covering[$];
    int holding;
    int copies;
    for (int j = -(PHASES / GROUP) - 1; j <= phase / GROUP + 1; j++)
      if (phase - j * GROUP >= 0 && phase - j * GROUP < PHASES) covering.push_back(j);

    // a time zero that no pass tests
    if (covering.size() == 0) begin
      holds_untested++;
      return;
    end
    holds_checked++;
    holding = 0;
    copies = 0;

    foreach (covering[c]) begin
      int pass_base;
      int offset;
      bit seen;
      bit on_anchor;
      bit beside;
      bit copy;
      pass_base = (base + covering[c] * GROUP + ORBIT) % ORBIT;
      offset = phase - covering[c] * GROUP;
      seen = 0;
      on_anchor = 0;
      beside = 0;
      copy = 0;
      foreach (model.reports[i]) begin
        if (model.reports[i].xing != pass_base) continue;
        seen = 1;
        for (int s = 0; s < SEGMENTS; s++) begin
          bit [SEGMENT_BITS-1:0] slot;
          int distance;
          slot = model.reports[i].slots[SEGMENT_BITS * s +: SEGMENT_BITS];
          distance = int'(slot[17:12]) - anchor;
          if (!slot[19] || int'(slot[11:8]) != offset || slot[18] != quality) continue;
          if (distance == 0) copy = 1;
          if (row >= 0 && int'(slot[7:0]) != row) continue;
          if (distance == 0) on_anchor = 1;
          if (distance == 1 || distance == -1) beside = 1;
        end
      end

      if (!seen)
        tsf_bench_log::error($sformatf("%s: the model made no report of pass %0d", what, pass_base));
      if (on_anchor || beside) holding++;
      if (copy) copies++;
      if (!present && copy)
        tsf_bench_log::error($sformatf("%s: the model's pass %0d holds anchor %0d phase %0d quality %0d", what,
                                       pass_base, anchor, offset, quality));
    end

    if (present && holding == 0)
      tsf_bench_log::error($sformatf("%s: no pass of the model holds anchor %0d at crossing %0d quality %0d%s", what,
                                     anchor, (base + phase) % ORBIT, quality, row >= 0 ? $sformatf(" row %0d", row) : ""));
    else if (present && copies > 1)
      tsf_bench_log::error($sformatf("%s: %0d passes of the model hold anchor %0d at crossing %0d", what, copies,
                                     anchor, (base + phase) % ORBIT));
  endfunction

  // the aligner's crossing in a coming cycle
  function int xing_at(longint at_cycle);
    return (model.aligner.xing + int'((model.aligner.phase + at_cycle - vif.cycle) / XING_CYCLES)) % ORBIT;
  endfunction

  // base crossing of the first pass that starts lead crossings or more ahead
  function int next_base(int lead_crossings);
    int base;
    int number;
    number = model.aligner.map_number;
    base = (model.aligner.xing - MAP_LATENCY + ORBIT) % ORBIT;
    base = (base - ((number - 1) % GROUP) + ORBIT) % ORBIT;
    while ((base - model.aligner.xing + ORBIT) % ORBIT < lead_crossings ||
           (base - model.aligner.xing + ORBIT) % ORBIT > ORBIT / 2)
      base = (base + GROUP) % ORBIT;
    return base;
  endfunction

  // ---------------------------------------------------------------- runs

  // rows and state of the mask_reset run
  bit [MASK_BITS-1:0] check_masks[$];
  int check_rows[$];
  string check_names[$];
  bit [SEG_OUT_BITS-1:0] seen_reports[int];
  bit [MASK_BITS-1:0] traffic_mask;
  int traffic_anchors[$] = '{15, 48};
  bit traffic_on;
  bit background_on;
  longint response_latency;

  // tracks of the traffic row, and the block's reports
  task automatic mask_background();
    while (background_on) begin
      @(vif.driven);
      if (vif.seg_valid === 1'b1) seen_reports[int'(vif.seg_xing)] = vif.seg_data;
      if (traffic_on && vif.rst_n === 1'b1 && model.aligner.aligned && model.aligner.phase == 2 && $urandom % 3 == 0)
        source.add_track(traffic_mask, traffic_anchors[$urandom % 2], (model.aligner.xing + 2) % ORBIT,
                         ($urandom % 4 == 0) ? int'($urandom % 4) : -1);
    end
  endtask

  // A track of one mask meets at most two layers of the other, at any anchor and time shift. Both
  // masks hold one bin a layer, so a shift matches a layer when the layer's wire and bin differ by it.
  function bit masks_apart(bit [MASK_BITS-1:0] first, bit [MASK_BITS-1:0] second);
    int wire_step[LAYERS];
    int bin_step[LAYERS];
    for (int layer = 0; layer < LAYERS; layer++)
      for (int b = 0; b < 32; b++) begin
        if (first[32 * layer + b]) begin
          wire_step[layer] -= b / 16;
          bin_step[layer] -= b % 16;
        end
        if (second[32 * layer + b]) begin
          wire_step[layer] += b / 16;
          bin_step[layer] += b % 16;
        end
      end
    for (int i = 0; i < LAYERS; i++) begin
      int same;
      same = 0;
      for (int j = 0; j < LAYERS; j++) same += (wire_step[j] == wire_step[i] && bin_step[j] == bin_step[i]);
      if (same > 2) return 0;
    end
    return 1;
  endfunction

  // a single-bin mask apart from every mask taken so far
  function bit [MASK_BITS-1:0] distinct_mask(ref bit [MASK_BITS-1:0] taken[$]);
    bit [MASK_BITS-1:0] mask;
    bit clear;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      mask = single_mask();
      clear = 1;
      foreach (taken[i]) if (!masks_apart(mask, taken[i])) clear = 0;
      if (clear) break;
    end
    if (!clear) tsf_bench_log::error("no mask found apart from the others");
    taken.push_back(mask);
    return mask;
  endfunction

  // The end of the run tracks every row in all four slices. A pass takes two rows, each with one track
  // in every slice, so that its eight tracks fill the eight segment slots. Tracks four or more cells
  // apart share no window, so the tracks of neighbouring passes sit between each other. Anchor 63 is
  // avoided, because a track there loses a layer beyond the superlayer's edge.
  function int check_anchor(int index, int slice);
    return SLICE_CELLS * slice + 2 + 8 * (index % 2) + 4 * (index / 2 % 2);
  endfunction

  // With nine phases a pass's phase 0 is also the last phase of the pass before, which reports the
  // track there, so the phases start at 1.
  function int check_phase(int index, int slice);
    return (2 * slice + index % 2) % PHASES + (PHASES > GROUP);
  endfunction

  // a row for the end of the run: mask, the row that must report it (-1 for none) and what it shows
  function void add_check(bit [MASK_BITS-1:0] mask, int row, string what);
    for (int k = 0; k < SLICES; k++) write_offsets('{check_anchor(check_masks.size(), k)}, '{mask});
    check_masks.push_back(mask);
    check_rows.push_back(row);
    check_names.push_back(what);
  endfunction

  // the pass after the latest core reset whose write window came last
  function int window_pass();
    return model.passes_since_reset - (model.pass_cycle > model.last_window);
  endfunction

  // a write presented in the coming cycle, with the cycle in which bvalid is first high
  task automatic timed_write(bit [11:0] address, bit [31:0] data, output bit [1:0] response, output bit finished,
                             output longint answered);
    bit done;
    done = 0;
    answered = -1;
    fork
      begin
        axi.write(address, data, 4'hf, response, finished, 1);
        done = 1;
      end
      begin
        do @(vif.driven); while (!done && vif.s_axi_bvalid !== 1'b1);
        if (vif.s_axi_bvalid === 1'b1) answered = vif.cycle + 1;
      end
    join
  endtask

  // MASK_DATA0 to 3, each timed, which also gives the latency of a write that nothing holds up
  task automatic stage_mask(bit [MASK_BITS-1:0] mask);
    bit [1:0] response;
    bit finished;
    longint answered;
    longint presented;
    for (int i = 0; i < 4; i++) begin
      axi.to_start();
      presented = vif.cycle + 1;
      timed_write(12'h010 + 4 * i, mask[32 * i +: 32], response, finished, answered);
      if (!finished || response != model.top.write(12'h010 + 4 * i, mask[32 * i +: 32], 4'hf))
        tsf_bench_log::error($sformatf("MASK_DATA%0d write ended with %b", i, response));
      response_latency = answered - presented;
    end
  endtask

  // the cycle in which the model ran its last pass, or a later pass, from which lead cycles are ahead
  function longint pass_from(int lead);
    longint start;
    start = vif.cycle - pass_elapsed();
    while (start + lead < vif.cycle) start += PASS_CYCLES;
    return start;
  endfunction

  // A MASK_WRITE to all slices, once the unit is free, answered lead cycles after the start of a pass
  // or one cycle earlier. The model takes the row when bvalid rises, with the mask staged before,
  // because a core reset that begins with the response clears MASK_DATA before the handshake ends.
  task automatic held_write(int row, int lead, output longint pass_start, output longint answered);
    bit [1:0] response;
    bit finished;
    bit done;
    bit [MASK_BITS-1:0] staged;
    longint target;
    staged = {model.top.mask_data[3], model.top.mask_data[2], model.top.mask_data[1], model.top.mask_data[0]};
    for (int i = 0; i < 4 * PASS_CYCLES && model.top.mask_held; i++) @(vif.driven);
    if (model.top.mask_held) tsf_bench_log::error("the model's mask write unit stayed busy");
    pass_start = pass_from(lead - int'(response_latency) - 4);
    target = pass_start + lead;
    do axi.to_early(); while (vif.cycle + 1 + response_latency < target - 1);
    done = 0;
    answered = -1;
    fork
      begin
        axi.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, 4'hf, response, finished, 1);
        done = 1;
      end
      begin
        do @(vif.driven); while (!done && vif.s_axi_bvalid !== 1'b1);
        if (vif.s_axi_bvalid === 1'b1 && vif.s_axi_bresp === 2'b00) begin
          answered = vif.cycle + 1;
          model.top.load_mask_unit(row, staged, 4'b1111);
        end
      end
    join
    if (!finished || response != 2'b00)
      tsf_bench_log::error($sformatf("MASK_WRITE of row %0d ended with %b", row, response));
    else if (answered < target - 1 || answered > target)
      tsf_bench_log::error($sformatf("MASK_WRITE of row %0d answered in cycle %0d, not %0d", row, answered, target));
  endtask

  // calibration offsets of the tracks, written while the port would wait for the mask write unit
  task automatic offsets_while_busy();
    while (model.top.mask_held && offset_queue.size() != 0) flush_offsets(1);
  endtask

  // the core reset's last cycles, with hits, up to the first cycle after it
  task automatic end_core_reset(bit at_axi_edge);
    repeat (4) begin
      @(vif.driven);
      reset_hits();
    end
    release_core(at_axi_edge, 1);
  endtask

  // settings of the traffic, which a core reset clears
  task automatic traffic_settings();
    axi.write_check(12'h004, 1);
    axi.write_check(12'h000, 0);
  endtask

  // A MASK_WRITE presented in the first cycle after a core reset, and whether it waited for the unit.
  // One that waits must be answered just after the unit frees in the first window after the reset.
  task automatic write_after_reset(int row, longint free_delay, output bit waited);
    bit [1:0] response;
    bit finished;
    longint answered;
    longint presented;
    presented = vif.cycle + 1;
    timed_write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, response, finished, answered);
    if (!finished || response != model.top.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, 4'hf))
      tsf_bench_log::error($sformatf("the MASK_WRITE after the core reset ended with %b", response));
    waited = answered - presented > response_latency + 2;
    if (waited && (window_pass() != 1 || answered <= model.last_window ||
                   answered > model.last_window + free_delay - model.WINDOW_DELAY + 1))
      tsf_bench_log::error($sformatf("a MASK_WRITE waiting after the core reset was answered in cycle %0d, not just after the first window after the reset",
                                     answered));
  endtask

  // R1 and the mask write unit: an answered MASK_WRITE held over each kind of reset
  //
  // A MASK_WRITE answered OKAY must reach every enabled slice whatever reset follows, but for both
  // resets together, which empty the unit. Each case leaves its own mask in its own row, and the
  // rows are tracked at the end, after the power-on reset, where the row that each track must report
  // is known. The old content of every case's row is known and matches none of the tracks.
  task automatic mask_reset();
    bit [MASK_BITS-1:0] taken[$];
    bit [MASK_BITS-1:0] axi_mask;
    bit [MASK_BITS-1:0] kept_mask;
    bit [MASK_BITS-1:0] refused_mask;
    bit [MASK_BITS-1:0] case_masks[$];
    bit [31:0] data;
    bit [1:0] response;
    bit finished;
    bit waited;
    bit written;
    longint answered;
    longint presented;
    longint pass_start;
    longint free_delay;
    int target_lead;
    int span;
    int first_free;
    int held_cases;
    int busy_reads;
    int bases[$];
    int reported;

    power_up(1200);
    response_latency = 6;
    traffic_mask = distinct_mask(taken);
    axi_mask = distinct_mask(taken);
    kept_mask = distinct_mask(taken);
    refused_mask = distinct_mask(taken);
    add_check(traffic_mask, 0, "old content kept through a power-on reset");
    add_check(axi_mask, 1, "held over an AXI reset");
    add_check(kept_mask, 2, "held over a core reset while a refused MASK_WRITE waited");
    add_check(refused_mask, -1, "refused at a core reset");
    write_offsets(traffic_anchors, '{traffic_mask});
    flush_offsets();
    background_on = 1;

    fork
      mask_background();
      begin
        // row 0 carries the traffic, and is the old content of the power-on case
        stage_mask(traffic_mask);
        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd0});
        traffic_settings();
        traffic_on = 1;

        // AXI reset alone while row 1 is held, and a MASK_WRITE of row 2 in the first cycle after it,
        // which waits for row 1's window and shows where a waiting write is answered
        stage_mask(axi_mask);
        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd1});
        stage_mask(kept_mask);
        pass_start = vif.cycle - pass_elapsed();
        if (!model.top.mask_held) tsf_bench_log::error("the model does not hold row 1 at the AXI reset");
        axi.to_early();
        vif.axi_rst_n = 0;
        repeat (2) axi.to_early();
        vif.axi_rst_n = 1;
        presented = vif.cycle + 1;
        timed_write(12'h020, {12'b0, 4'b1111, 8'b0, 8'd2}, response, finished, answered);
        if (!finished || response != model.top.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'd2}, 4'hf))
          tsf_bench_log::error($sformatf("the MASK_WRITE after the AXI reset ended with %b", response));
        free_delay = answered - pass_start;
        if (answered - presented <= response_latency + 2)
          tsf_bench_log::error($sformatf("the MASK_WRITE after an AXI reset was answered at once, in cycle %0d, while row 1 was held",
                                         answered));
        // after a wrong answer here the cases below still run, with the delay that the unit should show
        if (free_delay <= model.WINDOW_DELAY || free_delay > model.WINDOW_DELAY + 8) begin
          tsf_bench_log::error($sformatf("a MASK_WRITE waiting behind row 1 was answered %0d cycles after the pass began",
                                         free_delay));
          free_delay = model.WINDOW_DELAY + 4;
        end

        // A MASK_WRITE waiting behind row 2 when a core reset begins is refused. Row 2 is taken in
        // the first window after the reset, and MASK_BUSY reads 1 until then. STATUS is polled without
        // the model, whose ALIGNED may change between a read and its check.
        stage_mask(refused_mask);
        fork
          axi.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'd1}, 4'hf, response, finished);
          begin
            longint accepted;
            accepted = axi.accept_cycle;
            for (int i = 0; i < axi.timeout && axi.accept_cycle == accepted; i++) @(vif.driven);
            cycles(10);
            if (!model.top.mask_held) tsf_bench_log::error("the model does not hold row 2 at the core reset");
            vif.rst_n = 0;
            stimulus.flush();
          end
        join
        if (!finished || response != 2'b10)
          tsf_bench_log::error($sformatf("a MASK_WRITE waiting at the core reset ended with %b, not SLVERR", response));
        end_core_reset(1);
        busy_reads = 0;
        axi.read_check(12'h008, data, 1);
        while (data[1] && busy_reads < 100) begin
          busy_reads++;
          axi.read(12'h008, response, data, finished);
        end
        if (busy_reads == 0)
          tsf_bench_log::error("MASK_BUSY read 0 in the first cycle after a core reset that began while row 2 was held");
        else if (window_pass() != 1 || axi.answer_cycle <= model.last_window ||
                 axi.answer_cycle > model.last_window + free_delay - model.WINDOW_DELAY + 2 * response_latency)
          tsf_bench_log::error($sformatf("MASK_BUSY read 0 in cycle %0d, not just after the first window after the core reset",
                                         axi.answer_cycle));
        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd3});
        traffic_settings();

        // The held window: the response comes target_lead cycles before the slices take the row in
        // pass cycle 192, and the unit is free once a MASK_WRITE waiting behind it is answered. rst_n
        // falls in each cycle from the response to that one, and the core reset begins at the axi_clk
        // edge at or after the fall.
        target_lead = 4;
        span = int'(free_delay) - (model.WINDOW_DELAY - target_lead);
        $display("mask_reset: held window %0d to %0d cycles after the model's pass, from the response at pass cycle %0d past the slices' write at 192 to a waiting MASK_WRITE's response at %0d",
                 model.WINDOW_DELAY - target_lead, free_delay, 192 - target_lead, 192 - model.WINDOW_DELAY + free_delay);
        for (int o = 0; o <= span; o++) begin
          case_masks.push_back(distinct_mask(taken));
          add_check(case_masks[o], 3 + o, $sformatf("core reset %0d cycles after the response", o));
        end

        // rst_n falling in each cycle of the held window. The MASK_WRITE after the reset writes zeros
        // into the next case's row, or in the last case into row 0, where the power-on reset drops it.
        first_free = -1;
        held_cases = busy_reads > 0;
        for (int o = 0; o <= span; o++) begin
          longint reset_start;
          longint window;
          bit busy;
          stage_mask(case_masks[o]);
          offsets_while_busy();
          written = 0;
          fork
            begin
              held_write(3 + o, model.WINDOW_DELAY - target_lead, pass_start, answered);
              written = 1;
            end
            begin
              do @(vif.driven); while (vif.s_axi_bvalid !== 1'b1 && !written);
              repeat (o) @(vif.driven);
              vif.rst_n = 0;
              reset_start = model.reset_edge(vif.cycle + 1);
              stimulus.flush();
            end
          join
          window = pass_start + model.WINDOW_DELAY;
          end_core_reset(o % 2);

          // first transfer after the reset: STATUS in odd cases, else the MASK_WRITE
          busy = 0;
          if (o % 2) begin
            axi.read_check(12'h008, data, 1);
            busy = data[1];
          end
          write_after_reset(o < span ? 4 + o : 0, free_delay, waited);
          tsf_bench_log::info($sformatf("core reset from cycle %0d, slices' window in cycle %0d: the next MASK_WRITE waited %0d",
                                        reset_start, window, waited));
          if (waited) begin
            held_cases++;
            if (first_free >= 0)
              tsf_bench_log::error($sformatf("a core reset %0d cycles after the response left the row held, one %0d cycles after did not",
                                             o, first_free));
          end else if (first_free < 0) begin
            first_free = o;
          end
          if (o % 2 && busy != waited)
            tsf_bench_log::error($sformatf("MASK_BUSY read %b after the core reset, and the next MASK_WRITE waited %0d", busy, waited));
          if (reset_start <= window - 2 && !waited)
            tsf_bench_log::error($sformatf("a core reset %0d cycles after the response, before the slices took the row, left the unit empty",
                                           o));
          if (reset_start >= pass_start + free_delay && waited)
            tsf_bench_log::error($sformatf("a core reset %0d cycles after the response, once the unit was free, left it busy", o));
          if (o < span) traffic_settings();

          // the counters once, after a reset that left the row held, where the wait is long
          if (o == 1 && waited) axi.read_all();
        end

        // power-on reset in the first pass after the last core reset, while the zeros for row 0 are held
        flush_offsets();
        for (int i = 0; i < 2 * PASS_CYCLES && !(model.passes_since_reset == 1 && pass_elapsed() >= 40); i++)
          @(vif.driven);
        if (!model.top.mask_held) tsf_bench_log::error("the model does not hold row 0 at the power-on reset");
        traffic_on = 0;
        axi.to_early();
        vif.rst_n = 0;
        vif.axi_rst_n = 0;
        stimulus.flush();
        cycles(10);
        axi.to_early();
        vif.axi_rst_n = 1;
        release_core(0);
        axi.read_check(12'h008, data, 1);
        if (data[1]) tsf_bench_log::error("MASK_BUSY read 1 after a power-on reset");

        // every row below MASK_COUNT is written; the rows are tracked two a pass
        axi.write_check(12'h004, 4 + span);
        wait_aligned();
        bases.push_back(next_base(0));
        while (bases.size() < (check_masks.size() + 1) / 2) bases.push_back((bases[$] + GROUP) % ORBIT);
        foreach (check_masks[i])
          for (int k = 0; k < SLICES; k++)
            source.add_track(check_masks[i], check_anchor(i, k), (bases[i / 2] + check_phase(i, k)) % ORBIT);
        seen_reports.delete();
        for (int i = 0; i < (bases.size() + 12) * PASS_CYCLES && !seen_reports.exists(bases[$]); i++) @(vif.driven);
        cycles(2);
        background_on = 0;
      end
    join

    // the model must report each slice's copy of each row as intended, and the block must agree
    reported = 0;
    foreach (check_masks[i])
      for (int k = 0; k < SLICES; k++) begin
        int anchor;
        int phase;
        int base;
        int found;
        string what;
        anchor = check_anchor(i, k);
        phase = check_phase(i, k);
        base = bases[i / 2];
        what = $sformatf("%s, slice %0d", check_names[i], k);
        model_holds(base, anchor, phase, 1, check_rows[i] >= 0, what, check_rows[i]);
        found = -1;
        if (seen_reports.exists(base))
          for (int s = 0; s < SEGMENTS; s++) begin
            bit [SEGMENT_BITS-1:0] slot;
            slot = seen_reports[base][SEGMENT_BITS * s +: SEGMENT_BITS];
            if (slot[19] && int'(slot[17:12]) == anchor && int'(slot[11:8]) == phase) found = int'(slot[7:0]);
          end
        if (!seen_reports.exists(base))
          tsf_bench_log::error($sformatf("mask_reset: %s: the block did not report pass %0d", what, base));
        else if (found != check_rows[i])
          tsf_bench_log::error($sformatf("mask_reset: %s: the block's pass %0d reports %s at anchor %0d phase %0d, expected %s",
                                         what, base, found >= 0 ? $sformatf("row %0d", found) : "nothing", anchor,
                                         phase, check_rows[i] >= 0 ? $sformatf("row %0d", check_rows[i]) : "nothing"));
        else
          reported++;
      end
    $display("mask_reset: %0d cases (%0d core resets over a held row, %0d of them still held, an AXI reset, a power-on reset), %0d of %0d slice copies of %0d rows as intended, in %0d passes",
             span + 4, span + 2, held_cases, reported, SLICES * check_masks.size(), check_masks.size(), bases.size());

    // one-cycle rst_n pulses with the traffic of row 0
    traffic_on = 1;
    background_on = 1;
    fork
      mask_background();
      begin
        foreach (one_cycle_offsets[i]) one_cycle_reset(one_cycle_offsets[i], i, free_delay);
        background_on = 0;
      end
    join
    begin
      string listed;
      string begun;
      listed = "";
      begun = "";
      foreach (one_cycle_offsets[i]) begin
        if (i > 0) listed = {listed, ", "};
        if (i > 0) begun = {begun, ", "};
        listed = {listed, $sformatf("%0d", one_cycle_offsets[i])};
        begun = {begun, $sformatf("%0d", one_cycle_begun[i])};
      end
      $display("mask_reset: %0d one-cycle rst_n pulses over a held row, at %s cycles after a pass's last map, core resets from %s",
               one_cycle_offsets.size(), listed, begun);
    end
  endtask

  // One-cycle rst_n pulses, in cycles after the model's pass, where the aligner reads a group's last
  // map. A slice's result of that pass leaves about 209 cycles later, and the aligner's last map of
  // the next group about 215, so each is met by a pulse there and in the cycle after. Each core reset's
  // first cycle after the pass is kept.
  int one_cycle_offsets[$] = '{209, 210, 215, 216};
  longint one_cycle_begun[$];

  // the first report after a core reset, that of the third pass after the realignment, compared
  task automatic wait_first_report(int compared);
    for (int i = 0; i < 8 * PASS_CYCLES && scoreboard.matched == compared; i++) @(vif.driven);
    if (scoreboard.matched == compared) tsf_bench_log::error("mask_reset: no report compared after the realignment");
  endtask

  // rst_n low for one cycle, offset cycles after the model's pass, over a row answered just after that
  // pass's window
  //
  // No document sets a minimum length for rst_n. The pass is the fifth after the last realignment or
  // later, so that it sends results and the first report after that realignment has been seen. Strobes
  // stop with the reset and start again about 100 cycles later. The first transfer after the reset, a
  // STATUS read in odd cases and else the MASK_WRITE, must find the row held, and the MASK_WRITE must
  // wait for the first window after the aligner has aligned again. The scoreboard meanwhile checks
  // that no report comes before that of the third pass after the realignment, and that every report
  // is the model's.
  task automatic one_cycle_reset(int offset, int index, longint free_delay);
    bit [31:0] data;
    longint pass_start;
    longint answered;
    longint reset_cycle;
    bit waited;
    longint held_start;
    int compared;
    while (model.passes_since_reset < 5 || model.top.mask_held) @(vif.driven);

    // held_write picks the same pass in this cycle
    pass_start = pass_from(model.WINDOW_DELAY + 3 - int'(response_latency) - 4);
    fork
      held_write(190, model.WINDOW_DELAY + 3, held_start, answered);
      begin
        while (vif.cycle < pass_start + offset - 1) @(vif.driven);
        vif.rst_n = 0;
        reset_cycle = vif.cycle + 1;
        stimulus.strobes_on = 0;
        stimulus.flush();

        // hits in each cycle whose hits the core reset ignores, and in the first cycle after
        forever begin
          if (vif.cycle + 1 >= model.reset_edge(reset_cycle)) reset_hits();
          if (vif.cycle + 1 == model.reset_end(reset_cycle)) break;
          @(vif.driven);
          vif.rst_n = 1;
        end
      end
    join
    one_cycle_begun.push_back(model.reset_edge(reset_cycle) + 1 - pass_start);
    tsf_bench_log::info($sformatf("rst_n low in cycle %0d, %0d cycles after the pass, row answered in cycle %0d",
                                  reset_cycle, offset, answered));
    if (held_start != pass_start || answered < 0 || answered >= model.reset_edge(reset_cycle))
      tsf_bench_log::error($sformatf("mask_reset: the row held over the core reset from cycle %0d was answered in cycle %0d",
                                     model.reset_edge(reset_cycle) + 1, answered));

    fork
      restart_strobes(reset_cycle);
      begin
        if (index % 2) begin
          axi.read_check(12'h008, data, 1);
          if (!data[1])
            tsf_bench_log::error($sformatf("mask_reset: MASK_BUSY read 0 after a one-cycle rst_n pulse %0d cycles after the pass, with a row held",
                                           offset));
        end
        write_after_reset(191, free_delay, waited);
        if (!waited)
          tsf_bench_log::error($sformatf("mask_reset: the MASK_WRITE after a one-cycle rst_n pulse %0d cycles after the pass did not wait for the held row",
                                         offset));
        axi.write_check(12'h004, 2);
      end
    join
    compared = scoreboard.matched;
    wait_aligned();
    wait_first_report(compared);
  endtask

  // ---------------------------------------------------------------- mask_reset_sweep

  // state of the sweep
  int sweep_hold;
  int sweep_first_free;
  int sweep_held;
  bit sweep_good[$];

  // A MASK_WRITE of the staged mask presented now, and rst_n falling offset cycles after its
  // response, which begins a core reset at the axi_clk edge at or after the fall. The model takes the
  // row when bvalid rises, as in held_write. Its last window and pass count are taken at the response,
  // and whether it holds the row as the reset begins.
  task automatic write_then_reset(int row, int offset, output longint presented, output longint answered,
                                  output longint reset_start, output longint freed, output int pass_after,
                                  output bit model_held);
    bit [1:0] response;
    bit finished;
    bit done;
    bit [MASK_BITS-1:0] staged;
    staged = {model.top.mask_data[3], model.top.mask_data[2], model.top.mask_data[1], model.top.mask_data[0]};
    done = 0;
    answered = -1;
    reset_start = -1;
    freed = -1;
    pass_after = -1;
    model_held = 0;
    axi.to_start();
    presented = vif.cycle + 1;
    fork
      begin
        axi.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, 4'hf, response, finished, 1);
        done = 1;
      end
      begin
        do @(vif.driven); while (!done && vif.s_axi_bvalid !== 1'b1);
        if (vif.s_axi_bvalid === 1'b1 && vif.s_axi_bresp === 2'b00) begin
          answered = vif.cycle + 1;
          freed = model.last_window;
          pass_after = window_pass();
          model.top.load_mask_unit(row, staged, 4'b1111);
          repeat (offset) @(vif.driven);
          vif.rst_n = 0;
          reset_start = model.reset_edge(vif.cycle + 1);
          stimulus.flush();
          while (vif.cycle + 1 < reset_start) @(vif.driven);
          model_held = model.top.mask_held;
        end
      end
    join
    if (answered < 0 || !finished || response != 2'b00)
      tsf_bench_log::error($sformatf("mask_reset_sweep: MASK_WRITE of row %0d ended with %b", row, response));
  endtask

  // Tracks every row of check_masks in all four slices, two rows a pass from the first pass that
  // starts ahead, and checks the model's and the block's reports. first_case numbers the sweep case
  // of the round's first row.
  task automatic track_sweep_rows(int first_case, output int reported, output int pass_count);
    int bases[$];
    bases.push_back(next_base(0));
    while (bases.size() < (check_masks.size() + 1) / 2) bases.push_back((bases[$] + GROUP) % ORBIT);
    foreach (check_masks[i])
      for (int k = 0; k < SLICES; k++)
        source.add_track(check_masks[i], check_anchor(i, k), (bases[i / 2] + check_phase(i, k)) % ORBIT);
    seen_reports.delete();
    for (int i = 0; i < (bases.size() + 12) * PASS_CYCLES && !seen_reports.exists(bases[$]); i++) @(vif.driven);
    cycles(2);

    reported = 0;
    pass_count = bases.size();
    foreach (check_masks[i])
      for (int k = 0; k < SLICES; k++) begin
        int anchor;
        int phase;
        int base;
        int found;
        int errors_before;
        string what;
        anchor = check_anchor(i, k);
        phase = check_phase(i, k);
        base = bases[i / 2];
        what = $sformatf("mask_reset_sweep: %s, slice %0d", check_names[i], k);
        errors_before = tsf_bench_log::errors;
        model_holds(base, anchor, phase, 1, 1, what, check_rows[i]);
        found = -1;
        if (seen_reports.exists(base))
          for (int s = 0; s < SEGMENTS; s++) begin
            bit [SEGMENT_BITS-1:0] slot;
            slot = seen_reports[base][SEGMENT_BITS * s +: SEGMENT_BITS];
            if (slot[19] && int'(slot[17:12]) == anchor && int'(slot[11:8]) == phase) found = int'(slot[7:0]);
          end
        if (!seen_reports.exists(base))
          tsf_bench_log::error($sformatf("%s: the block did not report pass %0d", what, base));
        else if (found != check_rows[i])
          tsf_bench_log::error($sformatf("%s: the block's pass %0d reports %s at anchor %0d phase %0d, expected row %0d",
                                         what, base, found >= 0 ? $sformatf("row %0d", found) : "nothing", anchor,
                                         phase, check_rows[i]));
        if (tsf_bench_log::errors == errors_before) reported++;
        else sweep_good[first_case + i] = 0;
      end
  endtask

  // One case of the sweep: the staged mask's MASK_WRITE, which must wait behind a held row and be
  // answered as the unit frees, and a core reset offset cycles after that response. Returns whether
  // MASK_BUSY read 1 after the reset.
  task automatic sweep_case(int offset, int row, bit after_reset, output bit busy);
    bit [31:0] data;
    longint presented;
    longint answered;
    longint reset_start;
    longint window;
    longint freed;
    int pass_after;
    bit model_held;
    int errors_before;
    errors_before = tsf_bench_log::errors;
    write_then_reset(row, offset, presented, answered, reset_start, freed, pass_after, model_held);

    // the response as the unit frees, one pass before the slices' window that takes the row
    if (answered - presented <= response_latency + 2)
      tsf_bench_log::error($sformatf("mask_reset_sweep: offset %0d: the MASK_WRITE was answered at once, in cycle %0d, while a row was held",
                                     offset, answered));
    if (answered <= freed || answered > freed + 8 || (after_reset && pass_after != 1))
      tsf_bench_log::error($sformatf("mask_reset_sweep: offset %0d: the MASK_WRITE was answered in cycle %0d, not as the unit freed after the window in cycle %0d of pass %0d after the reset",
                                     offset, answered, freed, pass_after));
    window = freed + PASS_CYCLES;
    if (model_held != (reset_start <= window))
      tsf_bench_log::error($sformatf("mask_reset_sweep: offset %0d: the model %s row %0d as the core reset begins in cycle %0d, with the window in cycle %0d",
                                     offset, model_held ? "still holds" : "no longer holds", row, reset_start, window));
    if (sweep_hold < 0) sweep_hold = int'(window - answered);
    else if (window - answered != sweep_hold)
      tsf_bench_log::error($sformatf("mask_reset_sweep: offset %0d: the row is held %0d cycles, not %0d", offset,
                                     window - answered, sweep_hold));

    // the outcome after the reset
    release_core(offset % 2);
    axi.read_check(12'h008, data, offset % 2);
    busy = data[1];
    tsf_bench_log::info($sformatf("sweep offset %0d: core reset from cycle %0d, slices' window in cycle %0d, MASK_BUSY %b",
                                  offset, reset_start, window, busy));
    if (busy) begin
      sweep_held++;
      if (sweep_first_free >= 0)
        tsf_bench_log::error($sformatf("mask_reset_sweep: a core reset %0d cycles after the response left the row held, one %0d cycles after did not",
                                       offset, sweep_first_free));
    end else if (sweep_first_free < 0 && reset_start > window - 2) begin
      sweep_first_free = offset;
    end
    if (reset_start <= window - 2 && !busy)
      tsf_bench_log::error($sformatf("mask_reset_sweep: a core reset %0d cycles after the response, before the slices took the row, left the unit empty",
                                     offset));
    if (reset_start >= answered + PASS_CYCLES && busy)
      tsf_bench_log::error($sformatf("mask_reset_sweep: a core reset %0d cycles after the response, once the unit was free, left it busy",
                                     offset));
    if (tsf_bench_log::errors != errors_before) sweep_good[offset] = 0;
  endtask

  // A MASK_WRITE of the staged mask that the unit must take at once, so that the next one waits
  // behind it. MASK_BUSY read 0 just before, so a wait here means the two disagree.
  task automatic sweep_filler(int row, int offset);
    bit [1:0] response;
    bit finished;
    longint answered;
    longint presented;
    axi.to_start();
    presented = vif.cycle + 1;
    timed_write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, response, finished, answered);
    if (!finished || response != model.top.write(12'h020, {12'b0, 4'b1111, 8'b0, 8'(row)}, 4'hf))
      tsf_bench_log::error($sformatf("mask_reset_sweep: MASK_WRITE of row %0d ended with %b", row, response));
    if (answered - presented > response_latency + 2) begin
      tsf_bench_log::error($sformatf("mask_reset_sweep: MASK_BUSY read 0 after the core reset %0d cycles after the response, but the next MASK_WRITE waited until cycle %0d",
                                     offset, answered));
      if (offset >= 0) sweep_good[offset] = 0;
    end
  endtask

  // The held window of mask_reset over a whole hold, outside the sign-off bench
  //
  // Every case's MASK_WRITE waits behind a held row and is answered as the unit frees, just after
  // the slices' window, which is as early in a pass as a response can come. The row is then held
  // until the next pass's window, and rst_n falls offset cycles after the response, for
  // every offset up to three cycles past a pass, where the unit must be found free. The 192 rows
  // are written in rounds, and each round's rows are tracked in all four slices before the next.
  task automatic mask_reset_sweep();
    bit [MASK_BITS-1:0] taken[$];
    bit [MASK_BITS-1:0] case_masks[$];
    int last;
    int offset;
    int reported;
    int passes_tracked;
    int good;

    power_up(1200);
    response_latency = 6;
    sweep_hold = -1;
    sweep_first_free = -1;
    sweep_held = 0;
    last = PASS_CYCLES + 3;
    for (int o = 0; o <= last; o++) begin
      case_masks.push_back(distinct_mask(taken));
      sweep_good.push_back(1);
    end
    traffic_on = 0;
    background_on = 1;
    reported = 0;
    passes_tracked = 0;

    fork
      mask_background();
      begin
        offset = 0;
        while (offset <= last) begin
          int first;
          int rows;
          int round_reported;
          int round_passes;
          bit busy;
          first = offset;
          rows = last + 1 - first < MASK_READS ? last + 1 - first : MASK_READS;
          check_masks.delete();
          check_rows.delete();
          check_names.delete();
          for (int i = 0; i < rows; i++)
            add_check(case_masks[first + i], i, $sformatf("core reset %0d cycles after the response", first + i));

          // a row taken at once, so that the first case's MASK_WRITE waits
          stage_mask(case_masks[first]);
          sweep_filler(0, -1);

          for (int i = 0; i < rows; i++) begin
            sweep_case(offset, i, i > 0, busy);
            offset++;
            if (i + 1 == rows) break;

            // the next case staged, with a row taken at once where the unit is free, and offsets
            // written while the aligner is still out of step
            stage_mask(case_masks[offset]);
            if (!busy) sweep_filler(i + 1, offset - 1);
            while (offset_queue.size() != 0 && model.passes_since_reset == 0 && model.top.mask_held) flush_offsets(1);
          end

          // the round's rows tracked from the first pass after the realignment that compares
          flush_offsets();
          axi.write_check(12'h004, rows);
          wait_aligned();
          track_sweep_rows(first, round_reported, round_passes);
          reported += round_reported;
          passes_tracked += round_passes;
        end
        background_on = 0;
      end
    join

    good = 0;
    foreach (sweep_good[o]) good += sweep_good[o];
    $display("mask_reset_sweep: held %0d cycles from the response at the unit's release to the slices' window, first found free at offset %0d",
             sweep_hold, sweep_first_free);
    $display("mask_reset_sweep: %0d of %0d slice copies of %0d rows as intended, in %0d passes, %0d resets found the row held",
             reported, SLICES * (last + 1), last + 1, passes_tracked, sweep_held);
    $display("mask_reset_sweep: %0d of %0d reset offsets carried and checked", good, last + 1);
    if (good != last + 1) tsf_bench_log::error($sformatf("mask_reset_sweep: %0d of %0d reset offsets failed", last + 1 - good, last + 1));
  endtask

  // sustained random tracks and noise over many passes
  task automatic workload();
    bit [MASK_BITS-1:0] masks[$];
    int first;
    power_up(3100);
    for (int i = 0; i < 24; i++) masks.push_back(tsf_track_source::random_mask());
    all_offsets();
    load_masks(0, masks);
    set_config(24, 0);
    read_offsets(0);

    // about three tracks a pass, with a burst of eight more in one crossing of thirty
    source.tracks_max = 1;
    source.burst_percent = 3;
    source.noise_per_mille = 40;
    source.wrong_stream_per_mille = 2;
    source.traffic = 1;
    first = scoreboard.matched;
    passes(workload_passes);
    $display("FIGURE pass_cycles %0d", scoreboard.pass_cycles(first + 1));
    drain(6);
    $display("workload: %0d tracks, %0d noise hits, %0d passes compared, %0d segments", source.tracks,
             source.noise_hits, scoreboard.matched - first, scoreboard.segments_seen);
  endtask

  // Settings for the passes after the one at pass_base, with the tracks of both in flight. The model has
  // run that pass once its history starts at pass_base. set_config then writes early in the block's
  // run of that pass, so the block and the model both take the new values from the next pass on.
  task automatic directed_config(int pass_base, int mask_count, bit threshold4);
    while ((model.history_xing[0] - pass_base + ORBIT) % ORBIT > ORBIT / 2) @(vif.driven);
    set_config(mask_count, threshold4);
    if ((model.history_xing[0] - pass_base + ORBIT) % ORBIT >= GROUP)
      tsf_bench_log::error($sformatf("MASK_COUNT %0d and THRESHOLD4 %0d written after the pass that follows %0d",
                                     mask_count, threshold4, pass_base));
  endtask

  // single tracks, ties, quality, threshold and the drop causes
  task automatic directed();
    bit [MASK_BITS-1:0] set[$];
    bit [MASK_BITS-1:0] main_mask;
    bit [MASK_BITS-1:0] edges[$];
    int anchors[$];
    int edge_anchors[$];
    int bases[7];
    int late_anchors[4] = '{10, 25, 43, 58};
    int now_xing;
    power_up(200);
    main_mask = single_mask();
    set = '{main_mask, main_mask, tsf_track_source::earlier_mask(main_mask),
            tsf_track_source::random_mask(), tsf_track_source::random_mask()};
    anchors = '{0, 5, 7, 8, 10, 15, 25, 30, 40, 43, 48, 52, 53, 58, 63};
    write_offsets(anchors, '{main_mask});
    load_masks(0, set);
    set_config(5, 0);

    // the wires of the later cases, written beside the passes of the first three; 24 offsets take
    // about two passes
    anchors = '{2, 6, 12, 17, 22, 27, 32, 33, 37, 42, 47, 57, 60};
    write_offsets(anchors, '{main_mask});
    for (int layer = 0; layer < LAYERS; layer++) begin
      add_offset(64 * layer + 16);
      add_offset(64 * layer + 33);
      add_offset(64 * layer + 47);
    end

    // one track found, the duplicate row loses the tie
    bases[0] = next_base(3);
    source.add_track(main_mask, 5, (bases[0] + 3) % ORBIT);
    source.add_track(main_mask, 40, (bases[0] + 6) % ORBIT, 2);

    // A hit tested after the clear of its row's read is dropped as late. Written there, it would come
    // back 64 crossings later as the missing fourth layer of these tracks, one on each stream. The late
    // hits come about 50 crossings ahead of the tracks, so the tracks are placed now, in the pass after
    // the gap that follows the fourth case, and the other cases run in the meantime. At nine phases the
    // last hits of the fourth case still reach that pass, and a random row that matched three of them
    // could put a candidate beside anchor 43.
    begin
      int bin;
      bin = 0;
      for (int b = 0; b < 32; b++) if (main_mask[32 * 3 + b]) bin = b;
      bases[5] = (bases[0] + 8 * GROUP) % ORBIT;
      for (int k = 0; k < SLICES; k++) begin
        int time_zero;
        int late_xing;
        time_zero = (bases[5] + 2 * k) % ORBIT;
        late_xing = (time_zero + bin % 16 - MAP_DEPTH + ORBIT) % ORBIT;
        source.add_track(main_mask, late_anchors[k], time_zero, 3);
        stimulus.schedule(k, source.cycle_of((late_xing + MAP_LATENCY) % ORBIT, 5 + 5 * k),
                          source.hit_word(3, late_anchors[k] + layer_offset(3) - OVERLAP + bin / 16, late_xing));
      end
    end
    fork
      passes(2);
      flush_offsets(24);
    join

    // edges of the superlayer and of a slice
    bases[1] = next_base(3);
    source.add_track(main_mask, 0, (bases[1] + 1) % ORBIT);
    source.add_track(main_mask, 63, (bases[1] + 2) % ORBIT);
    source.add_track(main_mask, 15, (bases[1] + 4) % ORBIT);
    source.add_track(main_mask, 48, (bases[1] + 4) % ORBIT, 0);
    fork
      passes(2);
      flush_offsets(24);
    join

    // Wires of the edge bin rows, written after the second batch. No track in flight uses them, so their
    // new offsets move no hit.
    edges = '{edge_mask(15, 4'b1100), edge_mask(0, 4'b0011), edge_mask(15, 4'b0011), edge_mask(0, 4'b1100)};
    edge_anchors = '{5, 13, 9, 2, 36, 52, 24, 59};
    write_offsets(edge_anchors, edges);

    // neighbours: better quality wins, then the lower anchor
    bases[2] = next_base(3);
    source.add_track(main_mask, 30, (bases[2] + 2) % ORBIT);
    source.add_track(main_mask, 8, (bases[2] + 5) % ORBIT, 1);
    source.add_track(main_mask, 7, (bases[2] + 5) % ORBIT);
    source.add_track(main_mask, 52, (bases[2] + 5) % ORBIT);
    source.add_track(main_mask, 53, (bases[2] + 5) % ORBIT);
    fork
      passes(2);
      flush_offsets(24);
    join

    // more candidates than slots
    bases[3] = next_base(3);
    if (bases[3] != (bases[0] + 6 * GROUP) % ORBIT)
      tsf_bench_log::error($sformatf("more candidates than slots at base %0d, not two passes before the late hit's tracks",
                                     bases[3]));
    for (int i = 0; i < 12; i++)
      source.add_track(main_mask, 2 + 5 * i, (bases[3] + i % PHASES) % ORBIT, (i % 3 == 0) ? i % 4 : -1);
    fork
      passes(2);
      begin
        axi.write_mask(5, edges[0]);
        flush_offsets(24);
      end
    join

    // drop causes at both ends of each range, all tested in the cycle they are presented
    now_xing = (model.aligner.xing + 1) % ORBIT;
    for (int i = 0; i < 6; i++) begin
      int ahead[6] = '{47, 48, 60, 1765, 1766, 1000};
      int behind[6] = '{15, 16, 17, 30, 200, 1000};
      stimulus.schedule((2 + 1 + i % 3) % SLICES, source.cycle_of(now_xing, 3 + 3 * i),
                        source.hit_word(i % 4, 33, now_xing));
      stimulus.schedule(2, source.cycle_of(now_xing, 3 + 3 * i),
                        source.hit_word(i % 4, 47, (now_xing + ahead[i]) % ORBIT));
      stimulus.schedule(1, source.cycle_of(now_xing, 3 + 3 * i),
                        source.hit_word(i % 4, 16, (now_xing - behind[i] + ORBIT) % ORBIT));
    end

    // Four of four, two passes after the late hit's tracks. THRESHOLD4 is set as soon as the model has
    // run their pass, because at nine phases the pass between also tests the three-layer track.
    bases[4] = (bases[5] + 2 * GROUP) % ORBIT;
    source.add_track(main_mask, 6, (bases[4] + 7) % ORBIT);
    source.add_track(main_mask, 33, (bases[4] + 0) % ORBIT, 1);

    // drift bins 0 and 15 of every layer and wire, in slice 0 and in another slice
    //
    // The tracks go two passes after the four-of-four pass, so that no candidate of theirs can lie near
    // one of it. Rows 5 to 8 are written beside the passes before, which MASK_COUNT keeps them out of,
    // and MASK_COUNT 9 is set once the model has run the four-of-four pass.
    flush_offsets();
    bases[6] = (bases[4] + 2 * GROUP) % ORBIT;
    if ((bases[6] - model.aligner.xing + ORBIT) % ORBIT < 3)
      tsf_bench_log::error($sformatf("edge bin tracks added too late for base %0d", bases[6]));
    for (int i = 0; i < 8; i++) source.add_track(edges[i % 4], edge_anchors[i], (bases[6] + i) % ORBIT);
    load_masks(6, edges[1:$]);

    // No hit after the drop causes is dropped, so the registers and counters are read beside the
    // passes, once for each setting.
    axi.read_all();
    directed_config(bases[5], 5, 1);
    axi.read_all();
    directed_config(bases[4], 9, 1);
    drain();

    for (int i = 0; i < 8; i++) model_holds(bases[6], edge_anchors[i], i, 1, 1, "track on the edge bins", 5 + i % 4);
    model_holds(bases[0], 5, 3, 1, 1, "single track", 0);
    model_holds(bases[0], 40, 6, 0, 1, "three-layer track", 0);
    model_holds(bases[2], 8, 5, 0, 0, "worse neighbour");
    model_holds(bases[2], 7, 5, 1, 1, "better neighbour", 0);
    model_holds(bases[2], 52, 5, 1, 1, "lower anchor of a tie", 0);
    model_holds(bases[2], 53, 5, 1, 0, "higher anchor of a tie");
    model_holds(bases[4], 6, 7, 1, 1, "four of four", 0);
    model_holds(bases[4], 33, 0, 0, 0, "three of four under THRESHOLD4");
    for (int k = 0; k < SLICES; k++)
      model_holds(bases[5], late_anchors[k], 2 * k, 0, 1, "three layers beside a late hit", 0);
  endtask

  // queue filler of stream k: late, beyond the map or written in turn, so that a hit lost, repeated or
  // taken from a stale slot changes a counter
  function bit [31:0] filler(int stream, int index);
    int ahead[3] = '{-30, 100, 20};
    return source.hit_word(index % LAYERS, SLICE_CELLS * stream + 4 + index % 8,
                           (model.aligner.xing + ORBIT + ahead[index % 3]) % ORBIT);
  endfunction

  // the eight wires that filler takes on a stream, cell 4 + i in layer i % 4
  function void filler_offsets(int stream);
    for (int i = 0; i < 8; i++) add_offset(64 * (i % LAYERS) + SLICE_CELLS * stream + 4 + i);
  endfunction

  // Waits until no queue of the model holds a hit and, with presented set, every scheduled hit has
  // been presented.
  task automatic queue_settle(bit presented);
    bit busy;
    do begin
      busy = presented && stimulus.queued() != 0;
      for (int k = 0; k < SLICES; k++) if (model.aligner.queues[k].size() != 0) busy = 1;
      if (busy) @(vif.driven);
    end while (busy);
  endtask

  // R2: hits around the read of their row, with the queue empty and full, on every stream
  task automatic queue();
    bit [MASK_BITS-1:0] mask;
    int anchors[$];
    int bases[4];
    int clear_base;
    int critical_bin;
    longint rounds_end;
    longint clear_end;
    power_up(1500);
    mask = single_mask();
    for (int k = 0; k < SLICES; k++)
      for (int i = 0; i < 6; i++) anchors.push_back(SLICE_CELLS * k + 2 + 2 * i);
    write_offsets(anchors, '{mask});
    for (int k = 0; k < SLICES; k++) filler_offsets(k);
    load_masks(0, '{mask, tsf_track_source::earlier_mask(mask)});
    set_config(2, 0);
    critical_bin = 0;
    for (int b = 0; b < 32; b++) if (mask[32 * 3 + b]) critical_bin = b;

    // six tracks a round on stream round; the last layer's hit comes at phases 24, 25, 0, 1, 2 and 3
    // of its row's read, and from the second round on the stream is busy in every cycle before it
    rounds_end = 0;
    for (int round = 0; round < SLICES; round++) begin
      longint critical[6];
      bases[round] = (next_base(6) + GROUP * round) % ORBIT;
      for (int i = 0; i < 6; i++) begin
        int time_zero;
        int read_xing;
        int anchor;
        anchor = SLICE_CELLS * round + 2 + 2 * i;
        time_zero = (bases[round] + i) % ORBIT;
        source.add_track(mask, anchor, time_zero, 3, -40, -38);
        read_xing = (time_zero + critical_bin % 16 + MAP_LATENCY) % ORBIT;
        critical[i] = source.cycle_of((read_xing - 1 + ORBIT) % ORBIT, 24 + i);
        stimulus.schedule(round, critical[i],
                          source.hit_word(3, anchor + layer_offset(3) - OVERLAP + critical_bin / 16,
                                          (time_zero + critical_bin % 16) % ORBIT));
      end
      if (critical[5] > rounds_end) rounds_end = critical[5];
      if (round > 0)
        for (longint c = critical[0] - longint'(round) * XING_CYCLES; c <= critical[5]; c++) begin
          bit taken;
          taken = 0;
          for (int i = 0; i < 6; i++) if (critical[i] == c) taken = 1;
          if (!taken) stimulus.schedule(round, c, filler(round, int'(c)));
        end
    end

    // Hit in the clear cycle (Parula-TSF specification, Aligner, Queue and read order). The last hit
    // comes at phase 1 of the crossing before its row's read and waits one cycle alone in its queue.
    // No crossing begins in that wait, so it is still written.
    clear_base = (bases[SLICES - 1] + GROUP) % ORBIT;
    clear_end = 0;
    for (int k = 0; k < SLICES; k++) begin
      int time_zero;
      int read_xing;
      int anchor;
      longint clear_cycle;
      anchor = SLICE_CELLS * k + 8;
      time_zero = (clear_base + k) % ORBIT;
      source.add_track(mask, anchor, time_zero, 3, -40, -38);
      read_xing = (time_zero + critical_bin % 16 + MAP_LATENCY) % ORBIT;
      clear_cycle = source.cycle_of((read_xing - 1 + ORBIT) % ORBIT, 1);
      if (clear_cycle > clear_end) clear_end = clear_cycle;
      stimulus.schedule(k, clear_cycle,
                        source.hit_word(3, anchor + layer_offset(3) - OVERLAP + critical_bin / 16,
                                        (time_zero + critical_bin % 16) % ORBIT));
    end

    // No hit of the rounds lies on cells 14 and 15, so their offsets are written while the rounds run.
    // The parts below use every stream, so they start once the last round's stream is free.
    for (int k = 0; k < SLICES; k++) begin
      for (int layer = 0; layer < LAYERS; layer++) add_offset(64 * layer + SLICE_CELLS * k + 14);
      add_offset(64 * 1 + SLICE_CELLS * k + 15);
      add_offset(64 * 3 + SLICE_CELLS * k + 15);
    end
    flush_offsets();
    cycles(int'(rounds_end - vif.cycle) + 1);
    queue_settle(0);

    // the ends of each distance range on every stream, at four crossings
    for (int j = 0; j < 4; j++) begin
      int now_xing;
      now_xing = (model.aligner.xing + 1 + j) % ORBIT;
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < 6; i++) begin
          int distance[6] = '{0, 1, 63, 64, 1781, 1782};
          stimulus.schedule(k, source.cycle_of(now_xing, 3 + 3 * i),
                            source.hit_word(i % 4, SLICE_CELLS * k + 14, (now_xing - MAP_LATENCY + distance[i] + ORBIT) % ORBIT));
        end
    end

    // These hits may fall in the crossings of the clear-cycle hits, but at phases 3 to 18, after those
    // have left their queues at phase 2. The hits below come at every phase, so they wait for the last
    // clear-cycle hit. The parts whose written hits lie furthest ahead come first, which shortens the
    // drain at the end.
    cycles(int'(clear_end - vif.cycle) + 1);
    queue_settle(1);

    // a hit in every cycle of a crossing on every stream, so that from phase 2 on each one waits a cycle
    // in a queue that it alone holds, at the ends of the write and late ranges
    for (int j = 0; j < 3; j++) begin
      int ends[3] = '{1, 64, 1782};
      int now_xing;
      now_xing = (model.aligner.xing + 2) % ORBIT;
      for (int phase = 0; phase < XING_CYCLES; phase++)
        for (int k = 0; k < SLICES; k++)
          stimulus.schedule(k, source.cycle_of(now_xing, phase),
                            source.hit_word(phase % 4, SLICE_CELLS * k + 14 + phase % 2,
                                            (now_xing - MAP_LATENCY + ends[(phase + j + k) % 3] + ORBIT) % ORBIT));
      cycles(3 * XING_CYCLES);
    end

    // the ends of each distance range at every phase, one hit every third cycle on every stream; a
    // crossing's 26 cycles are even, so a step of two would leave out every phase 1 and its queued hit
    begin
      int ends[10] = '{-1, 0, 1, 2, 62, 63, 64, 65, 1781, 1782};
      longint start;
      start = vif.cycle + 5;
      for (int c = 0; c < 10 * XING_CYCLES; c++)
        for (int k = 0; k < SLICES; k++)
          stimulus.schedule(k, start + 3 * c, source.hit_word(c % 4, SLICE_CELLS * k + 14 + c % 2,
                                                              (xing_at(start + 3 * c) - MAP_LATENCY + ends[c / XING_CYCLES] + ORBIT) % ORBIT));
      queue_settle(1);
    end

    // late hits in every cycle from phase 2 until a queue holds three, and again until it holds two in
    // a phase 1, where a written hit takes its third place
    for (int round = 0; round < 2; round++) begin
      int first_xing;
      longint first_cycle;
      longint last_cycle;
      first_xing = (model.aligner.xing + 2) % ORBIT;
      first_cycle = source.cycle_of(first_xing, 2);
      last_cycle = source.cycle_of((first_xing + 3) % ORBIT, round == 0 ? 5 : 1);
      for (longint c = first_cycle; c <= last_cycle; c++)
        for (int k = 0; k < SLICES; k++) begin
          int ahead;
          ahead = (round == 1 && c == last_cycle) ? 30 : -14;
          stimulus.schedule(k, c, source.hit_word(int'(c % LAYERS), SLICE_CELLS * k + 4 + int'(c % 8),
                                                  (xing_at(c) - MAP_LATENCY + ahead + ORBIT) % ORBIT));
        end
      cycles(int'(last_cycle - vif.cycle) + 2 * XING_CYCLES);
    end

    // every stream busy in every cycle fills its queue by one each crossing
    for (int c = 0; c < 7 * XING_CYCLES; c++)
      for (int k = 0; k < SLICES; k++) stimulus.schedule(k, vif.cycle + 10 + c, filler(k, c + k));
    passes(2);
    drain();

    // In round r the stream's queue holds r hits when the first of the six arrives, so each one is
    // tested r cycles after it is presented. Only a test before the read's cycle writes the hit.
    for (int round = 0; round < SLICES; round++)
      for (int i = 0; i < 6; i++)
        model_holds(bases[round], SLICE_CELLS * round + 2 + 2 * i, i, i + round < 2, 1,
                    $sformatf("hit at phase %0d of its row's read behind %0d queued", (24 + i) % 26, round), 0);
    for (int k = 0; k < SLICES; k++)
      model_holds(clear_base, SLICE_CELLS * k + 8, k, 1, 1, "hit queued alone in the clear cycle before its row's read", 0);
  endtask

  // the cycle in which the model runs the pass at base, which it does when the pass's last map is read
  function longint masks_pass_run(int base);
    return source.cycle_of((base + HISTORY + MAP_LATENCY - 1) % ORBIT, 0);
  endfunction

  // The first pass at least three crossings ahead whose hits reach no pass that the model runs before
  // at_cycle. A hit lies at least a crossing after its time zero, so the two passes before can see it.
  function int masks_base(longint at_cycle);
    int base;
    base = next_base(3);
    while (masks_pass_run((base - 2 * GROUP + ORBIT) % ORBIT) < at_cycle) base = (base + GROUP) % ORBIT;
    return base;
  endfunction

  // At MASK_COUNT first_row, no report of the pass at base may hold a segment from row first_row or
  // above on the anchor or beside it.
  function void masks_rows_idle(int base, int anchor, int first_row);
    bit seen;
    seen = 0;
    foreach (model.reports[i]) begin
      if (model.reports[i].xing != base) continue;
      seen = 1;
      for (int s = 0; s < SEGMENTS; s++) begin
        bit [SEGMENT_BITS-1:0] slot;
        int distance;
        slot = model.reports[i].slots[SEGMENT_BITS * s +: SEGMENT_BITS];
        distance = int'(slot[17:12]) - anchor;
        if (slot[19] && distance >= -1 && distance <= 1 && int'(slot[7:0]) >= first_row)
          tsf_bench_log::error($sformatf("row at or above MASK_COUNT %0d: the model's pass %0d holds anchor %0d from row %0d",
                                         first_row, base, int'(slot[17:12]), int'(slot[7:0])));
      end
    end
    if (!seen)
      tsf_bench_log::error($sformatf("row at or above MASK_COUNT %0d: the model made no report of pass %0d", first_row, base));
  endfunction

  // R3 and the mask write unit
  task automatic masks();
    bit [MASK_BITS-1:0] set[$];
    bit [MASK_BITS-1:0] first_mask;
    bit [MASK_BITS-1:0] second_mask;
    bit [MASK_BITS-1:0] extra_mask;
    int anchors[$];
    int bases[4];
    int written_anchors[$];
    bit [31:0] status;
    longint next_window;
    power_up(2400);
    for (int i = 0; i < 9; i++) set.push_back(single_mask());
    first_mask = single_mask();
    second_mask = single_mask();
    extra_mask = single_mask();
    anchors = '{4, 12, 20, 28, 36, 44, 52, 60};
    written_anchors = '{36, 12, 20, 44, 52, 28};
    write_offsets(anchors);
    load_masks(0, set);

    // row 9 differs between slices
    axi.write_mask(9, first_mask, 4'b1011);
    axi.write_mask(9, second_mask, 4'b0100);

    // back-to-back MASK_WRITEs are taken one a window, so every pass
    begin
      longint answers[3];
      for (int i = 0; i < 3; i++) begin
        axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'(13 + i)});
        answers[i] = axi.answer_cycle;
      end
      if (answers[2] - answers[1] < PASS_CYCLES - 2 || answers[2] - answers[1] > PASS_CYCLES + 2 ||
          answers[1] - answers[0] > PASS_CYCLES + 2)
        tsf_bench_log::error($sformatf("MASK_WRITEs taken at cycles %0d, %0d and %0d, not one a pass",
                                       answers[0], answers[1], answers[2]));
    end

    // The tracks of four passes in a row are added here, while the unit holds row 15 and rows 12, 10
    // and 11 follow one a window, because hits reach a pass about 40 crossings after they are added.
    // The first pass that can see one is the pass that writes row 11 or a later one. The passes before
    // the first pass of tracks see only early hits and may run at MASK_COUNT 0, and the change to 4 made
    // early in the pass after the last window holds from the first pass of tracks on.
    next_window = model.window_cycle > vif.cycle ? model.window_cycle : model.window_cycle + PASS_CYCLES;
    bases[0] = masks_base(next_window + 2 * PASS_CYCLES);
    for (int step = 0; step < 2; step++) begin
      bases[2 * step] = (bases[0] + 2 * step * GROUP) % ORBIT;
      bases[2 * step + 1] = (bases[2 * step] + GROUP) % ORBIT;
      for (int i = 0; i < 8; i++) source.add_track(set[i], anchors[i], (bases[2 * step] + (i + step) % PHASES) % ORBIT);
      source.add_track(second_mask, 36, (bases[2 * step + 1] + 1) % ORBIT);
      source.add_track(second_mask, 12, (bases[2 * step + 1] + 3) % ORBIT);
      source.add_track(first_mask, 20, (bases[2 * step + 1] + 5) % ORBIT);
      source.add_track(first_mask, 44, (bases[2 * step + 1] + 7) % ORBIT);
      source.add_track(second_mask, 52, (bases[2 * step + 1] + 6) % ORBIT);
      source.add_track(extra_mask, 28, (bases[2 * step + 1] + 2) % ORBIT);
    end

    // a MASK_WRITE taken just after a window: busy until the next, the one behind it waits, and
    // MASK_DATA may change as soon as its response has arrived
    axi.write_mask(12, extra_mask);

    axi.write_mask(10, first_mask);
    axi.read_check(12'h008, status);
    if (!status[1]) tsf_bench_log::error("MASK_BUSY clear while the unit holds a write");
    for (int i = 0; i < 4; i++) axi.write_check(12'h010 + 4 * i, second_mask[32 * i +: 32]);
    axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd11});
    axi.read_check(12'h008, status);
    if (!status[1]) tsf_bench_log::error("MASK_BUSY clear after a waiting MASK_WRITE was taken");
    axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd192});
    axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd255});
    axi.wait_mask_idle();

    // rows 4 to 15 hold masks but take no part until MASK_COUNT reaches them
    set_config(4, 0);
    if (masks_pass_run(bases[0]) <= vif.cycle)
      tsf_bench_log::error("MASK_COUNT went to 4 after the model ran the first pass of tracks");

    // The change to 16 waits until the model has run the second pass of tracks. set_config then makes
    // it early in that pass, which the slices have started at 4, and well before the third.
    cycles(int'(masks_pass_run(bases[1]) - vif.cycle) + 1);
    set_config(16, 0);
    if (vif.cycle >= masks_pass_run(bases[2]))
      tsf_bench_log::error("MASK_COUNT went to 16 after the model ran the third pass of tracks");
    drain();

    // passes at 4
    for (int i = 0; i < 4; i++) model_holds(bases[0], anchors[i], i, 1, 1, "row below MASK_COUNT 4", i);
    for (int i = 4; i < 8; i++) masks_rows_idle(bases[0], anchors[i], 4);
    foreach (written_anchors[i]) masks_rows_idle(bases[1], written_anchors[i], 4);

    // passes at 16
    for (int i = 0; i < 8; i++) model_holds(bases[2], anchors[i], (i + 1) % PHASES, 1, 1, "row below MASK_COUNT 16", i);
    model_holds(bases[3], 36, 1, 1, 1, "slice-enabled row", 9);
    model_holds(bases[3], 12, 3, 1, 1, "row written after MASK_DATA changed", 11);
    model_holds(bases[3], 20, 5, 1, 1, "slice-enabled row", 9);
    model_holds(bases[3], 44, 7, 1, 1, "row written while another waited", 10);
    model_holds(bases[3], 52, 6, 1, 1, "row written after MASK_DATA changed", 11);
    model_holds(bases[3], 28, 2, 1, 1, "row written just after a window", 12);
  endtask

  // R4: a late start in the orbit, a loss of alignment and a realignment, then missing, early and
  // wrong strobes
  //
  // The loss and the realignment carry no tracks, so they come before the strobe kinds and one drain at
  // the end covers every track. The history and the queues are as empty at the loss as they were when
  // the kinds ran first and were drained.
  task automatic strobes();
    bit [MASK_BITS-1:0] set[$];
    int anchors[$];
    int base;
    longint strobe_cycle;
    int number;
    vif.rst_n = 0;
    vif.axi_rst_n = 0;
    axi.idle();
    stimulus.strobes_on = 0;
    cycles(10);
    axi.to_early();
    vif.axi_rst_n = 1;
    vif.rst_n = 1;
    cycles(100 + $urandom % 26);
    stimulus.set_orbit(1000);
    stimulus.strobes_on = 1;
    wait_aligned();
    if (model.aligner.xing != 1000) tsf_bench_log::error("the model did not align to crossing 1000");

    for (int i = 0; i < 3; i++) set.push_back(single_mask());
    anchors = '{10, 25, 41, 57};
    write_offsets(anchors, set);
    filler_offsets(3);

    // cells of the hits around the loss of alignment and the realignment
    for (int k = 0; k < SLICES; k++) add_offset(64 * k + SLICE_CELLS * k + 10);
    for (int k = 0; k < 3; k++) add_offset(64 * k + SLICE_CELLS * k + 9);
    add_offset(64 * 1 + 40);
    add_offset(64 * 3 + 11);
    load_masks(0, set);
    set_config(3, 0);

    // three wrong strobes then a right one, then four wrong ones lose the alignment from the cycle
    // after the fourth; hits in its cycle are still aligned, and hits left in a queue go uncounted
    stimulus.next_strobe(strobe_cycle, number);
    for (int i = 0; i < 8; i++)
      if (i != 3) stimulus.force_strobe(strobe_cycle + XING_CYCLES * i, (number + i + 101) % ORBIT);
    for (longint c = strobe_cycle + 6 * XING_CYCLES; c <= strobe_cycle + 7 * XING_CYCLES + 2; c++)
      stimulus.schedule(3, c, filler(3, int'(c)));
    for (int k = 0; k < 3; k++)
      for (int delta = 0; delta < 2; delta++)
        stimulus.schedule(k, strobe_cycle + 7 * XING_CYCLES + delta,
                          source.hit_word(k, SLICE_CELLS * k + 9 + delta, (number + 7 - 30 + ORBIT) % ORBIT));
    cycles(int'(strobe_cycle - vif.cycle) + 3 * XING_CYCLES);
    if (!model.aligner.aligned) tsf_bench_log::error("the model lost its alignment after three wrong strobes");
    cycles(4 * XING_CYCLES + 2);
    stimulus.strobes_on = 0;
    if (model.aligner.aligned) tsf_bench_log::error("the model kept its alignment after four wrong strobes");

    // hits while not aligned and the registers read back, then a new numbering from 90 cycles on, its
    // first strobe carrying 3,564 more, and hits in the aligning strobe's cycle and the one before
    stimulus.schedule(2, vif.cycle + 10, source.hit_word(1, 40, 7));
    stimulus.schedule(0, vif.cycle + 30, source.hit_word(3, 11, 20));
    fork
      cycles(90);
      axi.read_all();
    join
    stimulus.set_orbit(10);
    stimulus.strobes_on = 1;
    stimulus.next_strobe(strobe_cycle, number);
    stimulus.force_strobe(strobe_cycle, number + ORBIT);
    for (int k = 0; k < SLICES; k++)
      for (int delta = -1; delta <= 0; delta++)
        stimulus.schedule(k, strobe_cycle + delta, source.hit_word(k, SLICE_CELLS * k + 10, (number + 2) % ORBIT));
    wait_aligned();
    if (model.aligner.xing != number) tsf_bench_log::error("the model did not align to a number given 3,564 more");

    // tracks right after the realignment, in passes that hold no map from before the loss
    base = next_base(3);
    for (int i = 0; i < 4; i++) source.add_track(set[i % 3], anchors[i], (base + 3 + i) % ORBIT);
    cycles(PASS_CYCLES);

    // Missing, early and out-of-sequence strobes keep the alignment. Each kind takes exactly one pass,
    // so that the next kind's tracks go into the pass after.
    for (int kind = 0; kind < 3; kind++) begin
      base = next_base(3);
      for (int i = 0; i < 4; i++) source.add_track(set[i % 3], anchors[i], (base + 2 * i + kind % 2) % ORBIT);
      cycles(2 * XING_CYCLES + 5);
      stimulus.next_strobe(strobe_cycle, number);
      case (kind)
        0: stimulus.force_strobe(strobe_cycle, -1);
        1: begin
          stimulus.force_strobe(strobe_cycle - 1, number);
          stimulus.force_strobe(strobe_cycle, -1);
        end
        default: stimulus.force_strobe(strobe_cycle, (number + 7) % ORBIT);
      endcase
      if (kind < 2) cycles(PASS_CYCLES - 2 * XING_CYCLES - 5);
    end

    // the counters after the three kinds, while their tracks are still in flight
    axi.read_all();
    drain();
  endtask

  // R4: tracks on both sides of the orbit's end
  task automatic orbit();
    bit [MASK_BITS-1:0] set[$];
    int anchors[$];
    int base;
    longint quiet_pass;
    // The load below ends where the aligner's crossing comes within 40 of the orbit's end, 16 crossings
    // before the check below would fail.
    power_up(3488);
    for (int i = 0; i < 3; i++) set.push_back(single_mask());
    anchors = '{3, 19, 35, 51, 62};

    // the range hits' wires and three anchors' wires go out with the masks, the last two anchors' wires
    // beside the range hits
    for (int layer = 0; layer < LAYERS; layer++)
      for (int k = 0; k < SLICES; k++) add_offset(64 * layer + SLICE_CELLS * k + 14);
    write_offsets(anchors[0:2]);
    load_masks(0, set);
    set_config(3, 0);
    while ((ORBIT - model.aligner.xing) % ORBIT > 40) cycles(XING_CYCLES);
    write_offsets(anchors);

    // the ends of the write and beyond ranges while the read crossing is behind the hit's by the
    // orbit's end, on every stream over eight crossings
    if (model.aligner.xing < ORBIT - 46 || model.aligner.xing > ORBIT - 24)
      tsf_bench_log::error($sformatf("the orbit's end is not ahead of the map's read at crossing %0d", model.aligner.xing));
    for (int j = 0; j < 8; j++) begin
      int now_xing;
      now_xing = (model.aligner.xing + 1 + j) % ORBIT;
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < 6; i++) begin
          int distance[6] = '{62, 63, 64, 1780, 1781, 1782};
          stimulus.schedule(k, source.cycle_of(now_xing, 3 + 3 * i),
                            source.hit_word(i % 4, SLICE_CELLS * k + 14, (now_xing - MAP_LATENCY + distance[i] + ORBIT) % ORBIT));
        end
    end
    fork
      cycles(9 * XING_CYCLES);
      flush_offsets();
    join
    for (int step = 0; step < 6; step++) begin
      longint strobe_cycle;
      int number;
      stimulus.next_strobe(strobe_cycle, number);
      if (number < 4096 - ORBIT) stimulus.force_strobe(strobe_cycle, number + ORBIT);
      base = next_base(3);
      for (int i = 0; i < 5; i++) source.add_track(set[(i + step) % 3], anchors[i], (base + (3 * i + step) % PHASES) % ORBIT);
      source.add_hit(step % 4, 62, ORBIT - 1, 1);
      passes(1);
    end

    // counters after the range hits
    axi.read_all();

    // Once the model has stayed quiet, every pass that can hold a hit has run, and the next pass to run
    // makes the report of the last of them. The loss below then leaves only empty passes stale, and the
    // block still sends the reports that the model made before it.
    wait_quiet();
    quiet_pass = model.pass_cycle;
    while (model.pass_cycle == quiet_pass) @(vif.driven);

    // Realign so that a pass begins at crossing 0, lose the alignment before the pass after it has
    // started, and realign so that the next pass begins four crossings before crossing 0, across the
    // orbit's end. The top then pairs a held pass at base 0 with a next pass at base 3,560. Three passes
    // take the block to the report of the pass at base 3,560, the first that is not stale, and the drain
    // waits for it.
    realign(16);
    cycles(6 * XING_CYCLES);
    realign(12);
    passes(3);
    drain();
  endtask

  // four mismatched strobes, then alignment on number from 90 cycles on
  task automatic realign(int number);
    longint strobe_cycle;
    int expected;
    stimulus.next_strobe(strobe_cycle, expected);
    for (int i = 0; i < 4; i++) stimulus.force_strobe(strobe_cycle + XING_CYCLES * i, (expected + i + 101) % ORBIT);
    cycles(int'(strobe_cycle - vif.cycle) + 3 * XING_CYCLES + 2);
    stimulus.strobes_on = 0;
    cycles(90);
    stimulus.set_orbit(number);
    stimulus.strobes_on = 1;
    wait_aligned();
    if (model.aligner.xing != number) tsf_bench_log::error($sformatf("the model did not realign to crossing %0d", number));
  endtask

  // R6: candidates at the pass edge, on one anchor and across slices, all in one pair of passes
  //
  // Each case puts its first track at the last phase of a pass and its second one at or after the
  // next pass's first crossing. With eight or nine phases the two lie at most one crossing apart, and
  // the ghost rule decides between them. With six or seven they are two or more apart, and both stand.
  // At nine phases the next pass's first crossing is also the last phase of the pass before.
  task automatic ghosts();
    bit [MASK_BITS-1:0] mask;
    bit [MASK_BITS-1:0] earlier;
    bit [MASK_BITS-1:0] other;
    int anchors[$];
    int full_anchors[GROUP] = '{1, 10, 18, 26, 35, 41, 54, 63};
    int full_base;
    int base;
    bit edge_near;
    power_up(600);
    mask = single_mask();
    earlier = tsf_track_source::earlier_mask(mask);
    other = single_mask();

    // Each case gets the offsets of its own tracks' wires before it starts, the full pass's with the
    // masks and the pass-edge cases' beside the full pass. The rest of the table follows with the
    // sent-only cases.
    anchors = '{22};
    foreach (full_anchors[i]) anchors.push_back(full_anchors[i]);
    write_offsets(anchors, '{other});
    load_masks(0, '{mask, earlier, other});
    set_config(3, 0);
    edge_near = PHASES >= GROUP;

    // A three-layer track at the next pass's first crossing, behind four-layer tracks at the pass's
    // other crossings. It must be reported once. At nine phases the pass before tests it too, at its
    // last phase, where eight four-layer candidates fill the slots, so the next pass reports it. The
    // cases below start two or more passes later.
    full_base = next_base(3);
    for (int i = 0; i < GROUP; i++) source.add_track(other, full_anchors[i], (full_base + 1 + i) % ORBIT);
    source.add_track(other, 22, (full_base + GROUP) % ORBIT, 1);
    write_offsets('{7}, '{mask});
    write_offsets('{15, 16, 31, 32, 45, 50, 60}, '{other});
    fork
      passes(2);
      flush_offsets();
    join
    base = next_base(3);

    // the same hits at the last phase and, one bin earlier, at the next pass's first
    source.add_track(mask, 7, (base + PHASES - 1) % ORBIT);

    // a three-layer candidate at the last phase loses to a four-layer one across the edge
    source.add_track(other, 15, (base + PHASES - 1) % ORBIT, 2);
    source.add_track(other, 16, (base + GROUP) % ORBIT);

    // equal quality: the earlier time zero stands, across a slice edge
    source.add_track(other, 31, (base + PHASES - 1) % ORBIT);
    source.add_track(other, 32, (base + GROUP) % ORBIT);

    // two crossings apart on one anchor: both stand, but for nine phases, where they are one apart
    source.add_track(other, 45, (base + PHASES - 1) % ORBIT);
    source.add_track(other, 45, (base + GROUP + 1) % ORBIT);

    // a better candidate at the first phase of the next pass takes the place of one before it
    source.add_track(other, 50, (base + PHASES - 1) % ORBIT, 0);
    source.add_track(other, 50, (base + GROUP) % ORBIT);

    // a track at the next pass's first crossing and one of equal layers three crossings later on the
    // same anchor: the anchor's result of that pass is the first one, at its lowest phase, so the
    // second is not reported. At nine phases the first is a copy of the last phase before the edge,
    // which the ghost rule removes, and the anchor then reports nothing in that pass.
    source.add_track(other, 60, (base + GROUP) % ORBIT);
    source.add_track(other, 60, (base + GROUP + 3) % ORBIT);

    // The sent-only cases need a quiet block for their mask count. The model keeps its reports, so
    // the cases above are checked once those cases have drained too.
    ghosts_sent_only(edge_mask(DRIFT_BINS / 2, 4'b0101));

    model_holds(base, 7, PHASES - 1, 1, 1, "track at the last phase");
    if (PHASES <= GROUP) model_holds((base + GROUP) % ORBIT, 7, 0, 1, 0, "its copy at the next first phase");
    model_holds(base, 15, PHASES - 1, 0, !edge_near, "three-layer candidate before the pass edge");
    model_holds((base + GROUP) % ORBIT, 16, 0, 1, 1, "four-layer candidate after the pass edge");
    model_holds(base, 31, PHASES - 1, 1, 1, "earlier of equal candidates");
    model_holds((base + GROUP) % ORBIT, 32, 0, 1, !edge_near, "later of equal candidates");
    model_holds(base, 45, PHASES - 1, 1, 1, "first of two on one anchor");
    model_holds((base + GROUP) % ORBIT, 45, 1, 1, PHASES <= GROUP, "second of two on one anchor");
    model_holds(base, 50, PHASES - 1, 0, !edge_near, "worse candidate on one anchor");
    model_holds((base + GROUP) % ORBIT, 50, 0, 1, 1, "better candidate on one anchor");
    model_holds(base, 60, GROUP, 1, 1, "track at the next pass's first crossing");
    model_holds(base, 60, GROUP + 3, 1, 0, "equal track behind it on the same anchor");
    model_holds(full_base, 22, GROUP, 0, 1, "three-layer track behind a full pass");
    $display("ghosts: %0d cases checked at %0d phases, %0d on crossings that no pass tests", holds_checked, PHASES,
             holds_untested);
    if (holds_untested != 0) tsf_bench_log::error("a pass-edge case lies on a crossing that no pass tests");
  endtask

  // offsets one at a time until the block is quiet
  task automatic ghosts_quiet_offsets();
    bit quiet;
    quiet = 0;
    fork
      begin
        wait_quiet();
        quiet = 1;
      end
      while (!quiet && offset_queue.size() != 0) flush_offsets(1);
    join
  endtask

  // Cases where only a sent candidate removes its neighbours, which release 2.0's rule decided otherwise
  //
  // Their mask keeps layers 0 and 2 on wire 1 and layers 1 and 3 on wire 0, so that all four layers
  // stay at the superlayer's edges and a window sees its own anchor's track only. Their wires cover
  // the whole calibration table, which is written while the cases before drain and beside these.
  task automatic ghosts_sent_only(bit [MASK_BITS-1:0] mask);
    int fillers[GROUP] = '{1, 10, 18, 26, 35, 46, 54, 63};
    int blockers[GROUP] = '{2, 4, 6, 8, 10, 12, 14, 16};
    int senders[3][$];
    int first_anchors[$];
    int every_anchor[$];
    int needed[4];
    int queued;
    int first_bin;
    int base;
    int edge_base;
    bit cross_edge;
    senders[0] = '{1, 4, 7, 10, 13, 16, 19, 22};
    senders[1] = '{25, 28, 31, 34, 37, 40, 43, 46};
    senders[2] = '{49, 52, 55, 58, 61, 63};
    cross_edge = PHASES >= GROUP;

    // offsets in the order that the tracks need them: the first passes', then each senders' pair
    first_anchors = '{20, 21, 22, 30, 31, 40, 41, 42};
    foreach (fillers[i]) first_anchors.push_back(fillers[i]);
    foreach (blockers[i]) first_anchors.push_back(blockers[i]);
    write_offsets(first_anchors, '{mask});
    needed[0] = offset_queue.size();
    for (int k = 0; k < 3; k++) begin
      int group[$];
      foreach (senders[k][i])
        for (int victim = senders[k][i] - 1; victim <= senders[k][i] + 1; victim++) group.push_back(victim);
      write_offsets(group, '{mask});
      needed[k + 1] = offset_queue.size();
    end
    for (int anchor = 0; anchor < SLICES * ANCHORS; anchor++) every_anchor.push_back(anchor);
    write_offsets(every_anchor, '{mask});
    queued = offset_queue.size();
    ghosts_quiet_offsets();
    axi.read_all();

    // Their mask alone takes part. Offsets go on while the mask write unit holds the row.
    axi.write_mask(0, mask);
    source.masks[0] = mask;
    flush_offsets(needed[0] - (queued - offset_queue.size()));
    while (model.top.mask_held && offset_queue.size() != 0) flush_offsets(1);
    set_config(1, 0);
    base = next_base(3);

    // a chain in one pass: the middle candidate is a ghost of the first and no longer removes the third
    source.add_track(mask, 40, (base + GROUP + 2) % ORBIT);
    source.add_track(mask, 41, (base + GROUP + 3) % ORBIT);
    source.add_track(mask, 42, (base + GROUP + 2) % ORBIT, 1);

    // a full pass leaves out better candidates at its last phase, beside worse ones at the next first phase
    if (cross_edge) begin
      for (int i = 0; i < GROUP; i++) source.add_track(mask, fillers[i], (base + 1 + i % (GROUP - 2)) % ORBIT);
      source.add_track(mask, 22, (base + GROUP - 1) % ORBIT);
      source.add_track(mask, 30, (base + GROUP - 1) % ORBIT);
      source.add_track(mask, 22, (base + GROUP) % ORBIT, 3);
      source.add_track(mask, 31, (base + GROUP) % ORBIT, 0);
    end

    // the pass after leaves out a better candidate at its first phase, beside a worse one at the last phase before
    if (PHASES == GROUP) begin
      for (int i = 0; i < GROUP; i++) source.add_track(mask, blockers[i], (base + 2 * GROUP) % ORBIT);
      source.add_track(mask, 20, (base + 2 * GROUP) % ORBIT);
      source.add_track(mask, 21, (base + 2 * GROUP - 1) % ORBIT, 2);
    end

    // A sent candidate at the last phase removes the next pass's candidates on its own and both
    // neighbouring anchors, so that together the three pairs of passes remove one on every anchor.
    // Each pair's tracks are placed once their offsets are written, before their first hit is due.
    first_bin = DRIFT_BINS;
    for (int b = 0; b < MASK_BITS; b++) if (mask[b] && b % DRIFT_BINS < first_bin) first_bin = b % DRIFT_BINS;
    edge_base = (base + 3 * GROUP) % ORBIT;
    for (int k = 0; k < 3; k++) begin
      int time_zero;
      flush_offsets(needed[k + 1] - (queued - offset_queue.size()));
      time_zero = (edge_base + k * GROUP + GROUP - 1) % ORBIT;
      if (!cross_edge) continue;
      if (source.cycle_of((time_zero + first_bin) % ORBIT, 0) <= vif.cycle)
        tsf_bench_log::error($sformatf("senders at crossing %0d placed after their first hit was due", time_zero));
      foreach (senders[k][i]) begin
        source.add_track(mask, senders[k][i], time_zero);
        for (int victim = senders[k][i] - 1; victim <= senders[k][i] + 1; victim++)
          if (victim >= 0 && victim < SLICES * ANCHORS && !(k == 2 && victim == 62 && senders[k][i] == 63))
            source.add_track(mask, victim, (edge_base + (k + 1) * GROUP) % ORBIT);
      end
    end
    flush_offsets();
    drain();

    model_holds(base, 40, GROUP + 2, 1, 1, "first of a chain in one pass");
    model_holds(base, 41, GROUP + 3, 1, 0, "ghost in the middle of the chain");
    model_holds(base, 42, GROUP + 2, 0, 1, "third of the chain, beside the ghost only");
    if (cross_edge) begin
      model_holds(base, 22, GROUP - 1, 1, 0, "better candidate left out by a full pass");
      model_holds(base, 30, GROUP - 1, 1, 0, "better candidate left out by a full pass, beside");
      model_holds(base, 22, GROUP, 0, 1, "worse candidate after the full pass, same anchor");
      model_holds(base, 31, GROUP, 0, 1, "worse candidate after the full pass, adjacent anchor");
    end
    if (PHASES == GROUP) begin
      model_holds(base, 20, 2 * GROUP, 1, 0, "better candidate left out by the full pass after");
      model_holds(base, 21, 2 * GROUP - 1, 0, 1, "worse candidate before that full pass");
    end
    if (cross_edge) begin
      for (int k = 0; k < 3; k++)
        foreach (senders[k][i]) begin
          model_holds(edge_base, senders[k][i], k * GROUP + GROUP - 1, 1, 1, "sent candidate at the last phase");
          for (int victim = senders[k][i] - 1; victim <= senders[k][i] + 1; victim++)
            if (victim >= 0 && victim < SLICES * ANCHORS && !(k == 2 && victim == 62 && senders[k][i] == 63))
              model_removes((edge_base + (k + 1) * GROUP) % ORBIT, victim, "next pass's candidate beside a sent one");
        end
    end
  endtask

  // the model decided a candidate at this time zero and anchor to be a ghost
  function void model_removes(int time_zero, int anchor, string what);
    bit found;
    found = 0;
    foreach (model.top.ghosts[i])
      if (model.top.ghosts[i].xing == time_zero && model.top.ghosts[i].anchor == anchor) found = 1;
    holds_checked++;
    if (!found) tsf_bench_log::error($sformatf("%s: the model did not remove anchor %0d at crossing %0d", what, anchor, time_zero));
  endfunction

  // register map, responses, byte strobes and ordering
  task automatic registers();
    bit [31:0] data;
    bit [MASK_BITS-1:0] mask;
    int anchors[$];
    int base;
    bit [11:0] unlisted[] = '{12'h00c, 12'h024, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h060, 12'h100, 12'hffc};
    power_up(50);
    axi.read_all();

    // full words and unused bits; bits 1:0 of the address are ignored
    foreach (axi.register_addresses[i]) axi.write_check(axi.register_addresses[i], 32'hffff_ffff);
    axi.read_all();
    foreach (axi.register_addresses[i]) axi.write_check(axi.register_addresses[i] | 12'h003, $urandom);
    foreach (axi.register_addresses[i]) axi.read_quiet(axi.register_addresses[i] | 12'h002);
    axi.write_check(12'h000, 0);
    axi.write_check(12'h004, 0);

    // tracks, and an offset used from the cycle after its response
    anchors = '{9, 24, 38, 55};
    mask = single_mask();
    write_offsets(anchors, '{mask});
    load_masks(0, '{mask});
    set_config(1, 0);
    base = next_base(6);
    for (int i = 0; i < 4; i++) begin
      int layer;
      int bin;
      int cell_number;
      source.add_track(mask, anchors[i], (base + 2 * i) % ORBIT, 1);
      layer = 1;
      bin = 0;
      for (int b = 0; b < 32; b++) if (mask[32 * layer + b]) bin = b;
      cell_number = anchors[i] + layer_offset(layer) - OVERLAP + bin / 16;
      axi.write_check(12'h030, 64 * layer + cell_number);
      axi.write_check(12'h034, 32 * (i + 1) + $urandom % 32);
      stimulus.present_now(cell_number / SLICE_CELLS, source.hit_word(layer, cell_number, (base + 2 * i + bin % 16) % ORBIT));
    end

    // The checks below run while the tracks' hits age out, because none of them changes a setting that
    // a pass reads. The byte strobe writes must have no effect, and the offsets still to be written are
    // of window wires that no hit uses.

    // unlisted addresses
    foreach (unlisted[i]) begin
      axi.write_check(unlisted[i], $urandom);
      axi.read_check(unlisted[i], data);
    end
    axi.read_check(12'h020, data);

    // byte strobes other than all four
    for (int s = 0; s < 15; s++) begin
      axi.write_check(12'h010, $urandom, 4'(s));
      axi.write_check(12'h030, $urandom, 4'(s));
      axi.write_check(12'h020, {12'b0, 4'b1111, 8'b0, 8'd3}, 4'(s));
    end
    axi.read_all();

    // write first when both arrive together
    for (int i = 0; i < 4; i++) begin
      bit [31:0] value;
      value = $urandom;
      fork
        axi.write_check(12'h018, value);
        begin
          axi.to_early();
          vif.s_axi_arvalid = 1;
          vif.s_axi_araddr = 12'h018;
          do axi.to_late(); while (vif.s_axi_arready !== 1'b1);
          axi.to_early();
          vif.s_axi_arvalid = 0;
          do axi.to_late(); while (vif.s_axi_rvalid !== 1'b1);
          if (vif.s_axi_rdata !== value) tsf_bench_log::error("a read presented with a write was served first");
        end
      join
    end

    // address before data, and slow response acceptance
    axi.data_lag = 3;
    axi.write_check(12'h014, 32'h1234_5678);
    axi.data_lag = 0;
    axi.response_lag = 4;
    axi.write_check(12'h01c, 32'h8765_4321);
    axi.read_check(12'h014, data);
    axi.read_check(12'h041, data);
    axi.response_lag = 0;

    // calibration readback
    write_offsets(anchors);
    flush_offsets();
    for (int w = 0; w < 256; w += 17) begin
      axi.write_check(12'h030, w);
      axi.read_check(12'h034, data);
    end
    drain();

    for (int i = 0; i < 4; i++) model_holds(base, anchors[i], 2 * i, 1, 1, "track whose offset was written just before its hit", 0);
  endtask

  // New offset in the first cycle (Parula-TSF interface, AXI4-Lite behaviour, Requests that meet),
  // for each of the wires. The hit's corrected time is placed exactly at the start of a crossing
  // 64 past the row being read when the hit leaves its queue, so it is dropped as DROP_BEYOND, and any
  // larger old offset moves it into the write range. Where the old offset is known and smaller, the hit
  // is placed at the end of a crossing 63 past the row instead, so it is written and the old offset
  // moves it beyond. An unknown old offset is taken as the larger, as it is from the all-ones start of
  // the sign-off runs.
  int beyond_expected;

  // the cycle in which a hit presented in the coming cycle leaves the stream's queue
  function longint first_cycle_test(int stream);
    longint at;
    int ahead;
    ahead = model.aligner.queues[stream].size();
    at = vif.cycle + 1;
    while (ahead > 0 || (model.aligner.phase + at - vif.cycle) % XING_CYCLES == 1) begin
      if ((model.aligner.phase + at - vif.cycle) % XING_CYCLES != 1) ahead--;
      at++;
    end
    return at;
  endfunction

  task automatic first_cycle_offsets(int wires[$]);
    foreach (wires[i]) begin
      int wire_number;
      int value;
      bit below;
      int cell_number;
      int stream;
      int stamp;
      wire_number = wires[i];
      value = $urandom % 1023;
      if (model.aligner.offset_known[wire_number] && model.aligner.offsets[wire_number] == value)
        value = (value + 512) % 1023;
      below = !model.aligner.offset_known[wire_number] || model.aligner.offsets[wire_number] > value;
      cell_number = wire_number % 64;
      stream = cell_number / SLICE_CELLS;
      axi.write_wire_offset(wire_number, value);

      // A hit that the stimulus drives on the stream in this cycle goes one cycle later, behind this
      // one, so that none is lost, and it is counted once.
      if (vif.hit_valid[stream]) begin
        stimulus.schedule(stream, vif.cycle + 2, vif.hit_data[32 * stream +: 32]);
        stimulus.presented--;
      end
      stamp = (xing_at(first_cycle_test(stream)) - MAP_LATENCY + (below ? 64 : 63) + ORBIT) % ORBIT;
      stimulus.present_now(stream, {2'(wire_number / 64), 6'(cell_number), 12'(stamp), 12'(below ? value : value + 31)});
      beyond_expected += below ? 1 : 0;
    end
  endtask

  // the wires of one cell parity, in order
  function void cell_parity_wires(int parity, output int wires[$]);
    wires.delete();
    for (int w = parity; w < 256; w += 2) wires.push_back(w);
  endfunction

  // every fourth wire from first up to last, as read_offsets reads them
  task automatic core_reset_readback(int first, int last);
    bit [31:0] data;
    for (int w = first; w < last; w += 4) begin
      axi.write_check(12'h030, w);
      axi.read_check(12'h034, data);
    end
  endtask

  // Two hits on every wire after the last core reset, each placed by the offset that the model holds.
  // The first ends in the row being read, so it is late unless the block's offset has fallen. The
  // second starts the crossing 64 past that row, so it is beyond unless the offset has risen. A changed
  // offset thus lowers DROP_LATE or DROP_BEYOND below the model's count, and never raises either, so
  // two changed wires cannot cancel.
  task automatic offset_survival();
    int sent[SLICES];
    int late_before;
    int beyond_before;
    bit [31:0] late;
    bit [31:0] beyond;
    late_before = model.aligner.counters[tsf_aligner_model::DROP_LATE];
    beyond_before = model.aligner.counters[tsf_aligner_model::DROP_BEYOND];
    foreach (sent[k]) sent[k] = 0;

    // one hit a cycle on each stream, only where it leaves the queue in the cycle that it arrives
    while (sent.sum() < 2 * 256) begin
      @(vif.driven);
      for (int k = 0; k < SLICES; k++) begin
        int wire_number;
        int value;
        bit rising;
        int stamp;
        if (sent[k] == 2 * 256 / SLICES || vif.hit_valid[k] || first_cycle_test(k) != vif.cycle + 1) continue;
        wire_number = 64 * (sent[k] / 2 % LAYERS) + SLICE_CELLS * k + sent[k] / 8;
        value = model.aligner.offsets[wire_number];
        rising = sent[k] % 2;
        stamp = (xing_at(vif.cycle + 1) - MAP_LATENCY + (rising ? 64 : 0) + ORBIT) % ORBIT;
        stimulus.present_now(k, {8'(wire_number), 12'(stamp), 12'(rising ? value : value + 31)});
        sent[k]++;
      end
    end

    // the model must count every hit as placed before the block's counters are compared with it
    cycles(10);
    if (model.aligner.counters[tsf_aligner_model::DROP_LATE] != late_before + 256 ||
        model.aligner.counters[tsf_aligner_model::DROP_BEYOND] != beyond_before + 256)
      tsf_bench_log::error($sformatf("offset survival: the model counts %0d late and %0d beyond of 256 each",
                                     model.aligner.counters[tsf_aligner_model::DROP_LATE] - late_before,
                                     model.aligner.counters[tsf_aligner_model::DROP_BEYOND] - beyond_before));
    axi.read_check(12'h040, late);
    axi.read_check(12'h044, beyond);
    if (late[15:0] != model.aligner.counters[tsf_aligner_model::DROP_LATE] ||
        beyond[15:0] != model.aligner.counters[tsf_aligner_model::DROP_BEYOND])
      tsf_bench_log::error($sformatf("offset survival: DROP_LATE %0d and DROP_BEYOND %0d, the model %0d and %0d, so a core reset changed a calibration offset",
                                     late[15:0], beyond[15:0], model.aligner.counters[tsf_aligner_model::DROP_LATE],
                                     model.aligner.counters[tsf_aligner_model::DROP_BEYOND]));
  endtask

  // R1: core reset alone in mid-traffic, after an odd and an even number of transfers
  task automatic core_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit finished;
    longint last_low;
    set_config(9, 0);

    // The second round starts with the traffic of the first round's last passes in flight, so one
    // pass brings it as deep into the traffic as four do for the first. The units part's closing
    // reads and count run beside the first four.
    for (int round = 0; round < 2; round++) begin
      source.traffic = 1;
      if (round == 0)
        fork
          passes(4);
          units_close();
        join
      else
        passes(1);
      // every counter above zero before the reset, so that its clear is seen
      begin
        longint strobe_cycle;
        int number;
        stimulus.next_strobe(strobe_cycle, number);
        stimulus.force_strobe(strobe_cycle, -1);
        stimulus.force_strobe(strobe_cycle + XING_CYCLES + 5, number);
        for (int c = 0; c < 5 * XING_CYCLES; c++) stimulus.schedule(3, vif.cycle + 2 + c, filler(3, c));
        stimulus.schedule(0, vif.cycle + 3, source.hit_word(1, 5, (model.aligner.xing + ORBIT - 30) % ORBIT));
        stimulus.schedule(1, vif.cycle + 4, source.hit_word(2, 20, (model.aligner.xing + 100) % ORBIT));
        stimulus.schedule(2, vif.cycle + 5, source.hit_word(0, 60, model.aligner.xing));
        cycles(6 * XING_CYCLES);
      end

      // an odd number of transfers before the first reset, an even one before the second
      axi.write_check(12'h000, 1 - round);
      if (axi.completed % 2 != round) axi.read_quiet(12'h004);
      axi.write_check(12'h010, 32'hc0de_0000 + round);

      // hits in every reset cycle and in the first cycle after it, and a transfer there too
      @(vif.driven);
      vif.rst_n = 0;
      stimulus.flush();
      repeat (12) begin
        @(vif.driven);
        reset_hits();
      end
      release_core(round == 0, 1);
      reset_hits();
      if (round == 0) axi.write_check(12'h030, 77, 4'hf, 1);
      else axi.read_check(12'h010, data, 1);
      axi.read_all();

      // hits before the alignment count as DROP_UNALIGNED
      for (int c = 0; c < 6; c++) stimulus.schedule(c % SLICES, vif.cycle + 5 + 7 * c, source.hit_word(c % 4, 16 * (c % 4) + 7, 100));
      wait_aligned();

      // half of the table's last quarter read back after each reset, which must leave it as it was
      fork
        passes(3);
        core_reset_readback(3 + 128 * round, 128 * (round + 1));
      join
      axi.read_all();
      set_config(9, 0);
    end

    // A write open when the core reset begins ends with SLVERR and no effect, unless answered before.
    // One answered in the reset's first cycle may go either way, and writes wire_number if OKAY. One
    // accepted after the reset writes wire 0, since the reset cleared CAL_INDEX.
    source.traffic = 0;
    for (int delay = 0; delay < 12; delay++) begin
      int wire_number;
      int outcome;
      longint reset_start;
      wire_number = 200 + delay;
      axi.write_check(12'h030, wire_number);
      fork
        axi.write(12'h034, 32'(100 + delay), 4'hf, response, finished);
        begin
          cycles(delay);
          vif.rst_n = 0;
          cycles(6);
          release_core(delay % 2);
        end
      join
      reset_start = model.reset_starts[$];
      outcome = model.reset_outcome(axi.accept_cycle, axi.answer_cycle - 1);
      tsf_bench_log::info($sformatf("core reset from cycle %0d: write accepted %0d answered from %0d response %b",
                                    reset_start, axi.accept_cycle, axi.answer_cycle - 1, response));
      if (!finished) begin
        tsf_bench_log::error("a write open at a core reset got no response");
      end else if (response == 2'b00) begin
        if (axi.accept_cycle >= reset_start) void'(model.top.write(12'h034, 32'(100 + delay), 4'hf));
        else model.aligner.write_offset(wire_number, 100 + delay);
        if (outcome == 1)
          tsf_bench_log::error($sformatf("a write open when the core reset began in cycle %0d was answered OKAY from %0d",
                                         reset_start, axi.answer_cycle - 1));
      end else if (response == 2'b10) begin
        if (outcome == 0 && axi.accept_cycle >= reset_start)
          tsf_bench_log::error("a write accepted after a core reset was refused");
        if (outcome == 0 && axi.accept_cycle < reset_start)
          tsf_bench_log::error("a write answered before a core reset was refused");
      end else begin
        tsf_bench_log::error($sformatf("a write open at a core reset ended with %b", response));
      end
      axi.write_check(12'h030, wire_number);
      axi.read_check(12'h034, data);
    end
    reset_pairs(last_low);
    reset_start_transfers(last_low);
    restart_strobes(last_low);
    wait_aligned();
    offset_survival();
    axi.read_all();
  endtask

  // axi_rst_n low at an axi_clk edge E, and at E-2 too for two edges, and rst_n low at length edges
  // from E+start. Returns after the later of E+2 and the last of them, with both high.
  task automatic reset_pair(int start, int length, int axi_edges, output longint last_low);
    int last;
    last = (start + length - 1 > 2) ? start + length - 1 : 2;
    axi.to_early();
    for (int edge_index = -3; edge_index <= last; edge_index++) begin
      vif.rst_n = !(edge_index >= start && edge_index < start + length);
      vif.axi_rst_n = !(edge_index <= 0 && edge_index > -2 * axi_edges);
      if (!vif.rst_n) last_low = vif.cycle + 1;
      @(vif.driven);
    end
    vif.rst_n = 1;
    vif.axi_rst_n = 1;
  endtask

  function string edge_name(int offset);
    if (offset < 0) return $sformatf("E-%0d", -offset);
    if (offset > 0) return $sformatf("E+%0d", offset);
    return "E";
  endfunction

  // Both resets with rst_n low up to two clk edges after axi_rst_n
  //
  // Each case sets the handshake toggles by an odd or an even number of transfers since both resets
  // last met, the last one a write of THRESHOLD4. It then holds axi_rst_n low at an axi_clk edge E, or
  // at E-2 and E, and rst_n low for one or two edges from E-1, E, E+1 or E+2, so that the two resets
  // meet or follow one another. Both reset registers show reset in one cycle where rst_n is low at an
  // edge where axi_rst_n is low or at the edge before. The first transfer after them, a read of
  // CONTROL or a write followed by that read, must be answered within the shortened time-out, and
  // CONTROL must read 0, so no write was repeated. Strobes stay off, since the resets come closer
  // together than the aligner's wait, and last_low gives the last edge at which rst_n was low.
  task automatic reset_pairs(output longint last_low);
    bit [31:0] data;
    int carried;
    int cases;
    int together_cases;
    int odd_cases;
    int served;
    int timeout;
    timeout = axi.timeout;
    axi.timeout = 40;
    stimulus.strobes_on = 0;

    // both resets over one axi_clk period, from which the toggles count
    reset_pair(0, 2, 1, last_low);
    carried = 0;
    cases = 0;
    together_cases = 0;
    odd_cases = 0;
    served = 0;
    for (int odd = 1; odd >= 0; odd--)
      for (int start = -1; start <= 2; start++)
        for (int length = 1; length <= 2; length++)
          for (int write_after = 0; write_after < 2; write_after++) begin
            bit together;
            int axi_edges;
            int errors_before;
            string what;
            if (write_after && (start < 0 || start > 1)) continue;
            axi_edges = 1 + write_after;
            errors_before = tsf_bench_log::errors;

            // transfers since both resets last met
            if ((carried + 1) % 2 != odd) begin
              axi.read_quiet(12'h004);
              carried++;
            end
            axi.write_check(12'h000, 1);
            carried++;

            together = 0;
            for (int a = 0; a < axi_edges; a++)
              for (int e = start; e < start + length; e++)
                if (e == -2 * a || e == -2 * a - 1) together = 1;
            what = $sformatf("transfer count %0d, rst_n low at %s", carried, edge_name(start));
            if (length > 1) what = {what, " and ", edge_name(start + 1)};
            what = {what, ", axi_rst_n low at ", edge_name(0)};
            if (axi_edges > 1) what = {what, " and ", edge_name(-2)};
            reset_pair(start, length, axi_edges, last_low);
            tsf_bench_log::info($sformatf("reset pair: %s, together %0d", what, together));
            cases++;
            together_cases += together;
            odd_cases += together && odd;

            // the first transfer after both resets
            if (write_after) begin
              axi.write_check(12'h030, 32'(cases), 4'hf, 1);
              axi.read_check(12'h000, data);
            end else begin
              axi.read_check(12'h000, data, 1);
            end
            carried = (together ? 0 : carried) + 1 + write_after;
            if (tsf_bench_log::errors == errors_before) begin
              served++;
            end else begin
              // both resets over a whole period again, so that the next case counts from equal toggles
              tsf_bench_log::error($sformatf("reset pair: %s: the first transfer after it failed", what));
              reset_pair(0, 2, 1, last_low);
              carried = 0;
            end
          end
    $display("reset pairs: %0d cases (%0d with both resets meeting, %0d of them after an odd number of transfers), %0d served after the resets",
             cases, together_cases, odd_cases, served);
    axi.timeout = timeout;
  endtask

  // Transfers at the start of a core reset
  //
  // With the port free, a read of CAL_OFFSET or a write to it is first presented in the axi_clk cycle
  // that ends at an axi_clk edge E, with rst_n low from E or from E+1 for one to five edges. CAL_INDEX
  // points at a wire other than wire 0, which the core reset selects. The master's checks derive
  // each transfer's outcome from the cycles of its acceptance and answer and the core resets that the
  // model's reset register shows, and the scoreboard checks that no ready is high in any of their
  // cycles. After a write, both wires are read back. Strobes stay off, as for the reset pairs.
  task automatic reset_start_transfers(output longint last_low);
    int cases;
    int served;
    int refused;
    int checked;
    checked = scoreboard.reset_cycles_checked;
    cases = 0;
    served = 0;
    refused = 0;

    // One loop over the cases, because the simulator lost the counts that nested loops with waits made.
    for (int i = 0; i < 20; i++) begin
      int outcome;
      reset_start_case(232 + i, i / 10, 1 + i / 2 % 5, i % 2, outcome, last_low);
      cases++;
      if (outcome == 0) served++;
      if (outcome == 1) refused++;
    end
    $display("reset starts: %0d transfers presented in the axi_clk cycle before a core reset, with rst_n low from E or E+1 for 1 to 5 edges, %0d due to be served after the reset and %0d refused, ready checked in %0d cycles of core reset",
             cases, served, refused, scoreboard.reset_cycles_checked - checked);
  endtask

  // One transfer of reset_start_transfers, with its outcome as the interface gives it, or -1 where it
  // did not end
  task automatic reset_start_case(int wire_number, int start, int length, bit write_case, output int outcome,
                                  output longint last_low);
    bit [31:0] data;
    int value;
    int completed;
    longint edge_e;
    bit met;
    outcome = -1;
    value = (300 + 29 * wire_number) % 1000;
    while (value == model.aligner.offsets[0] || value == model.aligner.offsets[wire_number]) value++;
    axi.write_check(12'h030, wire_number);
    completed = axi.completed;

    // presented from the clk cycle after the axi_clk edge E-2
    axi.to_early();
    edge_e = vif.cycle + 2;
    fork
      if (write_case) axi.write_check(12'h034, value, 4'hf, 1);
      else axi.read_check(12'h034, data, 1);
      begin
        while (vif.cycle + 1 < edge_e + start) @(vif.driven);
        vif.rst_n = 0;
        repeat (length) @(vif.driven);
        vif.rst_n = 1;
      end
    join
    last_low = edge_e + start + length - 1;

    met = 0;
    foreach (model.reset_starts[i])
      if (model.reset_starts[i] > edge_e && model.reset_starts[i] <= edge_e + 3) met = 1;
    if (!met)
      tsf_bench_log::error($sformatf("reset starts: the model shows no core reset from cycle %0d to %0d", edge_e + 1, edge_e + 3));
    if (axi.completed != completed + 1) return;
    outcome = model.reset_outcome(axi.accept_cycle, axi.answer_cycle - 1);
    tsf_bench_log::info($sformatf("reset starts: %s, E %0d, rst_n low at %0d edges from E+%0d, accepted %0d, answered from %0d",
                                  write_case ? "write" : "read", edge_e, length, start, axi.accept_cycle, axi.answer_cycle - 1));

    // the write's effect, or none, on both wires
    if (write_case) begin
      axi.read_check(12'h034, data);
      axi.write_check(12'h030, wire_number);
      axi.read_check(12'h034, data);
    end
  endtask

  // R1: the compare units, then each reset alone in mid-traffic. The units part writes the rows and the
  // calibration table that the core reset's traffic uses, and runs the AXI reset's part and most of the
  // table's readback beside its passes, since neither touches the core. The core resets come last, once
  // DROP_BEYOND has been read. A core reset leaves the rows and the table as they are, which the traffic
  // after each one, the readback of the table's last quarter and the hits on every wire after the last
  // one show.
  task automatic resets_units();
    power_up(700);
    unit_masks();
    units();
    core_reset();
  endtask

  // R1: AXI reset alone in mid-traffic, and at each cycle of an open write
  task automatic axi_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit finished;

    for (int round = 0; round < 2; round++) begin
      passes(2);
      if (axi.completed % 2 != round) axi.read_quiet(12'h000);
      axi.write_check(12'h010, 32'hfeed_0000 + round);
      axi.to_early();
      vif.axi_rst_n = 0;
      repeat (3 + round) axi.to_early();
      vif.axi_rst_n = 1;
      if (round == 0) axi.write_check(12'h01c, 32'h0bad_cafe, 4'hf, 1);
      else axi.read_check(12'h010, data, 1);
      axi.read_all();
      passes(1);
      axi.read_all();
    end

    // reset at each cycle of an open write: the write may stand or not, and is never repeated
    for (int delay = 0; delay < 16; delay++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      old_value = model.top.mask_data[2];
      new_value = 32'h7000_0000 + delay;
      fork
        axi.write(12'h018, new_value, 4'hf, response, finished);
        begin
          axi.to_early();
          repeat (delay) axi.to_early();
          vif.axi_rst_n = 0;
          axi.to_early();
          vif.axi_rst_n = 1;
        end
      join
      if (finished) begin
        if (response != model.top.write(12'h018, new_value, 4'hf))
          tsf_bench_log::error("wrong response to a write answered before an AXI reset");
      end else begin
        bit [1:0] read_response;
        axi.read(12'h018, read_response, data, finished, 1);
        if (data == new_value) model.top.mask_data[2] = new_value;
        else if (data != old_value) tsf_bench_log::error($sformatf("MASK_DATA2 reads 0x%08x after an AXI reset", data));
      end
      axi.write_check(12'h018, 32'h0600_0000 + delay);
      axi.read_quiet(12'h018);
      cycles(40);
      axi.read_quiet(12'h018);
    end
  endtask

  // rows below the mask count of the units run
  localparam int UNIT_ROWS = 8;

  // one bin a layer, away from both ends, on wire 1 in layers 0 and 2 and on wire 0 in layers 1 and 3
  function bit [MASK_BITS-1:0] unit_pattern();
    bit [MASK_BITS-1:0] mask;
    mask = '0;
    for (int layer = 0; layer < LAYERS; layer++)
      mask[32 * layer + 16 * (1 - layer % 2) + 1 + $urandom % (DRIFT_BINS - 2)] = 1;
    return mask;
  endfunction

  // the bin of a layer in a pattern of the units run, or -1 where it has none
  function int unit_bin(bit [MASK_BITS-1:0] pattern, int layer);
    for (int d = 0; d < DRIFT_BINS; d++)
      if (pattern[32 * layer + 16 * (1 - layer % 2) + d]) return d;
    return -1;
  endfunction

  // the most layers that a row matches in a window of these hits, from 32 crossings before the pass's
  // base, and the first phase and row that match them, as the slice chooses
  function void anchor_best(int row_bins[UNIT_ROWS][LAYERS], bit [95:0] hits[LAYERS], output int best_layers,
                            output int best_phase, output int best_row);
    best_layers = 0;
    best_phase = 0;
    best_row = 0;
    for (int p = 0; p < PHASES; p++)
      for (int r = 0; r < UNIT_ROWS; r++) begin
        int layers;
        layers = 0;
        for (int layer = 0; layer < LAYERS; layer++)
          if (row_bins[r][layer] >= 0 && hits[layer][32 + p + row_bins[r][layer]]) layers++;
        if (layers >= 3 && layers > best_layers) begin
          best_layers = layers;
          best_phase = p;
          best_row = r;
        end
      end
  endfunction

  // Whatever kinds of track the passes before and after put on an anchor, the rows give it the intended
  // result of its own pass: the case's row at the case's phase, or no candidate under the other pattern.
  // This covers a stretch of passes, in which the slice turns one phase further a pass. With more phases
  // than a group, tracks on a time zero that two passes test are left to the rules of meets_before.
  function bit settles(bit [MASK_BITS-1:0] rows[$]);
    int row_bins[UNIT_ROWS][LAYERS];
    int pattern_bins[3][LAYERS];
    foreach (row_bins[r, layer]) row_bins[r][layer] = unit_bin(rows[r], layer);
    for (int layer = 0; layer < LAYERS; layer++) begin
      pattern_bins[0][layer] = unit_bin(other, layer);
      pattern_bins[1][layer] = unit_bin(family[0], layer);
      pattern_bins[2][layer] = unit_bin(family[1], layer);
    end

    for (int x = 0; x < 2; x++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int kinds = 0; kinds < 3 ** 5; kinds++) begin
          bit [95:0] hits[LAYERS];
          bit shared;
          int kind;
          int best_layers;
          int best_phase;
          int best_row;
          int weight;
          foreach (hits[layer]) hits[layer] = '0;
          shared = 0;
          weight = 1;

          // kinds of track in the two passes before, in this one and in the two after, a digit each: 0 the
          // other pattern, 1 four layers, 2 three layers; hits by layer, from 32 crossings before the base
          for (int m = -2; m <= 2; m++) begin
            int at;
            int time_zero;
            int missing;
            kind = kinds / weight % 3;
            weight *= 3;
            at = (phase - m + PHASES) % PHASES;
            time_zero = GROUP * m + at;
            if (at >= GROUP || at < PHASES - GROUP) shared = 1;
            missing = (kind == 2) ? (x ? 0 : 3) : -1;
            foreach (hits[layer]) begin
              int bin;
              bin = pattern_bins[(kind == 0) ? 0 : 1 + x][layer];
              if (layer != missing) hits[layer][32 + time_zero + bin] = 1;
              if (kind == 1 && beside_earlier(at) && layer != 3) hits[layer][31 + time_zero + bin] = 1;
            end
          end
          if (shared) continue;

          anchor_best(row_bins, hits, best_layers, best_phase, best_row);
          kind = kinds / 9 % 3;
          if (kind == 0 && best_layers != 0) return 0;
          if (kind == 1 && !(best_layers == 4 && best_phase == phase && best_row == 3 * x + 2)) return 0;
          if (kind == 2 && !(best_layers == 3 && best_phase == phase && best_row == 3 * x + 1)) return 0;
        end
    return 1;
  endfunction

  // the two families and the other pattern into rows 0 to 8
  //
  // All three keep layers 0 and 2 on wire 1 and layers 1 and 3 on wire 0. The window of anchor 0 has no
  // wire 0 in layers 0 and 2, and that of anchor 63 no wire 1 in layers 1 and 3, so the tracks there keep
  // all their layers. A track on a neighbouring anchor then lies on the other wire of every layer of the
  // window and meets no row, so tracks on neighbouring anchors never add up. The patterns are drawn
  // until settles holds for them.
  task automatic unit_masks();
    int wires[$];
    bit [MASK_BITS-1:0] two;
    bit [MASK_BITS-1:0] rows[$];
    do begin
      family[0] = unit_pattern();
      family[1] = unit_pattern();
      other = unit_pattern();
      two = other & {64'b0, {2{32'hffff_ffff}}};
      rows = '{two, family[0] & {32'b0, {3{32'hffff_ffff}}}, family[0], family[0],
               family[1] & {{3{32'hffff_ffff}}, 32'b0}, family[1], family[1], two, other};
    end while (!settles(rows));

    // The even cells' wires go first, while the masks wait for their passes, since every track of the
    // first stretch of passes lies on an even cell. Each offset is checked from its first cycle, and the
    // odd cells follow beside those passes.
    cell_parity_wires(0, wires);
    beyond_expected = model.aligner.counters[tsf_aligner_model::DROP_BEYOND];
    foreach (rows[i]) begin
      axi.write_mask(i, rows[i]);
      source.masks[i] = rows[i];
      first_cycle_offsets(wires[14 * i : 14 * i + 13]);
    end
    first_cycle_offsets(wires[14 * rows.size():$]);
    axi.wait_mask_idle();
  endtask

  // The odd cells' wires, which no track of the first stretch uses, are written while its passes run.
  // The beyond hits of stream k use cell 16k + j of layer j mod 4, so they start once those wires are
  // written, and every one of them counts as DROP_BEYOND beside the first-cycle hits.
  task automatic unit_offsets();
    bit [31:0] data;
    int wires[$];
    int beyond_wires[$];
    int other_wires[$];
    int beyond_start;
    int expected;
    cell_parity_wires(1, wires);
    foreach (wires[i])
      if (wires[i] / 64 == wires[i] % 4) beyond_wires.push_back(wires[i]);
      else other_wires.push_back(wires[i]);
    first_cycle_offsets(beyond_wires);
    beyond_start = source.beyond_hits;
    source.beyond_fill = 1;
    first_cycle_offsets(other_wires);

    // DROP_BEYOND read while the beyond hits pause
    source.beyond_fill = 0;
    cycles(10);
    axi.read_check(12'h044, data);
    expected = beyond_expected + source.beyond_hits - beyond_start;
    if (model.aligner.counters[tsf_aligner_model::DROP_BEYOND] != expected)
      tsf_bench_log::error($sformatf("first-cycle offsets: the model's DROP_BEYOND is %0d, not %0d",
                                     model.aligner.counters[tsf_aligner_model::DROP_BEYOND], expected));
    source.beyond_fill = 1;
  endtask

  // cases of the units run by number, from the first pending to those whose pass the model has reported
  int pending_cases[$];
  int driven_cases[$][6];
  int reported_cases[$][2];
  int cases_again;
  int units_total;
  int units_driven;

  // case tracks of the last pass driven: anchor, time zero and layers
  int placed_tracks[$][3];
  int placed_base;

  // a case: a compare unit, by slice, phase and local anchor, and the kind of its track (1 for four layers)
  function int unit_case(int slice, int phase, int anchor, bit four);
    return ((slice * PHASES + phase) * ANCHORS + anchor) * 2 + four;
  endfunction

  function void case_fields(int number, output int slice, output int phase, output int anchor, output bit four);
    four = number % 2;
    anchor = (number / 2) % ANCHORS;
    phase = (number / (2 * ANCHORS)) % PHASES;
    slice = number / (2 * ANCHORS * PHASES);
  endfunction

  // the rotation of a pass that puts the case's anchor at its phase
  function int case_rotation(int number);
    int slice;
    int phase;
    int anchor;
    bit four;
    case_fields(number, slice, phase, anchor, four);
    return (anchor / 2 + PHASES - phase) % PHASES;
  endfunction

  // Every case, in the order that the passes take them. A pass of one parity and rotation offers the same
  // 64 cases each time and drives seven of them, so its ninth pass leaves one. Within the 64 the slices
  // take turns, and slice rotation / span comes last, so that the cases left lie in different slices and
  // the last passes take one from each slice at once.
  function void order_cases();
    int span;
    span = (PHASES + SLICES - 1) / SLICES;
    pending_cases.delete();
    for (int parity = 0; parity < 2; parity++)
      for (int rotation = 0; rotation < PHASES; rotation++)
        for (int n = 0; n < SLICES * ANCHORS; n++) begin
          int slice;
          int k;
          slice = (rotation / span + 1 + n) % SLICES;
          k = (n / SLICES) % (ANCHORS / 2);
          pending_cases.push_back(unit_case(slice, (k + PHASES - rotation) % PHASES, parity + 2 * k,
                                            n / (SLICES * ANCHORS / 2)));
        end
  endfunction

  // a pending case of this parity, and of this slice and rotation unless they are -1
  function bit pending_at(int parity, int slice, int rotation);
    foreach (pending_cases[i])
      if ((pending_cases[i] / 2) % 2 == parity && (slice < 0 || pending_cases[i] / (2 * ANCHORS * PHASES) == slice) &&
          (rotation < 0 || case_rotation(pending_cases[i]) == rotation))
        return 1;
    return 0;
  endfunction

  // the rotation of the slice's first pending case of this parity, or the fallback
  function int first_rotation(int parity, int slice, int fallback);
    foreach (pending_cases[i])
      if ((pending_cases[i] / 2) % 2 == parity && pending_cases[i] / (2 * ANCHORS * PHASES) == slice)
        return case_rotation(pending_cases[i]);
    return fallback;
  endfunction

  // A four-layer track gets a three-layer candidate one phase earlier, unless the pass before also tests
  // that time zero, as it does with more phases than a group.
  function bit beside_earlier(int phase);
    return phase > 0 && phase > PHASES - GROUP;
  endfunction

  // A case here and a case of the pass before meet through the ghost rule when their anchors and time zeros
  // lie at most one apart. With more phases than a group, the pass before also tests this pass's first time
  // zero, and this pass its last one. A case there then must not share its anchor with one here, and a case
  // here at that time zero must be outdone there by the anchor's own case, or the pass before reports it.
  function bit meets_before(int base, int anchor, int phase, bit four);
    int needed;
    needed = (phase < PHASES - GROUP) ? 3 + four : 0;
    if ((base - placed_base + ORBIT) % ORBIT == GROUP)
      foreach (placed_tracks[i]) begin
        int apart;
        apart = (base + phase - placed_tracks[i][1] + ORBIT) % ORBIT;
        if (placed_tracks[i][0] - anchor inside {[-1:1]} && apart inside {0, 1, ORBIT - 1}) return 1;
        if (placed_tracks[i][0] == anchor && (placed_tracks[i][1] - base + ORBIT) % ORBIT < PHASES) return 1;
        if (placed_tracks[i][0] == anchor && placed_tracks[i][2] >= needed) needed = 0;
      end
    return needed != 0;
  endfunction

  // One pass at base: the first pending cases that it offers, one an anchor and one fewer than the slots,
  // so that a slot stays free for a wrong candidate. Every other anchor of the parity gets the other pattern.
  //
  // With more phases than a group, cases at the first time zero go first, since only a pass after a case
  // on their anchor can take them. Where the next pass, turning one phase further, would find such a case
  // pending, this pass drives a four-layer case on its anchor, a second time if need be.
  function void drive_pass(int base, int parity, int rotation[SLICES]);
    int chosen[SLICES][ANCHORS / 2];
    int left[$];
    int count;
    foreach (chosen[s, k]) chosen[s][k] = -1;
    count = 0;
    for (int first_time_zero = 1; first_time_zero >= 0; first_time_zero--)
      foreach (pending_cases[i]) begin
        int slice;
        int phase;
        int anchor;
        bit four;
        case_fields(pending_cases[i], slice, phase, anchor, four);
        if (count < SEGMENTS - 1 && (phase < PHASES - GROUP) == first_time_zero && anchor % 2 == parity &&
            case_rotation(pending_cases[i]) == rotation[slice] && chosen[slice][anchor / 2] < 0 &&
            !meets_before(base, SLICE_CELLS * slice + anchor, phase, four)) begin
          chosen[slice][anchor / 2] = pending_cases[i];
          count++;
        end
      end

    // four-layer cases on the anchors of first time zero cases of the next pass
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < ANCHORS / 2; k++) begin
        int phase;
        phase = (k + PHASES - rotation[s]) % PHASES;
        if (count < SEGMENTS - 1 && phase > 0 && phase <= PHASES - GROUP && chosen[s][k] < 0 &&
            (unit_case(s, phase - 1, parity + 2 * k, 0) inside {pending_cases} ||
             unit_case(s, phase - 1, parity + 2 * k, 1) inside {pending_cases}) &&
            !meets_before(base, SLICE_CELLS * s + parity + 2 * k, phase, 1)) begin
          chosen[s][k] = unit_case(s, phase, parity + 2 * k, 1);
          count++;
        end
      end

    foreach (pending_cases[i]) begin
      int slice;
      int phase;
      int anchor;
      bit four;
      case_fields(pending_cases[i], slice, phase, anchor, four);
      if (chosen[slice][anchor / 2] != pending_cases[i]) left.push_back(pending_cases[i]);
    end
    pending_cases = left;

    // tracks, and the cases that the model's report must hold
    placed_tracks.delete();
    placed_base = base;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < ANCHORS / 2; k++) begin
        int phase;
        int anchor;
        int number;
        phase = (k + PHASES - rotation[s]) % PHASES;
        anchor = SLICE_CELLS * s + parity + 2 * k;
        number = chosen[s][k];
        if (number < 0) begin
          source.add_track(other, anchor, (base + phase) % ORBIT, -1, 0, 1);
          continue;
        end
        if (number % 2) begin
          source.add_track(family[k % 2], anchor, (base + phase) % ORBIT, -1, 0, 1);
          if (beside_earlier(phase)) source.add_track(family[k % 2], anchor, (base + phase - 1) % ORBIT, 3, 0, 1);
          driven_cases.push_back('{base, number, anchor, phase, 1, 3 * (k % 2) + 2});
        end else begin
          source.add_track(family[k % 2], anchor, (base + phase) % ORBIT, (k % 2) ? 0 : 3, 0, 1);
          driven_cases.push_back('{base, number, anchor, phase, 0, 3 * (k % 2) + 1});
        end
        placed_tracks.push_back('{anchor, (base + phase) % ORBIT, 3 + number % 2});
      end
  endfunction

  // index of the model's report of the pass at base, from report first on, or -1
  function int report_of(int base, int first);
    for (int i = first; i < model.reports.size(); i++)
      if (model.reports[i].xing == base) return i;
    return -1;
  endfunction

  // the report holds this segment on the anchor, from this row
  function bit holds(tsf_expected_pass report, int anchor, int phase, bit quality, int row);
    for (int s = 0; s < SEGMENTS; s++) begin
      bit [SEGMENT_BITS-1:0] slot;
      slot = report.slots[SEGMENT_BITS * s +: SEGMENT_BITS];
      if (slot[19] && slot[18] == quality && int'(slot[17:12]) == anchor && int'(slot[11:8]) == phase &&
          int'(slot[7:0]) == row)
        return 1;
    end
    return 0;
  endfunction

  // Driven cases whose pass the model has reported are kept when the report holds them as intended, and
  // go back to the front of the queue otherwise. settles covers the passes inside a stretch, not those
  // where a slice skips phases, at a stretch's start and in the last passes.
  function void sort_driven(int first);
    int waiting[$][6];
    foreach (driven_cases[i]) begin
      int report;
      report = report_of(driven_cases[i][0], first);
      if (report < 0) begin
        waiting.push_back(driven_cases[i]);
      end else if (holds(model.reports[report], driven_cases[i][2], driven_cases[i][3], driven_cases[i][4],
                         driven_cases[i][5])) begin
        reported_cases.push_back('{driven_cases[i][1], report});
      end else begin
        pending_cases.push_front(driven_cases[i][1]);
        cases_again++;
      end
    end
    driven_cases = waiting;
  endfunction

  // Two families of rows, each a row of three layers and two equal rows of four (rows 1 to 3 and 4 to 6),
  // a pattern that matches two layers below the count and four beyond it. Every compare unit gets each
  // kind of track, and the anchor at 16 slice + parity + 2k takes family k % 2. A four-layer track must
  // win in rows 2 or 5 over a three-layer candidate one phase earlier. A three-layer track matches three
  // layers in each of its family's rows, and the first one, after the empty row 0, must stand (rows 1
  // and 4).
  //
  // The passes come in stretches of one anchor parity, nine turns of the phases long, in which each slice
  // turns one phase further a pass. A pass takes seven of the 64 cases that its parity and rotation
  // offer, and the cases that nine turns leave are taken after both parities' stretches, one from each
  // slice a pass. The run goes on until the model has reported every case as intended, and fails unless
  // every case of every unit is counted with the block's report of its pass matching the model's.
  //
  // Meanwhile, from the first passes on, every stream carries a hit beyond the map in each cycle that no
  // track hit takes and whose queue holds at most one hit, so that DROP_BEYOND saturates while DROP_LATE
  // and DROP_FULL stay at zero, and some hits wait in the queue across a crossing's start.
  task automatic units();
    int total;
    int turns;
    int first;
    int passes_driven;
    bit passes_done;
    set_config(UNIT_ROWS, 0);
    order_cases();
    total = SLICES * PHASES * ANCHORS * 2;
    turns = SLICES * ANCHORS / (SEGMENTS - 1);
    first = model.reports.size();
    passes_driven = 0;
    cases_again = 0;

    passes_done = 0;
    fork
      begin
        int parity;
        int stretch;
        int rotation[SLICES];
        int limit;
        // the first pass starts a stretch of parity 0
        parity = 1;
        stretch = PHASES * turns;
        foreach (rotation[s]) rotation[s] = 0;

        // the passes that the cases fill, four turns more for cases driven again, and then passes without
        // cases until the model has reported the last ones
        limit = total / (SEGMENTS - 1) + 4 * PHASES;
        for (int pass = 0; pass < limit + 16; pass++) begin
          int base;
          sort_driven(first);
          if (driven_cases.size() == 0 && (pending_cases.size() == 0 || passes_driven >= limit)) break;
          base = next_base(3);

          // a new stretch takes the other parity and starts each slice at its first pending case
          if (pending_cases.size() != 0 && passes_driven < limit) begin
            if (stretch >= PHASES * turns || !pending_at(parity, -1, -1)) begin
              if (pending_at(1 - parity, -1, -1)) parity = 1 - parity;
              stretch = 0;
            end
            for (int s = 0; s < SLICES; s++) begin
              int next;
              next = (rotation[s] + 1) % PHASES;
              if (stretch == 0 || !pending_at(parity, s, next)) next = first_rotation(parity, s, next);
              rotation[s] = next;
            end
            stretch++;
            drive_pass(base, parity, rotation);
            passes_driven++;
          end
          cycles(PASS_CYCLES - 4);
          while ((next_base(3) - base + ORBIT) % ORBIT < GROUP) @(vif.driven);
        end
        passes_done = 1;
      end

      // DROP_BEYOND is read while the beyond hits pause, every 2,000 cycles until it saturates. The
      // AXI reset's part reads every counter after each reset, so it waits for the saturation. The
      // table's last quarter is read back after the core resets.
      begin
        bit [31:0] data;
        unit_offsets();
        for (int quarter = 1; quarter < 3; quarter++) read_offsets(quarter);
        while (model.aligner.counters[tsf_aligner_model::DROP_BEYOND] != 65535 && !passes_done) begin
          cycles(2000);
          source.beyond_fill = 0;
          cycles(10);
          axi.read_check(12'h044, data);
          source.beyond_fill = !passes_done;
        end
        axi_reset();
      end
    join

    // The model has reported every case's pass, so the core reset's traffic that follows can change
    // none of them. The beyond hits still queued are tested within a few cycles.
    source.beyond_fill = 0;
    cycles(10);
    if (model.aligner.counters[tsf_aligner_model::DROP_BEYOND] != 65535)
      tsf_bench_log::error("the model's DROP_BEYOND did not saturate");
    if (model.aligner.counters[tsf_aligner_model::DROP_LATE] != 0 || model.aligner.counters[tsf_aligner_model::DROP_FULL] != 0)
      tsf_bench_log::error("the model counted late hits or a full queue");
    units_total = total;
    units_driven = passes_driven;
  endtask

  // The counters against the model, and the case count once the block has reported the cases' passes,
  // which it must within three passes of the model's reports.
  task automatic units_close();
    bit checked[int];
    longint last_created;
    axi.read_all();

    // the block's reports of the cases' passes
    last_created = -1;
    foreach (reported_cases[i]) begin
      longint created;
      created = model.reports[reported_cases[i][1]].created;
      if (created > last_created) last_created = created;
    end
    while (model.expected.size() != 0 && model.expected[0].created <= last_created) @(vif.driven);

    // a case counts once the model's report of its pass holds it and the block's report agreed
    foreach (reported_cases[i])
      if (scoreboard.agreed.exists(model.reports[reported_cases[i][1]].created)) checked[reported_cases[i][0]] = 1;
    $display("units: %0d of %0d unit cases (slice, phase, anchor, kind) driven and checked, in %0d passes, %0d driven again",
             checked.num(), units_total, units_driven, cases_again);
    for (int number = 0; number < units_total; number++)
      if (!checked.exists(number)) begin
        int slice;
        int phase;
        int anchor;
        bit four;
        case_fields(number, slice, phase, anchor, four);
        tsf_bench_log::error($sformatf("units: %0d unit cases not checked, the first slice %0d phase %0d anchor %0d with %0d layers",
                                       units_total - checked.num(), slice, phase, anchor, 3 + four));
        break;
      end
  endtask

endclass
