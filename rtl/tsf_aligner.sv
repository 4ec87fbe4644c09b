// Aligner partition: corrects the hits of the four streams, writes them into the crossing maps of the four
// slices and sends each slice its map of every crossing, with the neighbor wires. Every step of a hit runs a
// fixed number of cycles after its presentation, and the crossing counter is handed down with it, so the
// queue, write, read and clear order of the cycle of presentation holds exactly.
module tsf_aligner
  import tsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLICES-1:0]             hit_valid,
  input  logic [SLICES*HIT_BITS-1:0]    hit_data,
  input  logic                          xing_strobe,
  input  logic [XING_BITS-1:0]          xing_number,
  input  logic                          cal_wr_valid,
  input  logic [WIRE_BITS-1:0]          cal_wr_index,
  input  logic [OFFSET_BITS-1:0]        cal_wr_data,
  input  logic [WIRE_BITS-1:0]          cal_rd_index,
  output logic [OFFSET_BITS-1:0]        cal_rd_data,
  input  logic [$clog2(COUNTERS)-1:0]   count_select,
  output logic [COUNT_BITS-1:0]         count_value,
  output logic                          aligned,
  output logic                          map_valid,
  output logic                          map_last,
  output logic [XING_BITS-1:0]          map_xing,
  output logic [SLICES*MAP_BITS-1:0]    map_bits,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ALIGNER_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ALIGNER_CHAINS-1:0]     scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // crossing counter
  logic                 strobe_missing;
  logic                 strobe_mismatch;
  logic                 realign;
  logic [XING_BITS-1:0] read_xing;
  logic [XING_BITS-1:0] read_xing_complement;
  logic [5:0]           row_offset;
  logic [5:0]           row_offset_wrap;
  logic                 frame_aligned;
  logic                 frame_pop;
  logic                 frame_read;
  logic [5:0]           frame_row;
  logic                 frame_last;
  logic [XING_BITS-1:0] frame_xing;
  logic                 wipe;
  logic [5:0]           wipe_row;

  tsf_aligner_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_n_q              (rst_n_q),
    .xing_strobe          (xing_strobe),
    .xing_number          (xing_number),
    .aligned              (aligned),
    .strobe_missing       (strobe_missing),
    .strobe_mismatch      (strobe_mismatch),
    .realign              (realign),
    .read_xing            (read_xing),
    .read_xing_complement (read_xing_complement),
    .row_offset           (row_offset),
    .row_offset_wrap      (row_offset_wrap),
    .frame_aligned        (frame_aligned),
    .frame_pop            (frame_pop),
    .frame_read           (frame_read),
    .frame_row            (frame_row),
    .frame_last           (frame_last),
    .frame_xing           (frame_xing),
    .wipe                 (wipe),
    .wipe_row             (wipe_row)
  );

  // calibration table
  logic [SLICES*6-1:0]           cal_index;
  logic [SLICES*OFFSET_BITS-1:0] cal_offset;

  tsf_aligner_cal u_cal (
    .clk           (clk),
    .scan_en       (scan_en),
    .cal_wr_valid  (cal_wr_valid),
    .cal_wr_index  (cal_wr_index),
    .cal_wr_data   (cal_wr_data),
    .cal_rd_index  (cal_rd_index),
    .cal_rd_data   (cal_rd_data),
    .lookup_index  (cal_index),
    .lookup_offset (cal_offset)
  );

  // streams
  logic [SLICES-1:0]             drop_late;
  logic [SLICES-1:0]             drop_beyond;
  logic [SLICES-1:0]             drop_slice;
  logic [SLICES-1:0]             drop_full;
  logic [SLICES-1:0]             drop_unaligned;
  logic [SLICES-1:0]             ram_read_enable;
  logic [SLICES*6-1:0]           ram_read_row;
  logic [SLICES*SLICE_WIRES-1:0] ram_read_data;
  logic [SLICES-1:0]             ram_write_enable;
  logic [SLICES*6-1:0]           ram_write_row;
  logic [SLICES-1:0]             ram_write_bit;
  logic [SLICES*SLICE_WIRES-1:0] ram_write_mask;

  for (genvar stream = 0; stream < SLICES; stream++) begin : g_stream
    logic       entry_valid;
    logic       entry_slice_ok;
    logic [5:0] entry_row;
    logic [5:0] entry_bit;
    logic       entry_write_now;
    logic       entry_late_now;
    logic       entry_write_next;
    logic       entry_late_next;

    tsf_aligner_hit #(
      .STREAM (stream)
    ) u_hit (
      .clk                  (clk),
      .rst_n                (rst_n),
      .rst_n_q              (rst_n_q),
      .hit_valid            (hit_valid[stream]),
      .hit_data             (hit_data[HIT_BITS*stream +: HIT_BITS]),
      .cal_index            (cal_index[6*stream +: 6]),
      .cal_offset           (cal_offset[OFFSET_BITS*stream +: OFFSET_BITS]),
      .read_xing            (read_xing),
      .read_xing_complement (read_xing_complement),
      .row_offset           (row_offset),
      .row_offset_wrap      (row_offset_wrap),
      .entry_valid          (entry_valid),
      .entry_slice_ok       (entry_slice_ok),
      .entry_row            (entry_row),
      .entry_bit            (entry_bit),
      .entry_write_now      (entry_write_now),
      .entry_late_now       (entry_late_now),
      .entry_write_next     (entry_write_next),
      .entry_late_next      (entry_late_next)
    );

    tsf_aligner_queue u_queue (
      .clk              (clk),
      .rst_n_q          (rst_n_q),
      .entry_valid      (entry_valid),
      .entry_slice_ok   (entry_slice_ok),
      .entry_row        (entry_row),
      .entry_bit        (entry_bit),
      .entry_write_now  (entry_write_now),
      .entry_late_now   (entry_late_now),
      .entry_write_next (entry_write_next),
      .entry_late_next  (entry_late_next),
      .frame_aligned    (frame_aligned),
      .frame_pop        (frame_pop),
      .frame_read       (frame_read),
      .frame_row        (frame_row),
      .wipe             (wipe),
      .wipe_row         (wipe_row),
      .ram_read_enable  (ram_read_enable[stream]),
      .ram_read_row     (ram_read_row[6*stream +: 6]),
      .ram_write_enable (ram_write_enable[stream]),
      .ram_write_row    (ram_write_row[6*stream +: 6]),
      .ram_write_bit    (ram_write_bit[stream]),
      .ram_write_mask   (ram_write_mask[SLICE_WIRES*stream +: SLICE_WIRES]),
      .drop_unaligned   (drop_unaligned[stream]),
      .drop_slice       (drop_slice[stream]),
      .drop_full        (drop_full[stream]),
      .drop_late        (drop_late[stream]),
      .drop_beyond      (drop_beyond[stream])
    );
  end

  // map memories, one a slice
  tsf_ram_map u_map0 (
    .clk          (clk),
    .read_enable  (ram_read_enable[0]),
    .read_row     (ram_read_row[5:0]),
    .read_data    (ram_read_data[63:0]),
    .write_enable (ram_write_enable[0]),
    .write_row    (ram_write_row[5:0]),
    .write_data   ({SLICE_WIRES{ram_write_bit[0]}}),
    .write_mask   (ram_write_mask[63:0])
  );

  tsf_ram_map u_map1 (
    .clk          (clk),
    .read_enable  (ram_read_enable[1]),
    .read_row     (ram_read_row[11:6]),
    .read_data    (ram_read_data[127:64]),
    .write_enable (ram_write_enable[1]),
    .write_row    (ram_write_row[11:6]),
    .write_data   ({SLICE_WIRES{ram_write_bit[1]}}),
    .write_mask   (ram_write_mask[127:64])
  );

  tsf_ram_map u_map2 (
    .clk          (clk),
    .read_enable  (ram_read_enable[2]),
    .read_row     (ram_read_row[17:12]),
    .read_data    (ram_read_data[191:128]),
    .write_enable (ram_write_enable[2]),
    .write_row    (ram_write_row[17:12]),
    .write_data   ({SLICE_WIRES{ram_write_bit[2]}}),
    .write_mask   (ram_write_mask[191:128])
  );

  tsf_ram_map u_map3 (
    .clk          (clk),
    .read_enable  (ram_read_enable[3]),
    .read_row     (ram_read_row[23:18]),
    .read_data    (ram_read_data[255:192]),
    .write_enable (ram_write_enable[3]),
    .write_row    (ram_write_row[23:18]),
    .write_data   ({SLICE_WIRES{ram_write_bit[3]}}),
    .write_mask   (ram_write_mask[255:192])
  );

  // maps to the slices
  tsf_aligner_maps u_maps (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .frame_read    (frame_read),
    .frame_last    (frame_last),
    .frame_xing    (frame_xing),
    .ram_read_data (ram_read_data),
    .map_valid     (map_valid),
    .map_last      (map_last),
    .map_xing      (map_xing),
    .map_bits      (map_bits)
  );

  // counters
  tsf_aligner_counters u_counters (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .drop_late       (drop_late),
    .drop_beyond     (drop_beyond),
    .drop_slice      (drop_slice),
    .drop_full       (drop_full),
    .drop_unaligned  (drop_unaligned),
    .strobe_missing  (strobe_missing),
    .strobe_mismatch (strobe_mismatch),
    .realign         (realign),
    .count_select    (count_select),
    .count_value     (count_value)
  );

endmodule
