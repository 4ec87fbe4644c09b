// Segment reports and AXI port states against the model
class tsf_scoreboard;

  virtual tsf_bench_if vif;
  tsf_model model;

  int matched;
  int uncertain_seen;
  int segments_seen;
  longint match_cycles[$];
  longint last_unalign;
  bit open_window;
  int reset_cycles;
  longint reset_began;
  int axi_reset_cycles;
  int reports_seen;
  bit ready_check_on;
  int reset_cycles_checked;

  // creation cycles of the model's reports that the block's report matched
  bit agreed[longint];

  function new(virtual tsf_bench_if bench_if, tsf_model block_model);
    vif = bench_if;
    model = block_model;
    last_unalign = -1000;
    reset_began = -1000;
  endfunction

  static function string describe(bit [SEG_OUT_BITS-1:0] slots);
    string text;
    text = "";
    for (int i = 0; i < SEGMENTS; i++) begin
      bit [SEGMENT_BITS-1:0] slot;
      slot = slots[SEGMENT_BITS * i +: SEGMENT_BITS];
      if (slot[19]) text = {text, $sformatf(" [q%0d a%0d p%0d m%0d]", slot[18], slot[17:12], slot[11:8], slot[7:0])};
      else if (slot != 0) text = {text, $sformatf(" [bad %05x]", slot)};
    end
    return (text == "") ? " none" : text;
  endfunction

  function void compare(tsf_expected_pass expected, bit [XING_BITS-1:0] xing, bit [SEG_OUT_BITS-1:0] slots);
    if (int'(xing) != expected.xing || slots !== expected.slots)
      tsf_bench_log::error($sformatf("pass %0d:%s\n    expected pass %0d:%s", xing, describe(slots),
                                     expected.xing, describe(expected.slots)));
    else begin
      agreed[expected.created] = 1;
      tsf_bench_log::info($sformatf("pass %0d:%s", xing, describe(slots)));
    end
  endfunction

  // a report seen on the segment port
  function void report(bit [XING_BITS-1:0] xing, bit [SEG_OUT_BITS-1:0] slots);
    for (int i = 0; i < SEGMENTS; i++) segments_seen += slots[SEGMENT_BITS * i + 19];
    if ($isunknown({xing, slots})) tsf_bench_log::error("unknown bits on seg_xing or seg_data");

    // stale passes around a loss of alignment
    while (model.expected.size() != 0 && model.expected[0].uncertain) begin
      int sure;
      sure = -1;
      foreach (model.expected[i]) if (sure < 0 && !model.expected[i].uncertain) sure = i;
      if (sure >= 0 && int'(xing) == model.expected[sure].xing) begin
        for (int i = 0; i < sure; i++) void'(model.expected.pop_front());
        break;
      end
      void'(model.expected.pop_front());
      uncertain_seen++;
      if (slots != 0) tsf_bench_log::error($sformatf("stale pass %0d carries segments:%s", xing, describe(slots)));
      return;
    end

    if (model.expected.size() == 0) begin
      if (open_window) begin
        uncertain_seen++;
        if (slots != 0) tsf_bench_log::error($sformatf("stale pass %0d carries segments:%s", xing, describe(slots)));
      end else begin
        tsf_bench_log::error($sformatf("pass %0d reported, none expected:%s", xing, describe(slots)));
      end
      return;
    end

    compare(model.expected[0], xing, slots);
    if (model.expected[0].created > last_unalign) open_window = 0;
    void'(model.expected.pop_front());
    matched++;
    match_cycles.push_back(vif.cycle);
  endfunction

  // every clk falling edge
  function void sample();
    if (model.aligner.unalign_cycle != last_unalign) begin
      last_unalign = model.aligner.unalign_cycle;
      open_window = 1;
      tsf_bench_log::info("the model lost its alignment");
    end
    if (model.reports.size() != reports_seen) begin
      reports_seen = model.reports.size();
      tsf_bench_log::info($sformatf("the model expects pass %0d%s", model.reports[reports_seen-1].xing,
                                    model.reports[reports_seen-1].uncertain ? " (stale)" : ""));
    end

    // outputs count from the third cycle, once the first reset has acted
    if (vif.cycle < 3) return;
    if (vif.seg_valid === 1'b1) report(vif.seg_xing, vif.seg_data);
    else if (vif.seg_valid !== 1'b0) tsf_bench_log::error("seg_valid unknown");

    while (model.expected.size() != 0 && model.expected[0].deadline < vif.cycle) begin
      if (!model.expected[0].uncertain)
        tsf_bench_log::error($sformatf("pass %0d not reported by cycle %0d:%s", model.expected[0].xing,
                                       model.expected[0].deadline, describe(model.expected[0].slots)));
      void'(model.expected.pop_front());
    end

    // Core reset, as the model's copy of the core's reset register shows it in this cycle: reports in
    // flight are lost, however short the reset. One can still leave in the reset's first cycle, and
    // the check above has compared it.
    if (vif.cycle == reset_began + 2) model.expected.delete();
    if (model.core_in_reset) begin
      reset_cycles++;
      if (reset_cycles == 1) reset_began = vif.cycle;
      if (reset_cycles > 3 && vif.seg_valid !== 1'b0) tsf_bench_log::error("seg_valid during the core reset");
    end else begin
      reset_cycles = 0;
    end

    // no ready in any cycle of a core reset, from the first AXI reset on
    if (ready_check_on && model.core_in_reset) begin
      reset_cycles_checked++;
      if (vif.s_axi_awready !== 1'b0 || vif.s_axi_wready !== 1'b0 || vif.s_axi_arready !== 1'b0)
        tsf_bench_log::error($sformatf("AXI ready raised in cycle %0d of a core reset (awready %b wready %b arready %b)",
                                       reset_cycles, vif.s_axi_awready, vif.s_axi_wready, vif.s_axi_arready));
    end

    // AXI reset: no valid or ready once it has acted
    if (vif.axi_rise_next) begin
      if (vif.axi_rst_n === 1'b0) axi_reset_cycles++;
      else axi_reset_cycles = 0;
      if (axi_reset_cycles > 1) ready_check_on = 1;
      if (axi_reset_cycles > 1 &&
          (vif.s_axi_awready !== 1'b0 || vif.s_axi_wready !== 1'b0 || vif.s_axi_arready !== 1'b0 ||
           vif.s_axi_bvalid !== 1'b0 || vif.s_axi_rvalid !== 1'b0))
        tsf_bench_log::error("AXI valid or ready raised during the AXI reset");
    end
  endfunction

  // cycles between reports over the sure passes seen, rounded, since a report's latency may vary
  function int pass_cycles(int first);
    if (match_cycles.size() < first + 2) return 0;
    return int'((2 * (match_cycles[match_cycles.size()-1] - match_cycles[first]) + match_cycles.size() - 1 - first) /
                (2 * (match_cycles.size() - 1 - first)));
  endfunction

endclass
