// Top model: registers, ghost cancellation and best-eight selection
class tsf_top_model;

  static const bit [1:0] OKAY = 2'b00;
  static const bit [1:0] SLVERR = 2'b10;

  tsf_aligner_model aligner;
  tsf_slice_model slices[SLICES];

  // core registers
  bit threshold4;
  int mask_count;
  bit [31:0] mask_data[4];
  int cal_index;

  // mask write unit
  bit mask_held;
  int held_row;
  bit [MASK_BITS-1:0] held_mask;
  bit [SLICES-1:0] held_enables;

  // segments sent for the last reported pass, and the candidates of the pass not yet reported
  tsf_candidate_t older[$];
  tsf_candidate_t pending[$];
  // candidates of reported passes that a sent neighbour removed
  tsf_candidate_t ghosts[$];
  bit pending_valid;
  int pending_pass;
  bit pending_uncertain;
  int pending_base;
  int uncertain_passes;

  function new(tsf_aligner_model aligner_model);
    aligner = aligner_model;
    for (int s = 0; s < SLICES; s++) slices[s] = new(s);
    reset();
  endfunction

  function void reset();
    threshold4 = 0;
    mask_count = 0;
    for (int i = 0; i < 4; i++) mask_data[i] = 0;
    cal_index = 0;
    older.delete();
    pending.delete();
    pending_valid = 0;
    pending_uncertain = 0;
    uncertain_passes = 0;
  endfunction

  // register writes, applied when the response is seen
  function bit [1:0] write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes);
    int word;
    word = int'(address) & 'hffc;
    if (strobes != 4'hf) return SLVERR;
    case (word)
      'h000: threshold4 = data[0];
      'h004: mask_count = int'(data[7:0]);
      'h010, 'h014, 'h018, 'h01c: mask_data[(word - 'h010) / 4] = data;
      'h020: begin
        if (int'(data[7:0]) >= MASK_READS) return SLVERR;
        load_mask_unit(int'(data[7:0]), {mask_data[3], mask_data[2], mask_data[1], mask_data[0]}, data[16 +: SLICES]);
      end
      'h030: cal_index = int'(data[7:0]);
      'h034: aligner.write_offset(cal_index, int'(data[9:0]));
      default: return SLVERR;
    endcase
    return OKAY;
  endfunction

  // An answered MASK_WRITE enters the unit. The unit takes a write only when it is free, so a row that
  // it still holds here has been written in a window that the model placed a little late.
  function void load_mask_unit(int row, bit [MASK_BITS-1:0] value, bit [SLICES-1:0] enables);
    if (mask_held) write_window();
    mask_held = enables != 0;
    held_row = row;
    held_mask = value;
    held_enables = enables;
  endfunction

  // the slices' write window of a running pass
  function void write_window();
    if (!mask_held) return;
    for (int s = 0; s < SLICES; s++)
      if (held_enables[s]) slices[s].write_mask(held_row, held_mask);
    mask_held = 0;
  endfunction

  // both resets together empty the unit; a core reset alone leaves the held row to the first window after it
  function void power_on();
    mask_held = 0;
  endfunction

  // register reads: response, data and the bits that are decided
  function void read(bit [11:0] address, output bit [1:0] response, output bit [31:0] data, output bit [31:0] care);
    int word;
    word = int'(address) & 'hffc;
    response = OKAY;
    data = 0;
    care = 32'hffff_ffff;
    case (word)
      'h000: data = {31'b0, threshold4};
      'h004: data = mask_count;
      'h008: begin
        data = {31'b0, aligner.aligned};
        care = 32'hffff_fffd;
      end
      'h010, 'h014, 'h018, 'h01c: data = mask_data[(word - 'h010) / 4];
      'h030: data = cal_index;
      'h034: begin
        data = aligner.offsets[cal_index];
        if (!aligner.offset_known[cal_index]) care = 32'hffff_fc00;
      end
      default: begin
        if (word >= 'h040 && word <= 'h05c) data = aligner.counters[(word - 'h040) / 4];
        else response = SLVERR;
      end
    endcase
  endfunction

  // candidate order: more layers, earlier time zero, earlier pass, lower anchor
  static function bit better(tsf_candidate_t x, tsf_candidate_t y);
    int ahead;
    if (x.layers != y.layers) return x.layers > y.layers;
    ahead = (y.xing - x.xing + ORBIT) % ORBIT;
    if (ahead != 0) return ahead < ORBIT / 2;
    if (x.pass != y.pass) return x.pass < y.pass;
    return x.anchor < y.anchor;
  endfunction

  static function bit near(tsf_candidate_t x, tsf_candidate_t y);
    int apart;
    apart = (x.xing - y.xing + ORBIT) % ORBIT;
    return (x.anchor - y.anchor <= 1) && (y.anchor - x.anchor <= 1) && (apart <= 1 || apart == ORBIT - 1);
  endfunction

  // Report the pending pass. Its candidates and the next pass's are taken best first, and each one
  // is sent unless a sent candidate lies near it or its pass has filled its slots. The segments
  // sent for the pass before count as sent. Returns the pending pass's segments in send order.
  function void report(const ref tsf_candidate_t after[$], output tsf_candidate_t sent_pending[$]);
    tsf_candidate_t order[$];
    tsf_candidate_t sent[$];
    int pending_sends;
    int after_sends;
    order = {pending, after};
    for (int i = 1; i < order.size(); i++)
      for (int j = i; j > 0 && better(order[j], order[j-1]); j--) begin
        tsf_candidate_t swap;
        swap = order[j];
        order[j] = order[j-1];
        order[j-1] = swap;
      end

    sent = older;
    sent_pending.delete();
    pending_sends = 0;
    after_sends = 0;
    foreach (order[i]) begin
      bit ghost;
      bit is_pending;
      ghost = 0;
      foreach (sent[j])
        if (near(sent[j], order[i])) ghost = 1;
      if (ghost && order[i].pass == pending_pass) ghosts.push_back(order[i]);
      if (ghost) continue;
      is_pending = order[i].pass == pending_pass;
      if (is_pending && pending_sends < SEGMENTS) begin
        sent.push_back(order[i]);
        sent_pending.push_back(order[i]);
        pending_sends++;
      end else if (!is_pending && after_sends < SEGMENTS) begin
        sent.push_back(order[i]);
        after_sends++;
      end
    end
  endfunction

  static function bit [SEG_OUT_BITS-1:0] slot_words(const ref tsf_candidate_t segments[$]);
    bit [SEG_OUT_BITS-1:0] slots;
    slots = '0;
    foreach (segments[i])
      slots[SEGMENT_BITS * i +: SEGMENT_BITS] = {1'b1, segments[i].layers == 4, 6'(segments[i].anchor), 4'(segments[i].phase), 8'(segments[i].row)};
    return slots;
  endfunction

  // a pass's results arrive; returns 1 with the earlier pass's report
  function bit capture(int base, int pass, const ref tsf_result_t results[SLICES*ANCHORS],
                       output int report_base, output bit [SEG_OUT_BITS-1:0] report_slots, output bit uncertain);
    tsf_candidate_t arrived[$];
    tsf_candidate_t sent_pending[$];
    bit ready;
    for (int anchor = 0; anchor < SLICES * ANCHORS; anchor++) begin
      tsf_candidate_t candidate;
      if (results[anchor].layers == 0) continue;
      candidate.anchor = anchor;
      candidate.layers = results[anchor].layers;
      candidate.phase = results[anchor].phase;
      candidate.row = results[anchor].row;
      candidate.xing = (base + results[anchor].phase) % ORBIT;
      candidate.pass = pass;
      arrived.push_back(candidate);
    end

    ready = pending_valid;
    sent_pending.delete();
    if (ready) begin
      report(arrived, sent_pending);
      report_base = pending_base;
      report_slots = slot_words(sent_pending);
      uncertain = pending_uncertain;
    end
    older = sent_pending;
    pending = arrived;
    pending_valid = 1;
    pending_pass = pass;
    pending_base = base;
    pending_uncertain = uncertain_passes > 0;
    if (uncertain_passes > 0) uncertain_passes--;
    return ready;
  endfunction

  // alignment lost: the passes around it are stale
  function void alignment_lost();
    pending_uncertain = 1;
    uncertain_passes = 2;
  endfunction

  // after a core reset the first passes carry no result
  function void restart();
    older.delete();
    pending.delete();
    pending_valid = 0;
  endfunction

endclass
