// Parula-TSF track segment finder, top level
module parula_tsf
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,

  input  logic [SLICES-1:0] hit_valid,
  input  logic [SLICES*HIT_BITS-1:0] hit_data,
  input  logic xing_strobe,
  input  logic [XING_BITS-1:0] xing_number,

  output logic seg_valid,
  output logic [XING_BITS-1:0] seg_xing,
  output logic [SEG_OUT_BITS-1:0] seg_data,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic scan_en,
  // The top's own chains are stitched after placement, so their inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  localparam int ALIGNER_SCAN = TOP_CHAINS;
  localparam int SLICE_SCAN = TOP_CHAINS + ALIGNER_CHAINS;

  logic core_rst_n;
  logic core_rst_n_next;
  logic partition_rst_n;
  logic bus_rst_n;

  logic request_toggle;
  logic request_write;
  logic [9:0] request_word;
  logic [31:0] request_data;
  logic request_full;
  logic response_shown;
  logic answer_toggle;
  logic answer_error;
  logic [31:0] answer_data;

  logic cfg_threshold4;
  logic [MASK_INDEX_BITS-1:0] cfg_mask_count;
  logic mask_load;
  logic [MASK_INDEX_BITS-1:0] mask_load_row;
  logic [SLICES-1:0] mask_load_enable;
  logic [MASK_BITS-1:0] mask_data;
  logic mask_free;
  logic mask_busy;
  logic [SLICES-1:0] mask_wr_valid;
  logic [MASK_INDEX_BITS-1:0] mask_wr_index;
  logic [MASK_BITS-1:0] mask_wr_data;
  logic [SLICES-1:0] mask_wr_done;

  logic cal_wr_valid;
  logic [WIRE_BITS-1:0] cal_wr_index;
  logic [OFFSET_BITS-1:0] cal_wr_data;
  logic [WIRE_BITS-1:0] cal_rd_index;
  logic [OFFSET_BITS-1:0] cal_rd_data;
  logic [$clog2(COUNTERS)-1:0] count_select;
  logic [COUNT_BITS-1:0] count_value;
  logic aligned;

  logic map_valid;
  logic map_last;
  logic [XING_BITS-1:0] map_xing;
  logic [SLICES*MAP_BITS-1:0] map_bits;
  logic [SLICES-1:0] slice_map_valid;
  logic [SLICES-1:0] slice_map_last;
  logic [SLICES-1:0][MAP_BITS-1:0] slice_map_bits;
  logic [XING_BITS-1:0] base_xing;

  logic [SLICES-1:0] res_valid;
  logic [SLICES-1:0] res_shift;
  logic [SLICES-1:0][RESULT_BITS-1:0] res_data;

  logic shift;
  logic pass_start;
  logic [SLICES*ANCHORS-1:0][RESULT_FIELD-1:0] next_fields;
  logic [XING_BITS-1:0] next_base;
  logic [SLICES*ANCHORS-1:0] held_valid;
  logic [SLICES*ANCHORS-1:0] held_quality;
  logic [SLICES*ANCHORS-1:0][PHASE_BITS-1:0] held_phase;
  logic [SLICES*ANCHORS-1:0][MASK_INDEX_BITS-1:0] held_mask;
  logic [XING_BITS-1:0] held_base;
  logic [SLICES*ANCHORS-1:0] held_blocked;
  logic [SLICES*ANCHORS-1:0] next_blocked;
  logic send;
  logic send_next;
  logic [SLICES*ANCHORS-1:0] send_anchor;
  logic [PHASES-1:0] held_window;
  logic [PHASES-1:0] next_window;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] slots;
  logic select_done;

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Resets
  tsf_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .core_rst_n_next (core_rst_n_next),
    .partition_rst_n (partition_rst_n),
    .bus_rst_n       (bus_rst_n)
  );

  // Register access
  tsf_top_axi u_axi (
    .axi_clk        (axi_clk),
    .bus_rst_n      (bus_rst_n),
    .core_rst_n     (core_rst_n),
    .core_rst_n_next(core_rst_n_next),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_data   (request_data),
    .request_full   (request_full),
    .response_shown (response_shown),
    .answer_toggle  (answer_toggle),
    .answer_error   (answer_error),
    .answer_data    (answer_data)
  );

  tsf_top_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .partition_rst_n  (partition_rst_n),
    .bus_rst_n        (bus_rst_n),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_word     (request_word),
    .request_data     (request_data),
    .request_full     (request_full),
    .response_shown   (response_shown),
    .answer_toggle    (answer_toggle),
    .answer_error     (answer_error),
    .answer_data      (answer_data),
    .aligned          (aligned),
    .mask_busy        (mask_busy),
    .mask_free        (mask_free),
    .mask_load        (mask_load),
    .mask_load_row    (mask_load_row),
    .mask_load_enable (mask_load_enable),
    .mask_data        (mask_data),
    .cfg_threshold4   (cfg_threshold4),
    .cfg_mask_count   (cfg_mask_count),
    .cal_wr_valid     (cal_wr_valid),
    .cal_wr_index     (cal_wr_index),
    .cal_wr_data      (cal_wr_data),
    .cal_rd_index     (cal_rd_index),
    .cal_rd_data      (cal_rd_data),
    .count_select     (count_select),
    .count_value      (count_value)
  );

  tsf_top_mask_writer u_mask_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bus_rst_n     (bus_rst_n),
    .scan_en       (scan_en),
    .load          (mask_load),
    .load_row      (mask_load_row),
    .load_enable   (mask_load_enable),
    .load_data     (mask_data),
    .free          (mask_free),
    .busy          (mask_busy),
    .mask_wr_valid (mask_wr_valid),
    .mask_wr_index (mask_wr_index),
    .mask_wr_data  (mask_wr_data),
    .mask_wr_done  (mask_wr_done)
  );

  // Aligner
  tsf_aligner u_aligner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .xing_strobe  (xing_strobe),
    .xing_number  (xing_number),
    .cal_wr_valid (cal_wr_valid),
    .cal_wr_index (cal_wr_index),
    .cal_wr_data  (cal_wr_data),
    .cal_rd_index (cal_rd_index),
    .cal_rd_data  (cal_rd_data),
    .count_select (count_select),
    .count_value  (count_value),
    .aligned      (aligned),
    .map_valid    (map_valid),
    .map_last     (map_last),
    .map_xing     (map_xing),
    .map_bits     (map_bits),
    .scan_en      (scan_en),
    .scan_in      (scan_in[ALIGNER_SCAN +: ALIGNER_CHAINS]),
    .scan_out     (scan_out[ALIGNER_SCAN +: ALIGNER_CHAINS])
  );

  // Map repeaters
  // These, the base, the capture and the ghost marks take partition outputs, so they are reset
  // by partition_rst_n.
  tsf_top_repeater #(
    .SLICE (0)
  ) u_repeater0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .map_valid       (map_valid),
    .map_last        (map_last),
    .map_bits        (map_bits[0*MAP_BITS +: MAP_BITS]),
    .slice_map_valid (slice_map_valid[0]),
    .slice_map_last  (slice_map_last[0]),
    .slice_map_bits  (slice_map_bits[0])
  );

  tsf_top_repeater #(
    .SLICE (1)
  ) u_repeater1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .map_valid       (map_valid),
    .map_last        (map_last),
    .map_bits        (map_bits[1*MAP_BITS +: MAP_BITS]),
    .slice_map_valid (slice_map_valid[1]),
    .slice_map_last  (slice_map_last[1]),
    .slice_map_bits  (slice_map_bits[1])
  );

  tsf_top_repeater #(
    .SLICE (2)
  ) u_repeater2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .map_valid       (map_valid),
    .map_last        (map_last),
    .map_bits        (map_bits[2*MAP_BITS +: MAP_BITS]),
    .slice_map_valid (slice_map_valid[2]),
    .slice_map_last  (slice_map_last[2]),
    .slice_map_bits  (slice_map_bits[2])
  );

  tsf_top_repeater #(
    .SLICE (3)
  ) u_repeater3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .map_valid       (map_valid),
    .map_last        (map_last),
    .map_bits        (map_bits[3*MAP_BITS +: MAP_BITS]),
    .slice_map_valid (slice_map_valid[3]),
    .slice_map_last  (slice_map_last[3]),
    .slice_map_bits  (slice_map_bits[3])
  );

  tsf_top_base u_base (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .map_valid (map_valid),
    .map_last  (map_last),
    .map_xing  (map_xing),
    .base_xing (base_xing)
  );

  // Slices
  tsf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .map_valid      (slice_map_valid[0]),
    .map_last       (slice_map_last[0]),
    .map_bits       (slice_map_bits[0]),
    .cfg_threshold4 (cfg_threshold4),
    .cfg_mask_count (cfg_mask_count),
    .mask_wr_valid  (mask_wr_valid[0]),
    .mask_wr_index  (mask_wr_index),
    .mask_wr_data   (mask_wr_data),
    .mask_wr_done   (mask_wr_done[0]),
    .res_valid      (res_valid[0]),
    .res_shift      (res_shift[0]),
    .res_data       (res_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN + 0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tsf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .map_valid      (slice_map_valid[1]),
    .map_last       (slice_map_last[1]),
    .map_bits       (slice_map_bits[1]),
    .cfg_threshold4 (cfg_threshold4),
    .cfg_mask_count (cfg_mask_count),
    .mask_wr_valid  (mask_wr_valid[1]),
    .mask_wr_index  (mask_wr_index),
    .mask_wr_data   (mask_wr_data),
    .mask_wr_done   (mask_wr_done[1]),
    .res_valid      (res_valid[1]),
    .res_shift      (res_shift[1]),
    .res_data       (res_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN + 1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tsf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .map_valid      (slice_map_valid[2]),
    .map_last       (slice_map_last[2]),
    .map_bits       (slice_map_bits[2]),
    .cfg_threshold4 (cfg_threshold4),
    .cfg_mask_count (cfg_mask_count),
    .mask_wr_valid  (mask_wr_valid[2]),
    .mask_wr_index  (mask_wr_index),
    .mask_wr_data   (mask_wr_data),
    .mask_wr_done   (mask_wr_done[2]),
    .res_valid      (res_valid[2]),
    .res_shift      (res_shift[2]),
    .res_data       (res_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN + 2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tsf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .map_valid      (slice_map_valid[3]),
    .map_last       (slice_map_last[3]),
    .map_bits       (slice_map_bits[3]),
    .cfg_threshold4 (cfg_threshold4),
    .cfg_mask_count (cfg_mask_count),
    .mask_wr_valid  (mask_wr_valid[3]),
    .mask_wr_index  (mask_wr_index),
    .mask_wr_data   (mask_wr_data),
    .mask_wr_done   (mask_wr_done[3]),
    .res_valid      (res_valid[3]),
    .res_shift      (res_shift[3]),
    .res_data       (res_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN + 3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Results, ghosts and selection
  tsf_top_capture u_capture (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_shift    (res_shift),
    .res_data     (res_data),
    .base_xing    (base_xing),
    .shift        (shift),
    .pass_start   (pass_start),
    .next_fields  (next_fields),
    .next_base    (next_base),
    .held_valid   (held_valid),
    .held_quality (held_quality),
    .held_phase   (held_phase),
    .held_mask    (held_mask),
    .held_base    (held_base)
  );

  tsf_top_ghost u_ghost (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .shift        (shift),
    .start        (pass_start),
    .held_phase   (held_phase),
    .next_fields  (next_fields),
    .send         (send),
    .send_next    (send_next),
    .send_anchor  (send_anchor),
    .held_window  (held_window),
    .next_window  (next_window),
    .walk_done    (select_done),
    .held_blocked (held_blocked),
    .next_blocked (next_blocked)
  );

  tsf_top_select u_select (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (pass_start),
    .held_base    (held_base),
    .next_base    (next_base),
    .held_valid   (held_valid),
    .held_quality (held_quality),
    .held_phase   (held_phase),
    .held_mask    (held_mask),
    .next_fields  (next_fields),
    .held_blocked (held_blocked),
    .next_blocked (next_blocked),
    .send         (send),
    .send_next    (send_next),
    .send_anchor  (send_anchor),
    .held_window  (held_window),
    .next_window  (next_window),
    .slots        (slots),
    .done         (select_done)
  );

  // Segment output
  tsf_top_output u_output (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (select_done),
    .base      (held_base),
    .slots     (slots),
    .seg_valid (seg_valid),
    .seg_xing  (seg_xing),
    .seg_data  (seg_data)
  );

endmodule
