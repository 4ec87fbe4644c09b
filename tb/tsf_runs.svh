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

  // no strobe may fall in cycles 64 to 79 after the reset ends
  function bit release_safe();
    int ahead;
    ahead = (XING_CYCLES - stimulus.outside_phase) % XING_CYCLES;
    while (ahead < 64) ahead += XING_CYCLES;
    return ahead >= 80;
  endfunction

  // ends the core reset; at_axi_edge picks whether that edge is also an axi_clk edge
  task automatic release_core(bit at_axi_edge, bit with_hits = 0);
    forever begin
      @(vif.driven);
      if (with_hits) reset_hits();
      if (release_safe() && vif.axi_rise_next == at_axi_edge) break;
    end
    vif.rst_n = 1;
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
        for (int w = -1; w <= 1; w++) begin
          int cell_number;
          int mask_wire;
          bit used;
          cell_number = anchors[i] + w;
          mask_wire = w + OVERLAP - layer_offset(layer);
          used = masks.size() == 0;
          if (mask_wire >= 0 && mask_wire <= 1)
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
  task automatic drain();
    wait_quiet();
    for (int i = 0; i < 6 * PASS_CYCLES && model.expected.size() != 0; i++) @(vif.driven);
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
  // With more phases than a group, one time zero is tested by two passes. The earlier one reports it and the
  // ghost rule removes the later one's copy, so we look for it in the earliest pass that tests it and check
  // that the later ones do not hold it on the anchor.
  function void model_holds(int base, int anchor, int phase, bit quality, bit present, string what, int row = -1);
    int covering[$];
    for (int j = -(PHASES / GROUP) - 1; j <= phase / GROUP + 1; j++)
      if (phase - j * GROUP >= 0 && phase - j * GROUP < PHASES) covering.push_back(j);

    // a time zero that no pass tests
    if (covering.size() == 0) begin
      holds_untested++;
      return;
    end
    holds_checked++;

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
      else if (present && c == 0 && !(on_anchor || beside))
        tsf_bench_log::error($sformatf("%s: the model's pass %0d lacks anchor %0d phase %0d quality %0d%s", what,
                                       pass_base, anchor, offset, quality, row >= 0 ? $sformatf(" row %0d", row) : ""));
      else if ((!present || c > 0) && copy)
        tsf_bench_log::error($sformatf("%s: the model's pass %0d holds anchor %0d phase %0d quality %0d", what,
                                       pass_base, anchor, offset, quality));
    end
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
    drain();
    $display("workload: %0d tracks, %0d noise hits, %0d passes compared, %0d segments", source.tracks,
             source.noise_hits, scoreboard.matched - first, scoreboard.segments_seen);
  endtask

  // single tracks, ties, quality, threshold and the drop causes
  task automatic directed();
    bit [MASK_BITS-1:0] set[$];
    bit [MASK_BITS-1:0] main_mask;
    int anchors[$];
    int bases[6];
    int late_anchors[4] = '{10, 25, 43, 58};
    int now_xing;
    power_up(200);
    main_mask = single_mask();
    set = '{main_mask, main_mask, tsf_track_source::earlier_mask(main_mask),
            tsf_track_source::random_mask(), tsf_track_source::random_mask()};
    anchors = '{0, 2, 5, 6, 7, 8, 10, 12, 15, 17, 22, 25, 27, 30, 32, 33, 37, 40, 42, 43, 47, 48, 52, 53, 57, 58, 60, 63};
    write_offsets(anchors, '{main_mask});
    for (int layer = 0; layer < LAYERS; layer++) begin
      add_offset(64 * layer + 16);
      add_offset(64 * layer + 33);
      add_offset(64 * layer + 47);
    end
    load_masks(0, set);
    set_config(5, 0);

    // one track found, the duplicate row loses the tie
    bases[0] = next_base(3);
    source.add_track(main_mask, 5, (bases[0] + 3) % ORBIT);
    source.add_track(main_mask, 40, (bases[0] + 6) % ORBIT, 2);
    passes(2);

    // edges of the superlayer and of a slice
    bases[1] = next_base(3);
    source.add_track(main_mask, 0, (bases[1] + 1) % ORBIT);
    source.add_track(main_mask, 63, (bases[1] + 2) % ORBIT);
    source.add_track(main_mask, 15, (bases[1] + 4) % ORBIT);
    source.add_track(main_mask, 48, (bases[1] + 4) % ORBIT, 0);
    passes(2);

    // neighbours: better quality wins, then the lower anchor
    bases[2] = next_base(3);
    source.add_track(main_mask, 30, (bases[2] + 2) % ORBIT);
    source.add_track(main_mask, 8, (bases[2] + 5) % ORBIT, 1);
    source.add_track(main_mask, 7, (bases[2] + 5) % ORBIT);
    source.add_track(main_mask, 52, (bases[2] + 5) % ORBIT);
    source.add_track(main_mask, 53, (bases[2] + 5) % ORBIT);
    passes(2);

    // a hit tested after the clear of its row's read is dropped as late; written there, it would come
    // back 64 crossings later as the missing fourth layer of these tracks, one on each stream; the
    // next two cases run in the meantime
    begin
      int bin;
      bin = 0;
      for (int b = 0; b < 32; b++) if (main_mask[32 * 3 + b]) bin = b;
      bases[5] = next_base(52);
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

    // more candidates than slots
    bases[3] = next_base(3);
    for (int i = 0; i < 12; i++)
      source.add_track(main_mask, 2 + 5 * i, (bases[3] + i % PHASES) % ORBIT, (i % 3 == 0) ? i % 4 : -1);
    passes(2);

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
    passes(1);
    drain();

    // four of four
    set_config(5, 1);
    bases[4] = next_base(3);
    source.add_track(main_mask, 6, (bases[4] + 7) % ORBIT);
    source.add_track(main_mask, 33, (bases[4] + 0) % ORBIT, 1);
    passes(2);
    drain();

    // drift bins 0 and 15 of every layer and wire, in slice 0 and in another slice
    begin
      bit [MASK_BITS-1:0] edges[$];
      int edge_anchors[$];
      int edge_base;
      edges = '{edge_mask(15, 4'b1100), edge_mask(0, 4'b0011), edge_mask(15, 4'b0011), edge_mask(0, 4'b1100)};
      edge_anchors = '{5, 13, 9, 2, 36, 52, 24, 59};
      write_offsets(edge_anchors, edges);
      load_masks(5, edges);
      set_config(9, 1);
      edge_base = next_base(3);
      for (int i = 0; i < 8; i++) source.add_track(edges[i % 4], edge_anchors[i], (edge_base + i) % ORBIT);
      passes(2);
      drain();
      for (int i = 0; i < 8; i++) model_holds(edge_base, edge_anchors[i], i, 1, 1, "track on the edge bins", 5 + i % 4);
    end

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

  // R2: hits around the read of their row, with the queue empty and full, on every stream
  task automatic queue();
    bit [MASK_BITS-1:0] mask;
    int anchors[$];
    int bases[4];
    int critical_bin;
    power_up(1500);
    mask = single_mask();
    for (int k = 0; k < SLICES; k++)
      for (int i = 0; i < 6; i++) anchors.push_back(SLICE_CELLS * k + 2 + 2 * i);
    write_offsets(anchors, '{mask});
    for (int layer = 0; layer < LAYERS; layer++)
      for (int k = 0; k < SLICES; k++)
        for (int cell_number = 4; cell_number < 16; cell_number++) add_offset(64 * layer + SLICE_CELLS * k + cell_number);
    load_masks(0, '{mask, tsf_track_source::earlier_mask(mask)});
    set_config(2, 0);
    critical_bin = 0;
    for (int b = 0; b < 32; b++) if (mask[32 * 3 + b]) critical_bin = b;

    // six tracks a round on stream round; the last layer's hit comes at phases 24, 25, 0, 1, 2 and 3
    // of its row's read, and from the second round on the stream is busy in every cycle before it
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
      if (round > 0)
        for (longint c = critical[0] - longint'(round) * XING_CYCLES; c <= critical[5]; c++) begin
          bit taken;
          taken = 0;
          for (int i = 0; i < 6; i++) if (critical[i] == c) taken = 1;
          if (!taken) stimulus.schedule(round, c, filler(round, int'(c)));
        end
    end
    passes(7);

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
    passes(1);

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
      passes(4);
    end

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
  endtask

  // R3 and the mask write unit
  task automatic masks();
    bit [MASK_BITS-1:0] set[$];
    bit [MASK_BITS-1:0] first_mask;
    bit [MASK_BITS-1:0] second_mask;
    bit [MASK_BITS-1:0] extra_mask;
    int anchors[$];
    int bases[4];
    bit [31:0] status;
    power_up(2400);
    for (int i = 0; i < 9; i++) set.push_back(single_mask());
    first_mask = single_mask();
    second_mask = single_mask();
    extra_mask = single_mask();
    anchors = '{4, 12, 20, 28, 36, 44, 52, 60};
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
    set_config(4, 0);

    // rows 4 to 15 hold masks but take no part until MASK_COUNT reaches them
    for (int step = 0; step < 2; step++) begin
      bases[2 * step] = next_base(3);
      for (int i = 0; i < 8; i++) source.add_track(set[i], anchors[i], (bases[2 * step] + (i + step) % PHASES) % ORBIT);
      passes(1);
      bases[2 * step + 1] = next_base(3);
      source.add_track(second_mask, 36, (bases[2 * step + 1] + 1) % ORBIT);
      source.add_track(second_mask, 12, (bases[2 * step + 1] + 3) % ORBIT);
      source.add_track(first_mask, 20, (bases[2 * step + 1] + 5) % ORBIT);
      source.add_track(first_mask, 44, (bases[2 * step + 1] + 7) % ORBIT);
      source.add_track(second_mask, 52, (bases[2 * step + 1] + 6) % ORBIT);
      source.add_track(extra_mask, 28, (bases[2 * step + 1] + 2) % ORBIT);
      passes(1);
      if (step == 0) set_config(16, 0);
    end
    drain();

    model_holds(bases[3], 36, 1, 1, 1, "slice-enabled row");
    model_holds(bases[3], 52, 6, 1, 1, "row written after MASK_DATA changed");
  endtask

  // R4: a late start in the orbit, missing, early and wrong strobes, and a realignment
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
    write_offsets(anchors);
    for (int layer = 0; layer < LAYERS; layer++)
      for (int cell_number = 52; cell_number < 60; cell_number++) add_offset(64 * layer + cell_number);
    load_masks(0, set);
    set_config(3, 0);

    // missing, early and out-of-sequence strobes keep the alignment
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
      passes(1);
    end
    drain();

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

    // hits while not aligned, then a new numbering from 90 cycles on, its first strobe carrying
    // 3,564 more, and hits in the aligning strobe's cycle and the one before
    stimulus.schedule(2, vif.cycle + 10, source.hit_word(1, 40, 7));
    stimulus.schedule(0, vif.cycle + 30, source.hit_word(3, 11, 20));
    cycles(90);
    axi.read_all();
    stimulus.set_orbit(10);
    stimulus.strobes_on = 1;
    stimulus.next_strobe(strobe_cycle, number);
    stimulus.force_strobe(strobe_cycle, number + ORBIT);
    for (int k = 0; k < SLICES; k++)
      for (int delta = -1; delta <= 0; delta++)
        stimulus.schedule(k, strobe_cycle + delta, source.hit_word(k, SLICE_CELLS * k + 10, (number + 2) % ORBIT));
    wait_aligned();
    if (model.aligner.xing != number) tsf_bench_log::error("the model did not align to a number given 3,564 more");
    passes(4);
    base = next_base(3);
    for (int i = 0; i < 4; i++) source.add_track(set[i % 3], anchors[i], (base + 3 + i) % ORBIT);
    passes(1);
    drain();
  endtask

  // R4: tracks on both sides of the orbit's end
  task automatic orbit();
    bit [MASK_BITS-1:0] set[$];
    int anchors[$];
    int base;
    power_up(3460);
    for (int i = 0; i < 3; i++) set.push_back(single_mask());
    anchors = '{3, 19, 35, 51, 62};
    write_offsets(anchors);
    for (int layer = 0; layer < LAYERS; layer++)
      for (int k = 0; k < SLICES; k++) add_offset(64 * layer + SLICE_CELLS * k + 14);
    load_masks(0, set);
    set_config(3, 0);
    while ((ORBIT - model.aligner.xing) % ORBIT > 40) cycles(XING_CYCLES);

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
    cycles(9 * XING_CYCLES);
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
    drain();

    // realign so that a pass begins at crossing 0, lose the alignment before the next one, and realign
    // so that the next pass begins four crossings before it, across the orbit's end
    realign(16);
    cycles((41 - model.aligner.xing) * XING_CYCLES);
    realign(28);
    passes(5);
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
    anchors = '{7, 15, 16, 31, 32, 45, 50, 60};
    write_offsets(anchors);
    anchors = '{22};
    foreach (full_anchors[i]) anchors.push_back(full_anchors[i]);
    write_offsets(anchors, '{other});
    load_masks(0, '{mask, earlier, other});
    set_config(3, 0);
    edge_near = PHASES >= GROUP;

    // A three-layer track at the next pass's first crossing, behind four-layer tracks at the pass's
    // other crossings. It must be reported once. At nine phases the pass before tests it too, at its
    // last phase, where eight four-layer candidates fill the slots, and its copy in the next pass is
    // then a ghost of a candidate that was never sent. The cases below start two passes later.
    full_base = next_base(3);
    for (int i = 0; i < GROUP; i++) source.add_track(other, full_anchors[i], (full_base + 1 + i) % ORBIT);
    source.add_track(other, 22, (full_base + GROUP) % ORBIT, 1);
    passes(2);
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
    passes(2);
    drain();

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
    axi.write_check(12'h000, 0);
    axi.write_check(12'h004, 0);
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

    // calibration readback, and an offset used from the cycle after its response
    anchors = '{9, 24, 38, 55};
    write_offsets(anchors);
    flush_offsets();
    for (int w = 0; w < 256; w += 17) begin
      axi.write_check(12'h030, w);
      axi.read_check(12'h034, data);
    end
    mask = single_mask();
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
    passes(2);
    drain();
  endtask

  // R1: core reset alone in mid-traffic, after an odd and an even number of transfers
  task automatic core_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit finished;
    power_up(700);
    all_offsets();
    unit_masks();
    set_config(9, 0);

    for (int round = 0; round < 2; round++) begin
      source.traffic = 1;
      passes(4);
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
      passes(3);
      axi.read_all();
      set_config(9, 0);
    end

    // a write open when the core reset begins ends with SLVERR and no effect, unless answered before
    source.traffic = 0;
    for (int delay = 0; delay < 12; delay++) begin
      int wire_number;
      longint reset_start;
      wire_number = 200 + delay;
      axi.write_check(12'h030, wire_number);
      fork
        axi.write(12'h034, 32'(100 + delay), 4'hf, response, finished);
        begin
          cycles(delay);
          vif.rst_n = 0;
          reset_start = vif.cycle + 1;
          cycles(6);
          release_core(delay % 2);
        end
      join
      // bvalid rose two cycles before it was first sampled; one that rose with the reset may go either way
      tsf_bench_log::info($sformatf("reset at %0d: write accepted %0d answered %0d response %b", reset_start,
                                    axi.accept_cycle, axi.answer_cycle, response));
      if (!finished) begin
        tsf_bench_log::error("a write open at a core reset got no response");
      end else if (response == 2'b00) begin
        if (axi.accept_cycle > reset_start + 2) void'(model.top.write(12'h034, 32'(100 + delay), 4'hf));
        else model.aligner.write_offset(wire_number, 100 + delay);
        if (axi.accept_cycle <= reset_start + 2 && axi.answer_cycle - 2 > reset_start)
          tsf_bench_log::error($sformatf("a write open when the core reset began at cycle %0d was answered OKAY at %0d",
                                         reset_start, axi.answer_cycle));
      end else if (response == 2'b10) begin
        if (axi.accept_cycle > reset_start + 2) tsf_bench_log::error("a write accepted after a core reset was refused");
        if (axi.answer_cycle - 2 < reset_start) tsf_bench_log::error("a write answered before a core reset was refused");
      end else begin
        tsf_bench_log::error($sformatf("a write open at a core reset ended with %b", response));
      end
      axi.write_check(12'h030, wire_number);
      axi.read_check(12'h034, data);
    end
    wait_aligned();
    axi.read_all();
  endtask

  // R1: each reset alone in mid-traffic, then the compare units. The core reset's part loads the units'
  // rows and the whole calibration table, which a core reset leaves as they are. The units part runs the
  // AXI reset's part and the readback of the table beside its passes, since neither touches the core.
  task automatic resets_units();
    core_reset();
    units();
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
    bit [MASK_BITS-1:0] two;
    bit [MASK_BITS-1:0] rows[$];
    int anchors[$];
    do begin
      family[0] = unit_pattern();
      family[1] = unit_pattern();
      other = unit_pattern();
      two = other & {64'b0, {2{32'hffff_ffff}}};
      rows = '{two, family[0] & {32'b0, {3{32'hffff_ffff}}}, family[0], family[0],
               family[1] & {{3{32'hffff_ffff}}, 32'b0}, family[1], family[1], two, other};
    end while (!settles(rows));
    for (int a = 0; a < LAYER_CELLS; a++) anchors.push_back(a);
    write_offsets(anchors);
    load_masks(0, rows);
  endtask

  // cases of the units run by number, from the first pending to those whose pass the model has reported
  int pending_cases[$];
  int driven_cases[$][6];
  int reported_cases[$][2];
  int cases_again;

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
  // Meanwhile every stream carries a hit beyond the map in each cycle that no track hit takes and whose
  // queue holds at most one hit, so that DROP_BEYOND saturates while DROP_LATE and DROP_FULL stay at
  // zero, and some hits wait in the queue across a crossing's start.
  task automatic units();
    int total;
    int turns;
    int first;
    int passes_driven;
    bit checked[int];
    bit passes_done;
    source.beyond_fill = 1;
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
      // AXI reset's part reads every counter after each reset, so it waits for the saturation.
      begin
        bit [31:0] data;
        for (int quarter = 1; quarter < 4; quarter++) read_offsets(quarter);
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

    source.beyond_fill = 0;
    drain();
    if (model.aligner.counters[tsf_aligner_model::DROP_BEYOND] != 65535)
      tsf_bench_log::error("the model's DROP_BEYOND did not saturate");
    if (model.aligner.counters[tsf_aligner_model::DROP_LATE] != 0 || model.aligner.counters[tsf_aligner_model::DROP_FULL] != 0)
      tsf_bench_log::error("the model counted late hits or a full queue");

    // a case counts once the model's report of its pass holds it and the block's report agreed
    foreach (reported_cases[i])
      if (scoreboard.agreed.exists(model.reports[reported_cases[i][1]].created)) checked[reported_cases[i][0]] = 1;
    $display("units: %0d of %0d unit cases (slice, phase, anchor, kind) driven and checked, in %0d passes, %0d driven again",
             checked.num(), total, passes_driven, cases_again);
    for (int number = 0; number < total; number++)
      if (!checked.exists(number)) begin
        int slice;
        int phase;
        int anchor;
        bit four;
        case_fields(number, slice, phase, anchor, four);
        tsf_bench_log::error($sformatf("units: %0d unit cases not checked, the first slice %0d phase %0d anchor %0d with %0d layers",
                                       total - checked.num(), slice, phase, anchor, 3 + four));
        break;
      end
  endtask

endclass
