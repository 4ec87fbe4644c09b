// Compare unit of one anchor and phase. The mask is ANDed with the window and each layer's
// 32 bits are ORed into the layer-match register, and the count and compare register keeps
// the pattern only when it reaches the threshold. The best register takes the first row of
// a pass, and later only a pattern with more layers, so ties go to the lower row.
module tsf_slice_unit
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [MASK_BITS-1:0] mask,
  input  logic [MASK_BITS-1:0] window,
  input  logic threshold4,
  input  logic first_row,
  input  logic [MASK_INDEX_BITS-1:0] row,
  output logic [LAYERS-1:0] best_layers,
  output logic [MASK_INDEX_BITS-1:0] best_row
);

  localparam int LAYER_BITS = MASK_BITS / LAYERS;

  logic [MASK_BITS-1:0] hits;
  logic [LAYERS-1:0] layer_match;
  logic [LAYERS-1:0] matched;
  logic all_layers;
  logic three_layers;
  logic reaches_threshold;
  logic [LAYERS-1:0] candidate;
  logic candidate_valid;
  logic candidate_full;
  logic best_valid;
  logic best_full;
  logic replace;
  logic best_clk;

  // Layer match
  assign hits = mask & window;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    assign layer_match[l] = |hits[l * LAYER_BITS +: LAYER_BITS];
  end

  always_ff @(posedge clk) begin
    matched <= layer_match;
  end

  // Count and compare
  assign all_layers = &matched;
  assign three_layers = (matched[0] & matched[1] & matched[2]) | (matched[0] & matched[1] & matched[3])
                      | (matched[0] & matched[2] & matched[3]) | (matched[1] & matched[2] & matched[3]);
  assign reaches_threshold = threshold4 ? all_layers : three_layers;

  always_ff @(posedge clk) begin
    candidate <= matched & {LAYERS{reaches_threshold}};
  end

  // Best mask of the pass
  assign candidate_valid = |candidate;
  assign candidate_full = &candidate;
  assign best_valid = |best_layers;
  assign best_full = &best_layers;
  assign replace = candidate_valid & (~best_valid | (candidate_full & ~best_full));

  tsf_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (first_row | replace),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_layers <= candidate;
    best_row <= row;
  end

endmodule
