// Self-checking top-level testbench of Parula-TSF
module parula_tsf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tsf_pkg::*;
  import tsf_model_pkg::*;
  import tsf_bench_pkg::*;

  tsf_bench_if bench_if();

  parula_tsf dut (
    .clk           (bench_if.clk),
    .rst_n         (bench_if.rst_n),
    .axi_clk       (bench_if.axi_clk),
    .axi_rst_n     (bench_if.axi_rst_n),
    .hit_valid     (bench_if.hit_valid),
    .hit_data      (bench_if.hit_data),
    .xing_strobe   (bench_if.xing_strobe),
    .xing_number   (bench_if.xing_number),
    .seg_valid     (bench_if.seg_valid),
    .seg_xing      (bench_if.seg_xing),
    .seg_data      (bench_if.seg_data),
    .s_axi_awvalid (bench_if.s_axi_awvalid),
    .s_axi_awready (bench_if.s_axi_awready),
    .s_axi_awaddr  (bench_if.s_axi_awaddr),
    .s_axi_wvalid  (bench_if.s_axi_wvalid),
    .s_axi_wready  (bench_if.s_axi_wready),
    .s_axi_wdata   (bench_if.s_axi_wdata),
    .s_axi_wstrb   (bench_if.s_axi_wstrb),
    .s_axi_bvalid  (bench_if.s_axi_bvalid),
    .s_axi_bready  (bench_if.s_axi_bready),
    .s_axi_bresp   (bench_if.s_axi_bresp),
    .s_axi_arvalid (bench_if.s_axi_arvalid),
    .s_axi_arready (bench_if.s_axi_arready),
    .s_axi_araddr  (bench_if.s_axi_araddr),
    .s_axi_rvalid  (bench_if.s_axi_rvalid),
    .s_axi_rready  (bench_if.s_axi_rready),
    .s_axi_rdata   (bench_if.s_axi_rdata),
    .s_axi_rresp   (bench_if.s_axi_rresp),
    .scan_en       (bench_if.scan_en),
    .scan_in       (bench_if.scan_in),
    .scan_out      (bench_if.scan_out)
  );

  tsf_model model;
  tsf_stimulus stimulus;
  tsf_track_source source;
  tsf_scoreboard scoreboard;
  tsf_axi_master axi;
  tsf_runs runs;

  // clk period that the bench is built for
  parameter real PERIOD_NS = 0.959;

  longint max_cycles;
  string test;

  // clocks: axi_clk rises with every other clk rising edge, in the same time step
  //
  // The half periods are constants because the simulator's dataflow optimisation, with a delay read at
  // run time, kept the AND of awvalid and wvalid at its time-0 value. +period_ns is checked instead.
  initial begin : clocks
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns > PERIOD_NS + 1e-6 || period_ns < PERIOD_NS - 1e-6)) begin
      $display("BENCH FAIL: +period_ns=%0.4f asks for a clk period that the bench is not built for (PERIOD_NS = %0.3f)",
               period_ns, PERIOD_NS);
      $error("no clock of %0.4f ns", period_ns);
      $finish;
    end
    bench_if.clk = 0;
    bench_if.axi_clk = 0;
    bench_if.cycle = 0;
    bench_if.axi_rise_next = 1;
    wait (runs != null);
    forever begin
      #(PERIOD_NS / 2.0);
      bench_if.clk = 1;
      bench_if.axi_clk = bench_if.axi_rise_next;
      bench_if.cycle++;
      tsf_bench_log::cycle = bench_if.cycle;
      model.step(bench_if.rst_n, bench_if.axi_rst_n, bench_if.axi_clk, bench_if.hit_valid, bench_if.hit_data,
                 bench_if.xing_strobe, bench_if.xing_number);
      bench_if.axi_rise_next = !bench_if.axi_rise_next;
      #(PERIOD_NS / 2.0);
      bench_if.clk = 0;
      scoreboard.sample();
      source.tick();
      stimulus.drive();
      ->bench_if.driven;
    end
  end

  // watchdog
  initial begin
    wait (runs != null);
    wait (bench_if.cycle >= max_cycles);
    tsf_bench_log::error($sformatf("watchdog: %s still running after %0d cycles", test, max_cycles));
    finish();
  end

  // Every run here is functional, so scan_en must stay low in all of them. The partitions' functional
  // constraints take their scan ports as false paths on that ground.
  always @(posedge bench_if.clk or bench_if.scan_en)
    assert (bench_if.scan_en === 1'b0)
    else tsf_bench_log::error($sformatf("scan_en is %b during the functional run %s", bench_if.scan_en, test));

  task automatic finish();
    if (model.aligner.undecided != 0) begin
      foreach (model.aligner.undecided_log[i])
        if (i < 10) $display("bench rule broken: %s", model.aligner.undecided_log[i]);
      tsf_bench_log::error($sformatf("%0d cases the specification leaves open were driven", model.aligner.undecided));
    end
    $display("%s: %0d cycles, %0d passes compared, %0d stale passes, %0d hits, %0d AXI transfers, %0d misses",
             test, bench_if.cycle, scoreboard.matched, scoreboard.uncertain_seen, stimulus.presented,
             axi.completed, tsf_bench_log::errors);
    if (tsf_bench_log::errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses", tsf_bench_log::errors);
      $finish;
    end
  endtask

  initial begin
    int seed;
    bench_if.rst_n = 0;
    bench_if.axi_rst_n = 0;
    bench_if.hit_valid = 0;
    bench_if.hit_data = 0;
    bench_if.xing_strobe = 0;
    bench_if.xing_number = 0;
    bench_if.scan_en = 0;
    bench_if.scan_in = 0;
    if (!$value$plusargs("test=%s", test)) test = "directed";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    tsf_bench_log::verbose = $test$plusargs("verbose");

    model = new();
    stimulus = new(bench_if);
    source = new(bench_if, model, stimulus);
    scoreboard = new(bench_if, model);
    axi = new(bench_if, model);
    axi.idle();
    max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    runs = new(bench_if, model, axi, stimulus, source, scoreboard);
    void'($value$plusargs("passes=%d", runs.workload_passes));

    case (test)
      "workload": runs.workload();
      "directed": runs.directed();
      "queue": runs.queue();
      "masks": runs.masks();
      "strobes": runs.strobes();
      "orbit": runs.orbit();
      "ghosts": runs.ghosts();
      "registers": runs.registers();
      "resets_units": runs.resets_units();
      "mask_reset": runs.mask_reset();
      "mask_reset_sweep": runs.mask_reset_sweep();
      default: tsf_bench_log::error($sformatf("no run named %s", test));
    endcase
    finish();
  end

endmodule
