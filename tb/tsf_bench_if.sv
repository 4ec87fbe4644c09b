// Block ports as the testbench drives and samples them
interface tsf_bench_if;

  import tsf_pkg::*;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // the next clk rising edge is also an axi_clk rising edge
  logic axi_rise_next;
  longint cycle;

  // inputs of the coming cycle are driven
  event driven;

  logic [SLICES-1:0] hit_valid;
  logic [SLICES*HIT_BITS-1:0] hit_data;
  logic xing_strobe;
  logic [XING_BITS-1:0] xing_number;

  logic seg_valid;
  logic [XING_BITS-1:0] seg_xing;
  logic [SEG_OUT_BITS-1:0] seg_data;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

endinterface
