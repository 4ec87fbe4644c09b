// Reset registers of the core and AXI domains.
// The core's reset register, core_rst_n, is clocked by axi_clk, so a core reset begins and ends
// only at an axi_clk edge and the AXI port's ready registers, which change only there too, can
// see it before it begins. At each axi_clk edge it takes rst_n as presented at that edge and at
// the clk edge before it (rst_n_last), so rst_n low at a clk edge between two axi_clk edges is
// held and begins the reset at the next axi_clk edge. core_rst_n_next is the value that the
// register takes at the coming axi_clk edge.
// Each partition registers core_rst_n again at its port edge, so it enters and leaves reset one
// clk cycle after the top's own logic, and in the top's first cycle out of reset its output
// registers still hold what they took before their own reset. The top's registers that take
// partition outputs are therefore reset by partition_rst_n, which is low while the top's or the
// partitions' reset register shows reset: core_rst_last holds core_rst_n as the partitions take
// it.
module tsf_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  output logic core_rst_n,
  output logic core_rst_n_next,
  output logic partition_rst_n,
  output logic bus_rst_n
);

  logic rst_n_last;
  logic core_rst_last;

  assign core_rst_n_next = rst_n & rst_n_last;

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    core_rst_last <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    core_rst_n <= core_rst_n_next;
    bus_rst_n <= axi_rst_n;
  end

  assign partition_rst_n = core_rst_n & core_rst_last;

endmodule
