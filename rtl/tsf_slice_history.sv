// Staging register and 24-crossing history of the map wires that windows read
module tsf_slice_history
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic map_valid,
  // Map wires 0, 18 and 19 of layers 0 and 2, and 0, 1 and 19 of layers 1 and 3,
  // are read by no window, so they stay unread input pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAP_BITS-1:0] map_bits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic load,
  output logic [PHASES+DRIFT_BINS-2:0][LAYERS-1:0][ANCHORS:0] windows
);

  logic [LAYERS-1:0][ANCHORS:0] map_wires;
  logic [GROUP-1:0][LAYERS-1:0][ANCHORS:0] staging;
  logic [HISTORY-1:0][LAYERS-1:0][ANCHORS:0] history;
  logic staging_clk;
  logic history_clk;

  // Read wires of each layer
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    assign map_wires[l] = map_bits[l * MAP_LAYER_WIRES + layer_offset(l) +: ANCHORS + 1];
  end

  // Staging, newest crossing on top
  tsf_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {map_wires, staging[GROUP-1:1]};
  end

  // History, oldest crossing at index 0
  tsf_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {staging, history[HISTORY-1:GROUP]};
  end

  // Crossings that some window reads
  assign windows = history[PHASES+DRIFT_BINS-2:0];

endmodule
