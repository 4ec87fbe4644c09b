// One phase row: its copy of the mask word and the 16 compare units of its phase. The copy
// cuts the fan-out of the word from the memory to 16 units, and the row's own copies of
// the threshold, first-row flag and row number feed only its units. Unit a reads, in
// layer l, window wires a and a + 1 of that layer.
module tsf_slice_phase_row
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [MASK_BITS-1:0] mask_word,
  input  logic threshold4,
  input  logic first_row,
  input  logic [MASK_INDEX_BITS-1:0] row,
  input  logic [DRIFT_BINS-1:0][LAYERS-1:0][ANCHORS:0] window,
  output logic [ANCHORS-1:0][LAYERS-1:0] best_layers,
  output logic [ANCHORS-1:0][MASK_INDEX_BITS-1:0] best_row
);

  logic [MASK_BITS-1:0] mask_copy;
  logic threshold_copy;
  logic first_copy;
  logic [MASK_INDEX_BITS-1:0] row_copy;
  logic [ANCHORS-1:0][LAYERS-1:0][1:0][DRIFT_BINS-1:0] unit_window;

  // Copies of the row
  always_ff @(posedge clk) begin
    mask_copy <= mask_word;
    threshold_copy <= threshold4;
    row_copy <= row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_copy <= 1'b0;
    end else begin
      first_copy <= first_row;
    end
  end

  // Windows in mask bit order, bit 32l + 16w + d
  for (genvar a = 0; a < ANCHORS; a++) begin : g_anchor
    for (genvar l = 0; l < LAYERS; l++) begin : g_layer
      for (genvar w = 0; w < 2; w++) begin : g_wire
        for (genvar d = 0; d < DRIFT_BINS; d++) begin : g_bin
          assign unit_window[a][l][w][d] = window[d][l][a + w];
        end
      end
    end

    tsf_slice_unit u_unit (
      .clk         (clk),
      .scan_en     (scan_en),
      .mask        (mask_copy),
      .window      (unit_window[a]),
      .threshold4  (threshold_copy),
      .first_row   (first_copy),
      .row         (row_copy),
      .best_layers (best_layers[a]),
      .best_row    (best_row[a])
    );
  end

endmodule
