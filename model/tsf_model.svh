// Block model: aligner, history, slices and top, with the expected reports
class tsf_model;

  tsf_aligner_model aligner;
  tsf_top_model top;

  bit [SLICE_WIRES*SLICES-1:0] history[HISTORY];
  int history_xing[HISTORY];
  int passes_since_reset;
  int pass_number;
  bit was_aligned;

  tsf_expected_pass expected[$];
  tsf_expected_pass reports[$];
  int report_delay;
  longint cycle;

  function new();
    aligner = new();
    top = new(aligner);
    report_delay = 3 * PASS_CYCLES;
    pass_number = 0;
    core_reset();
  endfunction

  function void core_reset();
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = '0;
      history_xing[i] = 0;
    end
    passes_since_reset = 0;
    was_aligned = 0;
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

  // one presented cycle of the block's inputs
  function void step(bit rst_n, bit [SLICES-1:0] hit_valid, bit [SLICES*HIT_BITS-1:0] hit_data,
                     bit strobe, bit [XING_BITS-1:0] number);
    tsf_map_event_t map_event;
    cycle++;
    if (!rst_n) begin
      core_reset();
    end
    aligner.step(rst_n, hit_valid, hit_data, strobe, number, map_event);

    if (was_aligned && !aligner.aligned && rst_n) top.alignment_lost();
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
