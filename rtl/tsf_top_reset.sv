// Reset registers of the core and AXI domains.
// Each partition registers core_rst_n again at its port edge, so it enters and leaves reset one
// cycle after the top's own logic, and in the top's first cycle out of a one-cycle reset its
// output registers still hold what they took before their own reset. The top's registers that
// take partition outputs are therefore reset by partition_rst_n, which is low while the top's
// or the partitions' reset register shows reset.
module tsf_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  output logic core_rst_n,
  output logic partition_rst_n,
  output logic bus_rst_n
);

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    partition_rst_n <= rst_n & core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    bus_rst_n <= axi_rst_n;
  end

endmodule
