// Registers beside the mask memory: write data in, mask word out
module tsf_slice_mask_port
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic write_load,
  input  logic [MASK_BITS-1:0] mask_wr_data,
  output logic [MASK_BITS-1:0] write_data,
  input  logic read_valid,
  input  logic [MASK_BITS-1:0] read_data,
  output logic [MASK_BITS-1:0] mask_word
);

  logic write_clk;

  // Write data
  tsf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= mask_wr_data;
  end

  // Mask word, zero for idle cycles and rows at or above the mask count
  always_ff @(posedge clk) begin
    mask_word <= read_data & {MASK_BITS{read_valid}};
  end

endmodule
