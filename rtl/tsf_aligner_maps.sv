// Map outputs: the register on each memory's output and the map register, which adds the neighbor wires.
// Both are clock-gated and load only in the cycle after a read reaches them.
module tsf_aligner_maps
  import tsf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_q,
  input  logic                        scan_en,
  input  logic                        frame_read,
  input  logic                        frame_last,
  input  logic [XING_BITS-1:0]        frame_xing,
  input  logic [SLICES*SLICE_WIRES-1:0] ram_read_data,
  output logic                        map_valid,
  output logic                        map_last,
  output logic [XING_BITS-1:0]        map_xing,
  output logic [SLICES*MAP_BITS-1:0]  map_bits
);

  // map marks, alongside the memory read
  logic                 valid_port_q;
  logic                 valid_read_q;
  logic                 valid_out_q;
  logic                 last_port_q;
  logic                 last_read_q;
  logic                 last_out_q;
  logic [XING_BITS-1:0] xing_port_q;
  logic [XING_BITS-1:0] xing_read_q;
  logic [XING_BITS-1:0] xing_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_port_q <= 1'b0;
      valid_read_q <= 1'b0;
      valid_out_q <= 1'b0;
      map_valid <= 1'b0;
      last_port_q <= 1'b0;
      last_read_q <= 1'b0;
      last_out_q <= 1'b0;
      map_last <= 1'b0;
    end else begin
      valid_port_q <= frame_read;
      valid_read_q <= valid_port_q;
      valid_out_q <= valid_read_q;
      map_valid <= valid_out_q;
      last_port_q <= frame_last;
      last_read_q <= last_port_q;
      last_out_q <= last_read_q;
      map_last <= last_out_q;
    end
  end

  always_ff @(posedge clk) begin
    xing_port_q <= frame_xing;
    xing_read_q <= xing_port_q;
    xing_out_q <= xing_read_q;
    map_xing <= xing_out_q;
  end

  // memory output registers
  logic [SLICE_WIRES-1:0] memory_q [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_memory
    logic                   memory_clk;
    logic [SLICE_WIRES-1:0] data_q;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_read_q),
      .test_enable (scan_en),
      .gated_clk   (memory_clk)
    );

    always_ff @(posedge memory_clk) begin
      data_q <= ram_read_data[SLICE_WIRES*slice +: SLICE_WIRES];
    end

    assign memory_q[slice] = data_q;
  end

  // map registers, cell 16 s + j - 2 of each layer in bit j, zero beyond the superlayer edge
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_map
    logic map_clk;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_out_q),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      for (genvar wire_index = 0; wire_index < MAP_LAYER_WIRES; wire_index++) begin : g_wire
        localparam int CELL = SLICE_CELLS * slice + wire_index - OVERLAP;
        localparam int POSITION = MAP_BITS * slice + MAP_LAYER_WIRES * layer + wire_index;

        if (CELL >= 0 && CELL < LAYER_CELLS) begin : g_cell
          logic cell_q;

          always_ff @(posedge map_clk) begin
            cell_q <= memory_q[CELL / SLICE_CELLS][SLICE_CELLS * layer + CELL % SLICE_CELLS];
          end

          assign map_bits[POSITION] = cell_q;
        end else begin : g_edge
          assign map_bits[POSITION] = 1'b0;
        end
      end
    end
  end

endmodule
