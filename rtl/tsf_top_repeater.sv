// Map repeater register of one slice, placed at the slice's port edge
module tsf_top_repeater
  import tsf_pkg::*;
#(
  parameter int SLICE = 0
) (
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

  // Only wires that a window reads and that lie inside the superlayer get a register.
  // The others are driven low: no slice reads them, and the aligner sends zeros beyond the edge.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    for (genvar wire_index = 0; wire_index < MAP_LAYER_WIRES; wire_index++) begin : g_wire
      localparam int BIT = layer * MAP_LAYER_WIRES + wire_index;
      localparam int CELL = SLICE_CELLS * SLICE + wire_index - OVERLAP;
      localparam bit READ = (wire_index >= layer_offset(layer)) && (wire_index <= layer_offset(layer) + ANCHORS);
      localparam bit INSIDE = (CELL >= 0) && (CELL < LAYER_CELLS);

      if (READ && INSIDE) begin : g_register
        always_ff @(posedge clk) begin
          slice_map_bits[BIT] <= map_bits[BIT];
        end
      end else begin : g_low
        assign slice_map_bits[BIT] = 1'b0;
      end
    end
  end

endmodule
