// Parula-TSF shared sizes and field layouts
package tsf_pkg;

  // sizing
  localparam int PHASES = 8;
  localparam int PHASE_BITS = (PHASES > 8) ? 4 : 3;

  // superlayer geometry
  localparam int LAYERS = 4;
  localparam int SLICES = 4;
  localparam int SLICE_CELLS = 16;
  localparam int LAYER_CELLS = SLICES * SLICE_CELLS;
  localparam int OVERLAP = 2;
  localparam int MAP_LAYER_WIRES = SLICE_CELLS + 2 * OVERLAP;
  localparam int MAP_BITS = LAYERS * MAP_LAYER_WIRES;
  localparam int SLICE_WIRES = LAYERS * SLICE_CELLS;

  // crossing timing
  localparam int ORBIT = 3564;
  localparam int XING_BITS = 12;
  localparam int XING_CYCLES = 26;
  localparam int GROUP = 8;
  localparam int PASS_CYCLES = GROUP * XING_CYCLES;
  localparam int MAP_DEPTH = 64;
  localparam int MAP_LATENCY = 16;
  localparam int QUEUE_DEPTH = 4;

  // hit word
  localparam int DRIFT_BITS = 12;
  localparam int OFFSET_BITS = 10;
  localparam int WIRE_BITS = 8;
  localparam int HIT_BITS = 32;

  // slice history and masks
  localparam int DRIFT_BINS = 16;
  localparam int HISTORY = 24;
  localparam int ANCHORS = SLICE_CELLS;
  localparam int MASK_BITS = LAYERS * 2 * DRIFT_BINS;
  localparam int MASK_ROWS = 256;
  localparam int MASK_READS = 192;
  localparam int MASK_INDEX_BITS = 8;

  // slice result, one field per anchor: {layers, phase, mask}
  localparam int RESULT_FIELD = LAYERS + PHASE_BITS + MASK_INDEX_BITS;
  localparam int RESULT_BITS = ANCHORS * RESULT_FIELD;

  // segment output
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_BITS = 20;
  localparam int SEG_OUT_BITS = SEGMENTS * SEGMENT_BITS;

  // scan chains, set from the synthesized flop counts
  localparam int SLICE_CHAINS = 17;
  localparam int ALIGNER_CHAINS = 12;
  localparam int TOP_CHAINS = 9;
  localparam int CHAINS = TOP_CHAINS + ALIGNER_CHAINS + SLICES * SLICE_CHAINS;

  // drop and strobe counters, by index
  localparam int COUNTERS = 8;
  localparam int COUNT_BITS = 16;

  // window wire offset of each layer, in map wires
  function automatic int layer_offset(int layer);
    return (layer % 2 == 0) ? 1 : 2;
  endfunction

endpackage
