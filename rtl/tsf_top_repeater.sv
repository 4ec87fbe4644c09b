// Map repeater register of one slice, placed at the slice's port edge
module tsf_top_repeater
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic map_valid,
  input  logic map_last,
  input  logic [MAP_BITS-1:0] map_bits,
  output logic slice_map_valid,
  output logic slice_map_last,
  output logic [MAP_BITS-1:0] slice_map_bits
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_map_valid <= 1'b0;
      slice_map_last <= 1'b0;
    end else begin
      slice_map_valid <= map_valid;
      slice_map_last <= map_last;
    end
  end

  always_ff @(posedge clk) begin
    slice_map_bits <= map_bits;
  end

endmodule
