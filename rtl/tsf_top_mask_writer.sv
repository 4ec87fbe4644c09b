// Mask write unit, which holds one row for every enabled slice until that slice is done
module tsf_top_mask_writer
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bus_rst_n,
  input  logic scan_en,

  input  logic load,
  input  logic [MASK_INDEX_BITS-1:0] load_row,
  input  logic [SLICES-1:0] load_enable,
  input  logic [MASK_BITS-1:0] load_data,
  output logic free,
  output logic busy,

  output logic [SLICES-1:0] mask_wr_valid,
  output logic [MASK_INDEX_BITS-1:0] mask_wr_index,
  output logic [MASK_BITS-1:0] mask_wr_data,
  input  logic [SLICES-1:0] mask_wr_done
);

  logic [SLICES-1:0] waiting;
  logic row_clk;

  // Slices still to answer
  // A held row outlives a core reset alone, since its MASK_WRITE was already answered OKAY, and
  // the slices write it in their first write window after the reset. Only both resets together,
  // as at power-on, empty the unit. The AXI reset register alone must not, because an AXI reset
  // keeps the core's state.
  always_ff @(posedge clk) begin
    if (!rst_n && !bus_rst_n) begin
      waiting <= '0;
    end else if (load) begin
      waiting <= load_enable;
    end else begin
      waiting <= waiting & ~mask_wr_done;
    end
  end

  // Row and word
  tsf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    mask_wr_index <= load_row;
    mask_wr_data <= load_data;
  end

  assign busy = |waiting;
  assign free = ~busy;
  assign mask_wr_valid = waiting;

endmodule
