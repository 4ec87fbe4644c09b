// Block model: aligner, history, slices and top, with the expected reports
class tsf_model;

  tsf_aligner_model aligner;
  tsf_top_model top;

  bit [SLICE_WIRES*SLICES-1:0] history[HISTORY];
  int history_xing[HISTORY];
  int passes_since_reset;
  int pass_number;
  bit was_aligned;
  bit bus_in_reset;

  // The model runs a pass in the cycle in which it reads the group's last map, ahead of the block's
  // pipeline. The slices sample a held mask write in their pass cycle 192, which comes 205 cycles
  // later; the mask_reset run sees the same at the ports.
  static const int WINDOW_DELAY = 205;
  longint pass_cycle;
  longint window_cycle;
  longint last_window;

  tsf_expected_pass expected[$];
  tsf_expected_pass reports[$];
  int report_delay;
  longint cycle;

  // core reset register, clocked by axi_clk
  bit rst_n_last;
  bit core_in_reset;
  longint axi_edge_cycle;
  longint reset_starts[$];
  longint reset_last;

  function new();
    aligner = new();
    top = new(aligner);
    report_delay = 3 * PASS_CYCLES;
    pass_number = 0;
    bus_in_reset = 1;
    core_in_reset = 1;
    rst_n_last = 1;
    reset_last = -1;
    last_window = -1;
    core_reset();
  endfunction

  function void core_reset();
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = '0;
      history_xing[i] = 0;
    end
    passes_since_reset = 0;
    was_aligned = 0;
    window_cycle = -1;
    top.reset();
    top.restart();
  endfunction

  // a group has entered the history: run its pass
  function void run_pass();
    tsf_result_t results[SLICES*ANCHORS];
    tsf_result_t slice_results[ANCHORS];
    int base;
    int report_base;
    bit [SEG_OUT_BITS-1:0] slots;
    bit uncertain;

    base = history_xing[0];
    passes_since_reset++;
    pass_number++;
    pass_cycle = cycle;
    window_cycle = cycle + WINDOW_DELAY;
    if (passes_since_reset <= 2) return;

    for (int s = 0; s < SLICES; s++) begin
      top.slices[s].unknown_uses = 0;
      top.slices[s].compare(history, top.threshold4, top.mask_count, slice_results);
      if (top.slices[s].unknown_uses != 0)
        aligner.note_undecided($sformatf("slice %0d compares hits with rows never written", s));
      for (int a = 0; a < ANCHORS; a++) results[ANCHORS * s + a] = slice_results[a];
    end

    if (top.capture(base, pass_number, results, report_base, slots, uncertain)) begin
      tsf_expected_pass report;
      report = new();
      report.xing = report_base;
      report.slots = slots;
      report.uncertain = uncertain;
      report.created = cycle;
      report.deadline = cycle + report_delay;
      expected.push_back(report);
      reports.push_back(report);
    end
  endfunction

  // the first axi_clk edge at or after a clk edge
  function longint axi_edge_from(longint clk_edge);
    return ((clk_edge - axi_edge_cycle) % 2 == 0) ? clk_edge : clk_edge + 1;
  endfunction

  // The edge after which the core's reset register first shows reset, for rst_n low at a clk edge
  // where it was high at the edge before. The register shows reset in the two cycles after that edge.
  function longint reset_edge(longint low_edge);
    return axi_edge_from(low_edge);
  endfunction

  // The last cycle that the core reset shows, for rst_n last low at a clk edge
  function longint reset_end(longint last_low_edge);
    return axi_edge_from(last_low_edge) + 2;
  endfunction

  // A transfer accepted at one axi_clk edge and answered in the axi_clk cycle from another cycle on
  // ends with SLVERR when a core reset began between the two (1), and is served when none did (0). A
  // reset that began in the first cycle of the answer leaves it open (2).
  function int reset_outcome(longint accepted, longint answer_first);
    int outcome;
    outcome = 0;
    foreach (reset_starts[i]) begin
      if (reset_starts[i] > accepted && reset_starts[i] < answer_first) outcome = 1;
      if (reset_starts[i] == answer_first && outcome == 0) outcome = 2;
    end
    return outcome;
  endfunction

  // one presented cycle of the block's inputs; axi_edge marks a cycle that ends on an axi_clk edge
  //
  // The core's reset register takes rst_n at an axi_clk edge and at the clk edge before it, and
  // shows reset in the two cycles after the axi_clk edge if either was low. The model's core reset
  // acts in each cycle before one in which the register shows reset, as it did for rst_n itself.
  function void step(bit rst_n, bit axi_rst_n, bit axi_edge, bit [SLICES-1:0] hit_valid,
                     bit [SLICES*HIT_BITS-1:0] hit_data, bit strobe, bit [XING_BITS-1:0] number);
    tsf_map_event_t map_event;
    bit core_run;
    cycle++;
    if (axi_edge) begin
      axi_edge_cycle = cycle;
      bus_in_reset = !axi_rst_n;
      core_in_reset = !rst_n || !rst_n_last;
    end
    rst_n_last = rst_n;
    core_run = !core_in_reset;

    // first cycle of each core reset, the last few kept
    if (core_in_reset) begin
      if (reset_last != cycle) begin
        reset_starts.push_back(cycle + 1);
        if (reset_starts.size() > 8) void'(reset_starts.pop_front());
      end
      reset_last = cycle + 1;
    end

    if (!core_run && bus_in_reset) top.power_on();
    if (!core_run) begin
      core_reset();
    end
    if (cycle == window_cycle) begin
      last_window = cycle;
      top.write_window();
    end
    aligner.step(core_run, hit_valid, hit_data, strobe, number, map_event);

    if (was_aligned && !aligner.aligned && core_run) top.alignment_lost();
    was_aligned = aligner.aligned;

    if (map_event.valid) begin
      for (int i = 0; i < HISTORY - 1; i++) begin
        history[i] = history[i+1];
        history_xing[i] = history_xing[i+1];
      end
      history[HISTORY-1] = map_event.bits;
      history_xing[HISTORY-1] = map_event.xing;
      if (map_event.last) run_pass();
    end
  endfunction

  function int counter(int index);
    return aligner.counters[index];
  endfunction

endclass
