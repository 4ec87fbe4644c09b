// Calibration table of 256 wire offsets, with one clock gate per entry.
// Each stream reads only the 64 entries of its own slice, since a hit of another slice is dropped.
module tsf_aligner_cal
  import tsf_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           cal_wr_valid,
  input  logic [WIRE_BITS-1:0]           cal_wr_index,
  input  logic [OFFSET_BITS-1:0]         cal_wr_data,
  input  logic [WIRE_BITS-1:0]           cal_rd_index,
  output logic [OFFSET_BITS-1:0]         cal_rd_data,
  input  logic [SLICES*6-1:0]            lookup_index,
  output logic [SLICES*OFFSET_BITS-1:0]  lookup_offset
);

  localparam int ENTRIES = 1 << WIRE_BITS;

  // write port register
  // It takes no reset, so that a write that the top committed as a core reset began still lands.
  logic                   write_valid_q;
  logic [WIRE_BITS-1:0]   write_index_q;
  logic [OFFSET_BITS-1:0] write_data_q;

  always_ff @(posedge clk) begin
    write_valid_q <= cal_wr_valid;
    write_index_q <= cal_wr_index;
    write_data_q <= cal_wr_data;
  end

  // entries
  logic [OFFSET_BITS-1:0] offsets [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [OFFSET_BITS-1:0] offset_q;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid_q && (write_index_q == WIRE_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      offset_q <= write_data_q;
    end

    assign offsets[entry] = offset_q;
  end

  // read back
  always_ff @(posedge clk) begin
    cal_rd_data <= offsets[cal_rd_index];
  end

  // lookups, {layer, stream, cell modulo 16}
  for (genvar stream = 0; stream < SLICES; stream++) begin : g_lookup
    logic [5:0] index;

    assign index = lookup_index[6*stream +: 6];
    assign lookup_offset[OFFSET_BITS*stream +: OFFSET_BITS] = offsets[{index[5:4], 2'(stream), index[3:0]}];
  end

endmodule
