// Slice model: mask memory, compare units and best mask and phase
class tsf_slice_model;

  int index;
  bit [MASK_BITS-1:0] masks[MASK_READS];
  bit mask_known[MASK_READS];
  int unknown_uses;

  function new(int slice_index);
    index = slice_index;
    for (int r = 0; r < MASK_READS; r++) mask_known[r] = 0;
  endfunction

  function void write_mask(int row, bit [MASK_BITS-1:0] value);
    masks[row] = value;
    mask_known[row] = 1;
  endfunction

  // window of local anchor a at phase p over the superlayer history
  function bit [MASK_BITS-1:0] window(const ref bit [SLICE_WIRES*SLICES-1:0] history[HISTORY], int anchor, int phase);
    bit [MASK_BITS-1:0] bits;
    bits = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int w = 0; w < 2; w++) begin
        int cell_number;
        cell_number = SLICE_CELLS * index + anchor + layer_offset(layer) + w - OVERLAP;
        if (cell_number < 0 || cell_number >= LAYER_CELLS) continue;
        for (int d = 0; d < DRIFT_BINS; d++)
          bits[32 * layer + 16 * w + d] = history[phase + d][LAYER_CELLS * layer + cell_number];
      end
    end
    return bits;
  endfunction

  static function bit [LAYERS-1:0] layer_pattern(bit [MASK_BITS-1:0] matched);
    bit [LAYERS-1:0] pattern;
    for (int layer = 0; layer < LAYERS; layer++) pattern[layer] = |matched[32 * layer +: 32];
    return pattern;
  endfunction

  // one pass: the best candidate of each local anchor
  function void compare(const ref bit [SLICE_WIRES*SLICES-1:0] history[HISTORY], bit threshold4, int mask_count,
                        ref tsf_result_t results[ANCHORS]);
    int rows;
    int threshold;
    rows = (mask_count > MASK_READS) ? MASK_READS : mask_count;
    threshold = threshold4 ? 4 : 3;
    for (int a = 0; a < ANCHORS; a++) begin
      results[a].layers = 0;
      results[a].pattern = 0;
      results[a].phase = 0;
      results[a].row = 0;
      for (int p = 0; p < PHASES; p++) begin
        bit [MASK_BITS-1:0] bits;
        bits = window(history, a, p);
        if (bits == '0) continue;
        for (int r = 0; r < rows; r++) begin
          bit [LAYERS-1:0] pattern;
          int layers;
          if (!mask_known[r]) unknown_uses++;
          pattern = layer_pattern(masks[r] & bits);
          layers = $countones(pattern);
          if (layers >= threshold && layers > results[a].layers) begin
            results[a].layers = layers;
            results[a].pattern = pattern;
            results[a].phase = p;
            results[a].row = r;
          end
        end
      end
    end
  endfunction

endclass
