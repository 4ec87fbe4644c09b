// Behavioral model of the 64 x 64 register file with the pins of its LEF view
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [64];

  // masked write, one bit per mask bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row that is written on the same edge returns the row as it was before the write.
  // The output holds its value on edges without a read.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
