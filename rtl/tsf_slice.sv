// Slice partition of the track segment finder. Maps of eight crossings are staged and
// then shifted into a 24-crossing history, which stays still for the whole pass. Each
// cycle of the pass one mask row is compared with the windows of all anchors and phases,
// every unit keeps its best mask, and the best phase of each anchor is registered at the end.
module tsf_slice
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic map_valid,
  input  logic map_last,
  input  logic [MAP_BITS-1:0] map_bits,

  input  logic cfg_threshold4,
  input  logic [MASK_INDEX_BITS-1:0] cfg_mask_count,

  input  logic mask_wr_valid,
  input  logic [MASK_INDEX_BITS-1:0] mask_wr_index,
  input  logic [MASK_BITS-1:0] mask_wr_data,
  output logic mask_wr_done,

  output logic res_valid,
  output logic res_shift,
  output logic [RESULT_BITS-1:0] res_data,

  input  logic scan_en,
  // Scan chains are stitched after placement, so the inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic reset_n;
  logic [PHASES+DRIFT_BINS-2:0][LAYERS-1:0][ANCHORS:0] windows;
  logic history_load;
  logic mem_ce;
  logic mem_we;
  logic [MASK_INDEX_BITS-1:0] mem_addr;
  logic [MASK_BITS-1:0] write_data;
  logic [MASK_BITS-1:0] read_data;
  logic write_load;
  logic read_valid;
  logic [MASK_BITS-1:0] mask_word;
  logic threshold4;
  logic first_row;
  logic [MASK_INDEX_BITS-1:0] row;
  logic select;
  logic capture;
  logic [PHASES-1:0][ANCHORS-1:0][LAYERS-1:0] best_layers;
  logic [PHASES-1:0][ANCHORS-1:0][MASK_INDEX_BITS-1:0] best_row;

  assign scan_out = '0;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // History
  tsf_slice_history u_history (
    .clk       (clk),
    .scan_en   (scan_en),
    .map_valid (map_valid),
    .map_bits  (map_bits),
    .load      (history_load),
    .windows   (windows)
  );

  // Pass control
  tsf_slice_pass u_pass (
    .clk            (clk),
    .rst_n          (reset_n),
    .map_valid      (map_valid),
    .map_last       (map_last),
    .cfg_threshold4 (cfg_threshold4),
    .cfg_mask_count (cfg_mask_count),
    .mask_wr_valid  (mask_wr_valid),
    .mask_wr_index  (mask_wr_index),
    .history_load   (history_load),
    .mem_ce         (mem_ce),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .write_load     (write_load),
    .read_valid     (read_valid),
    .threshold4     (threshold4),
    .first_row      (first_row),
    .row            (row),
    .select         (select),
    .capture        (capture),
    .res_valid      (res_valid),
    .res_shift      (res_shift),
    .mask_wr_done   (mask_wr_done)
  );

  // Mask memory
  tsf_ram_mask u_masks (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  tsf_slice_mask_port u_mask_port (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_load   (write_load),
    .mask_wr_data (mask_wr_data),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .mask_word    (mask_word)
  );

  // Compare units, one row per phase
  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    tsf_slice_phase_row u_row (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .mask_word   (mask_word),
      .threshold4  (threshold4),
      .first_row   (first_row),
      .row         (row),
      .window      (windows[p +: DRIFT_BINS]),
      .best_layers (best_layers[p]),
      .best_row    (best_row[p])
    );
  end

  // Best phase and result
  tsf_slice_best_phase u_best_phase (
    .clk         (clk),
    .scan_en     (scan_en),
    .select      (select),
    .capture     (capture),
    .best_layers (best_layers),
    .best_row    (best_row),
    .result      (res_data)
  );

endmodule
