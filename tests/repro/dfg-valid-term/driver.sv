// Drives one register write into the top through a virtual interface
interface axi_bench_if;
  import tsf_pkg::*;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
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

class axi_writer;
  virtual axi_bench_if vif;

  function new(virtual axi_bench_if bench);
    vif = bench;
  endfunction

  function void idle();
    vif.s_axi_awvalid = 0;
    vif.s_axi_awaddr = 0;
    vif.s_axi_wvalid = 0;
    vif.s_axi_wdata = 0;
    vif.s_axi_wstrb = 0;
    vif.s_axi_bready = 1;
    vif.s_axi_arvalid = 0;
    vif.s_axi_araddr = 0;
    vif.s_axi_rready = 1;
  endfunction

  // address and data together, held until awready
  task automatic write(input bit [11:0] address, input bit [31:0] data, output int waited);
    @(vif.driven);
    vif.s_axi_awvalid = 1;
    vif.s_axi_awaddr = address;
    vif.s_axi_wvalid = 1;
    vif.s_axi_wdata = data;
    vif.s_axi_wstrb = 4'hf;
    for (waited = 0; waited < 100; waited++) begin
      @(vif.driven);
      if (vif.s_axi_awready === 1'b1) break;
    end
    idle();
  endtask
endclass

module axi_driver;
  import tsf_pkg::*;

  axi_bench_if bench();
  axi_writer writer;
  real period_ns;

  parula_tsf dut (
    .clk(bench.clk), .rst_n(bench.rst_n), .axi_clk(bench.axi_clk), .axi_rst_n(bench.axi_rst_n),
    .hit_valid(bench.hit_valid), .hit_data(bench.hit_data),
    .xing_strobe(bench.xing_strobe), .xing_number(bench.xing_number),
    .seg_valid(bench.seg_valid), .seg_xing(bench.seg_xing), .seg_data(bench.seg_data),
    .s_axi_awvalid(bench.s_axi_awvalid), .s_axi_awready(bench.s_axi_awready), .s_axi_awaddr(bench.s_axi_awaddr),
    .s_axi_wvalid(bench.s_axi_wvalid), .s_axi_wready(bench.s_axi_wready),
    .s_axi_wdata(bench.s_axi_wdata), .s_axi_wstrb(bench.s_axi_wstrb),
    .s_axi_bvalid(bench.s_axi_bvalid), .s_axi_bready(bench.s_axi_bready), .s_axi_bresp(bench.s_axi_bresp),
    .s_axi_arvalid(bench.s_axi_arvalid), .s_axi_arready(bench.s_axi_arready), .s_axi_araddr(bench.s_axi_araddr),
    .s_axi_rvalid(bench.s_axi_rvalid), .s_axi_rready(bench.s_axi_rready),
    .s_axi_rdata(bench.s_axi_rdata), .s_axi_rresp(bench.s_axi_rresp),
    .scan_en(bench.scan_en), .scan_in(bench.scan_in), .scan_out(bench.scan_out));

  // The period is read at run time, as the testbench's clock did. CONSTANT_CLOCK builds the clock
  // that the testbench has now, whose half periods are constants and which only checks the plusarg.
`ifdef CONSTANT_CLOCK
  parameter real PERIOD_NS = 0.959;

  initial begin
    period_ns = PERIOD_NS;
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns > PERIOD_NS + 1e-6 || period_ns < PERIOD_NS - 1e-6)) begin
      $display("clock period %0.4f ns not built", period_ns);
      $finish;
    end
    bench.clk = 0;
    bench.axi_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      bench.clk = 1;
      bench.axi_clk = !bench.axi_clk;
      #(PERIOD_NS / 2.0);
      bench.clk = 0;
      ->bench.driven;
    end
  end
`else
  initial begin
    period_ns = 0.959;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench.clk = 0;
    bench.axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      bench.clk = 1;
      bench.axi_clk = !bench.axi_clk;
      #(period_ns / 2.0);
      bench.clk = 0;
      ->bench.driven;
    end
  end
`endif

  initial begin
    int waited;
    writer = new(bench);
    writer.idle();
    bench.rst_n = 0;
    bench.axi_rst_n = 0;
    bench.hit_valid = 0;
    bench.hit_data = 0;
    bench.xing_strobe = 0;
    bench.xing_number = 0;
    bench.scan_en = 0;
    bench.scan_in = 0;
    repeat (8) @(bench.driven);
    bench.rst_n = 1;
    bench.axi_rst_n = 1;
    repeat (8) @(bench.driven);
    writer.write(12'h010, 32'h0000_00a5, waited);
    if (bench.s_axi_awready === 1'b1)
      $display("write accepted after %0d cycles", waited);
    else
      $display("write not accepted in %0d cycles", waited);
    $finish;
  end
endmodule
