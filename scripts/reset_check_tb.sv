// Four-state reset check of the top: every control output is known once a reset has acted
`timescale 1ns/1ps
module reset_check_tb;
  import tsf_pkg::*;

  localparam int FIRST_CHECK = 8;
  localparam int RESET_CYCLES = 24;
  localparam int IDLE_FROM = 12;
  localparam int AXI_TIMEOUT = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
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
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  parula_tsf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .xing_strobe   (xing_strobe),
    .xing_number   (xing_number),
    .seg_valid     (seg_valid),
    .seg_xing      (seg_xing),
    .seg_data      (seg_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks: axi_clk rises on every other clk rising edge
  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5;
    clk = 1'b0;
  end

  // Control outputs, sampled at every clk falling edge once checking is on
  // scan_out is not one of them. It carries data only in shift, and in the netlist each chain
  // ends on a data register without reset, which stays unknown until the logic first writes it.
  // Its unknown bits are reported below.
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"seg_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                             "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
  int unknown_cycles [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint last_unknown [OUTPUTS];
  longint cycle = 0;
  longint checked = 0;
  bit checking = 1'b0;
  bit [CHAINS-1:0] scan_unknown_bits = '0;
  int scan_end_unknown = 0;
  int seg_valid_count = 0;
  int bvalid_count = 0;
  int rvalid_count = 0;

  function automatic bit unknown_at(int index);
    case (index)
      0: return $isunknown(seg_valid);
      1: return $isunknown(s_axi_awready);
      2: return $isunknown(s_axi_wready);
      3: return $isunknown(s_axi_bvalid);
      4: return $isunknown(s_axi_bresp);
      5: return $isunknown(s_axi_arready);
      6: return $isunknown(s_axi_rvalid);
      default: return $isunknown(s_axi_rresp);
    endcase
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_at(i)) begin
          if (unknown_cycles[i] == 0) first_unknown[i] = cycle;
          last_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
      for (int b = 0; b < CHAINS; b++) scan_unknown_bits[b] |= $isunknown(scan_out[b]);
      seg_valid_count += (seg_valid === 1'b1);
      bvalid_count += (s_axi_bvalid === 1'b1 && axi_clk === 1'b1);
      rvalid_count += (s_axi_rvalid === 1'b1 && axi_clk === 1'b1);
    end
  end

  // Crossing strobes and hits, driven on clk falling edges
  bit traffic = 1'b0;
  int xing_phase = 0;
  int xing = 100;
  always @(negedge clk) begin
    if (traffic) begin
      xing_strobe <= (xing_phase == 0);
      xing_number <= 12'(xing);
      for (int k = 0; k < SLICES; k++) begin
        hit_valid[k] <= (xing_phase == 5 + 3 * k);
        // layer k, cell 16k + 5 + k, the crossing of this strobe, a drift of 9 + k
        hit_data[HIT_BITS*k +: HIT_BITS] <= {2'(k), 6'(16 * k + 5 + k), 12'(xing), 12'(9 + k)};
      end
      if (xing_phase == XING_CYCLES - 1) begin
        xing_phase <= 0;
        xing <= (xing + 1) % ORBIT;
      end else begin
        xing_phase <= xing_phase + 1;
      end
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // clk falling edge just before an axi_clk rising edge
  task automatic axi_slot();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output string outcome);
    int waited = 0;
    axi_slot();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    axi_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      outcome = "not accepted";
      return;
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
    end
    outcome = (waited >= AXI_TIMEOUT) ? "no response" : $sformatf("response %b", s_axi_bresp);
    axi_slot();
  endtask

  task automatic axi_read(input logic [11:0] address, output string outcome);
    int waited = 0;
    axi_slot();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    axi_slot();
    s_axi_arvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      outcome = "not accepted";
      return;
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
    end
    outcome = (waited >= AXI_TIMEOUT) ? "no response" : $sformatf("response %b data %h", s_axi_rresp, s_axi_rdata);
    axi_slot();
  endtask

  task automatic step(input string what, input string outcome);
    $display("RESET ran: %s, %s (cycle %0d)", what, outcome, cycle);
  endtask

  initial begin
    string outcome;

    // Both resets from an unknown start, inputs unknown for the first half of the reset
    $display("RESET start: every register, memory and input unknown, both resets low, scan_en low");
    clk_cycles(FIRST_CHECK);
    checking = 1'b1;
    clk_cycles(IDLE_FROM - FIRST_CHECK);
    hit_valid = '0;
    hit_data = '0;
    xing_strobe = 1'b0;
    xing_number = '0;
    axi_idle();
    clk_cycles(RESET_CYCLES - IDLE_FROM);
    axi_slot();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    step("both resets", $sformatf("held %0d clk cycles, outputs checked from cycle %0d", RESET_CYCLES, FIRST_CHECK));

    // Settings: calibration of every wire, one mask in every slice
    // The calibration table has no reset, and the scan chains of the stitched netlist can end on
    // any of its entries, so every entry is written. The wires that the hits use get offsets of
    // their own.
    for (int entry = 0; entry < 256; entry++) begin
      int offset;
      offset = 0;
      for (int k = 0; k < SLICES; k++)
        if (entry == int'({2'(k), 6'(16 * k + 5 + k)})) offset = 7 + k;
      axi_write(12'h030, 32'(entry), outcome);
      axi_write(12'h034, 32'(offset), outcome);
    end
    step("calibration of all 256 wires, the four hit wires at offsets 7 to 10", outcome);
    for (int i = 0; i < 4; i++) axi_write(12'h010 + 12'(4 * i), 32'hffff_ffff, outcome);
    axi_write(12'h020, 32'h000f_0000, outcome);
    step("mask row 0 in every slice", outcome);
    axi_write(12'h004, 32'd1, outcome);
    axi_write(12'h000, 32'd0, outcome);
    step("MASK_COUNT 1 and CONTROL 0", outcome);

    // Traffic: strobes every crossing and one hit a stream a crossing
    traffic = 1'b1;
    clk_cycles(8 * PASS_CYCLES);
    axi_read(12'h008, outcome);
    step("eight passes of traffic, then a STATUS read", outcome);
    axi_read(12'h040, outcome);
    step("COUNT0 read", outcome);

    // Core reset alone, with a write open when it begins
    fork
      axi_write(12'h000, 32'd1, outcome);
      begin
        clk_cycles(3);
        rst_n = 1'b0;
        clk_cycles(RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    step("core reset alone in traffic with a CONTROL write open", outcome);
    axi_write(12'h004, 32'd1, outcome);
    step("MASK_COUNT write after the core reset", outcome);
    clk_cycles(5 * PASS_CYCLES);
    step("five passes after the core reset", "done");

    // AXI reset alone, with a read open when it begins
    fork
      axi_read(12'h004, outcome);
      begin
        clk_cycles(4);
        axi_slot();
        axi_rst_n = 1'b0;
        clk_cycles(RESET_CYCLES);
        axi_slot();
        axi_rst_n = 1'b1;
      end
    join
    step("AXI reset alone with a MASK_COUNT read open", outcome);
    axi_read(12'h004, outcome);
    step("MASK_COUNT read after the AXI reset", outcome);
    clk_cycles(2 * PASS_CYCLES);
    step("two passes after the AXI reset", "done");

    // Verdict
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0)
        $display("PASS output/%s: known in all %0d checked cycles", names[i], checked);
      else
        $display("FAIL output/%s: unknown in %0d of %0d checked cycles, first at cycle %0d, last at cycle %0d",
                 names[i], unknown_cycles[i], checked, first_unknown[i], last_unknown[i]);
    end
    if (|scan_unknown_bits) begin
      string bits;
      string end_bits;
      int at_end;
      bits = "";
      end_bits = "";
      at_end = 0;
      for (int b = 0; b < CHAINS; b++) begin
        if (scan_unknown_bits[b]) bits = {bits, $sformatf(" %0d", b)};
        if ($isunknown(scan_out[b])) end_bits = {end_bits, $sformatf(" %0d", b)};
        at_end += $isunknown(scan_out[b]);
      end
      $display("RESET scan_out bits unknown in some checked cycle:%s", bits);
      $display("RESET scan_out bits unknown at the end: %0d of %0d:%s", at_end, CHAINS, end_bits);
      scan_end_unknown = at_end;
    end
    if (scan_end_unknown != 0)
      $display("FAIL output/scan_out: %0d of %0d bits still unknown at the end", scan_end_unknown, CHAINS);
    else
      $display("PASS output/scan_out: every bit known at the end");
    $display("RESET seen: %0d cycles with seg_valid, %0d write and %0d read responses",
             seg_valid_count, bvalid_count, rvalid_count);
    begin
      int failed;
      failed = 0;
      for (int i = 0; i < OUTPUTS; i++) failed += (unknown_cycles[i] != 0);
      $display("%s reset check: %0d of %0d control outputs unknown after reset, scan_out %s at the end",
               (failed || scan_end_unknown) ? "FAILED" : "PASSED", failed, OUTPUTS,
               scan_end_unknown ? "unknown" : "known");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAILED reset check: watchdog at %0t", $time);
    $finish;
  end

endmodule
