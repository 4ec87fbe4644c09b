// Crossing map memory of one slice, 64 crossings of 64 wires
module tsf_ram_map (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
