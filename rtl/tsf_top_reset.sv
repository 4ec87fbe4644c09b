// Reset registers of the core and AXI domains
module tsf_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  output logic core_rst_n,
  output logic bus_rst_n
);

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    bus_rst_n <= axi_rst_n;
  end

endmodule
