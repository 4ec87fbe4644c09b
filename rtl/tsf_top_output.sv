// Segment output register, placed at the east edge
module tsf_top_output
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [XING_BITS-1:0] base,
  input  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] slots,
  output logic seg_valid,
  output logic [XING_BITS-1:0] seg_xing,
  output logic [SEG_OUT_BITS-1:0] seg_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      seg_xing <= base;
      seg_data <= slots;
    end
  end

endmodule
