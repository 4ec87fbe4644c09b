// Masks, tracks and noise hits in the block's hit word format
class tsf_track_source;

  virtual tsf_bench_if vif;
  tsf_model model;
  tsf_stimulus stimulus;

  bit [MASK_BITS-1:0] masks[int];
  int tracks;
  int noise_hits;
  bit wide_crossing_field;

  // hits beyond the map in free cycles
  bit beyond_fill;
  int beyond_hits;

  // random traffic
  bit traffic;
  int tracks_max;
  int noise_per_mille;
  int wrong_stream_per_mille;
  int burst_percent;

  function new(virtual tsf_bench_if bench_if, tsf_model block_model, tsf_stimulus hit_stimulus);
    vif = bench_if;
    model = block_model;
    stimulus = hit_stimulus;
    wide_crossing_field = 1;
    tracks_max = 2;
    noise_per_mille = 40;
    wrong_stream_per_mille = 0;
    burst_percent = 0;
  endfunction

  // a straight-line mask: one or two drift bins a layer on one of its two wires
  static function bit [MASK_BITS-1:0] random_mask();
    bit [MASK_BITS-1:0] mask;
    int base;
    int slope;
    mask = '0;
    base = 2 + $urandom % 8;
    slope = int'($urandom % 5) - 2;
    for (int layer = 0; layer < LAYERS; layer++) begin
      int bin;
      int w;
      w = $urandom % 2;
      bin = base + slope * layer + int'($urandom % 3) - 1;
      if (bin < 0) bin = 0;
      if (bin > DRIFT_BINS - 2) bin = DRIFT_BINS - 2;
      mask[32 * layer + 16 * w + bin] = 1;
      if ($urandom % 2) mask[32 * layer + 16 * w + bin + 1] = 1;
    end
    return mask;
  endfunction

  // mask with every bin one crossing earlier; bin 0 falls out
  static function bit [MASK_BITS-1:0] earlier_mask(bit [MASK_BITS-1:0] mask);
    bit [MASK_BITS-1:0] shifted;
    shifted = '0;
    for (int layer = 0; layer < LAYERS; layer++)
      for (int w = 0; w < 2; w++)
        for (int d = 1; d < DRIFT_BINS; d++)
          shifted[32 * layer + 16 * w + d - 1] = mask[32 * layer + 16 * w + d];
    return shifted;
  endfunction

  // the cycle in which the aligner's counter reaches crossing and phase
  function longint cycle_of(int xing, int phase);
    int ahead;
    ahead = (xing - model.aligner.xing + ORBIT) % ORBIT;
    if (ahead > ORBIT / 2) ahead -= ORBIT;
    return vif.cycle + longint'(ahead) * XING_CYCLES + phase - model.aligner.phase;
  endfunction

  // hit word whose corrected crossing is xing
  function bit [31:0] hit_word(int layer, int cell_number, int xing);
    int offset;
    int back;
    int stamp;
    int drift;
    offset = model.aligner.offsets[64 * layer + cell_number];
    back = $urandom % 4;
    stamp = xing - back;
    // half the hits sit at the first or last 1/32 of their crossing, where an offset that is wrong
    // by a little moves them to the next crossing
    case ($urandom % 4)
      0: drift = 32 * back + offset;
      1: drift = 32 * back + 31 + offset;
      default: drift = 32 * back + int'($urandom % 32) + offset;
    endcase
    if (stamp < 0) stamp += ORBIT;
    if (xing == ORBIT - 1 && offset >= 32 && $urandom % 2) begin
      stamp = 0;
      drift = offset - 32 + int'($urandom % 32);
    end
    if (wide_crossing_field && stamp < 4096 - ORBIT && $urandom % 4 == 0) stamp += ORBIT;
    return {2'(layer), 6'(cell_number), 12'(stamp), 12'(drift)};
  endfunction

  // one hit, presented lag crossings after its own crossing begins
  function void add_hit(int layer, int cell_number, int xing, int lag_crossings, int phase = -1, int stream = -1);
    longint due;
    if (phase < 0) phase = $urandom % XING_CYCLES;
    if (stream < 0) stream = cell_number / SLICE_CELLS;
    due = cycle_of((xing + lag_crossings) % ORBIT, phase);
    if (due <= vif.cycle) due = vif.cycle + 1;
    stimulus.schedule(stream, due, hit_word(layer, cell_number, xing));
  endfunction

  // a track of one mask at superlayer anchor and time zero; a layer may be left out
  function void add_track(bit [MASK_BITS-1:0] mask, int anchor, int time_zero, int missing_layer = -1,
                          int lag_low = 0, int lag_high = 3);
    tracks++;
    for (int layer = 0; layer < LAYERS; layer++) begin
      int choices[$];
      int pick;
      int cell_number;
      if (layer == missing_layer) continue;
      for (int b = 0; b < 32; b++) if (mask[32 * layer + b]) choices.push_back(b);
      if (choices.size() == 0) continue;
      pick = choices[$urandom % choices.size()];
      cell_number = anchor + layer_offset(layer) - OVERLAP + pick / 16;
      if (cell_number < 0 || cell_number >= LAYER_CELLS) continue;
      add_hit(layer, cell_number, (time_zero + pick % 16) % ORBIT,
              lag_low + int'($urandom % (lag_high - lag_low + 1)));
    end
  endfunction

  function void random_track(int time_zero);
    int rows[$];
    int row;
    foreach (masks[r]) rows.push_back(r);
    if (rows.size() == 0) return;
    row = rows[$urandom % rows.size()];
    add_track(masks[row], $urandom % LAYER_CELLS, time_zero, ($urandom % 4 == 0) ? int'($urandom % 4) : -1);
  endfunction

  // noise hit near the current crossing
  function void noise_hit();
    int layer;
    int cell_number;
    layer = $urandom % LAYERS;
    cell_number = $urandom % LAYER_CELLS;
    noise_hits++;
    add_hit(layer, cell_number, (model.aligner.xing + 1 + int'($urandom % 3)) % ORBIT, $urandom % 3);
  endfunction

  // A beyond hit goes only into a queue that holds at most one hit, so that it delays a track's hit by
  // a cycle or two, and the queue, which takes no hit out in phase 1, never fills. The queue then holds
  // one or two hits, and the hit that enters in a crossing's last cycle is tested in the next one.
  function void fill_beyond();
    longint now;
    now = vif.cycle + 1;
    for (int k = 0; k < SLICES; k++)
      if ((stimulus.pending[k].size() == 0 || stimulus.pending[k][0].due > now) && model.aligner.queues[k].size() <= 1) begin
        stimulus.schedule(k, now, hit_word(beyond_hits % LAYERS, SLICE_CELLS * k + beyond_hits % SLICE_CELLS,
                                           (model.aligner.xing + 100) % ORBIT));
        beyond_hits++;
      end
  endfunction

  // every clk falling edge
  function void tick();
    if (beyond_fill && model.aligner.aligned) fill_beyond();
    if (!traffic || !model.aligner.aligned) return;
    if (model.aligner.phase == 2) begin
      int count;
      count = $urandom % (tracks_max + 1);
      if ($urandom % 100 < burst_percent) count += 8;
      repeat (count) random_track((model.aligner.xing + 2) % ORBIT);
    end
    if ($urandom % 1000 < noise_per_mille) noise_hit();
    if ($urandom % 1000 < wrong_stream_per_mille) begin
      int cell_number;
      cell_number = $urandom % LAYER_CELLS;
      add_hit($urandom % LAYERS, cell_number, model.aligner.xing, 0, -1, (cell_number / SLICE_CELLS + 1 + $urandom % 3) % SLICES);
    end
  endfunction

endclass
