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

  // candidates of the last two passes, the later one not yet reported
  tsf_candidate_t older[$];
  tsf_candidate_t pending[$];
  bit pending_valid;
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
        for (int s = 0; s < SLICES; s++)
          if (data[16 + s]) slices[s].write_mask(int'(data[7:0]), {mask_data[3], mask_data[2], mask_data[1], mask_data[0]});
      end
      'h030: cal_index = int'(data[7:0]);
      'h034: aligner.write_offset(cal_index, int'(data[9:0]));
      default: return SLVERR;
    endcase
    return OKAY;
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

  // report the pending pass against its neighbours
  function bit [SEG_OUT_BITS-1:0] report(const ref tsf_candidate_t after[$]);
    tsf_candidate_t others[$];
    tsf_candidate_t kept[$];
    bit [SEG_OUT_BITS-1:0] slots;
    others = {older, pending, after};
    foreach (pending[i]) begin
      bit ghost;
      ghost = 0;
      foreach (others[j])
        if (!(others[j].pass == pending[i].pass && others[j].anchor == pending[i].anchor) &&
            near(others[j], pending[i]) && better(others[j], pending[i])) ghost = 1;
      if (!ghost) kept.push_back(pending[i]);
    end

    // best eight, best first
    for (int i = 1; i < kept.size(); i++)
      for (int j = i; j > 0 && better(kept[j], kept[j-1]); j--) begin
        tsf_candidate_t swap;
        swap = kept[j];
        kept[j] = kept[j-1];
        kept[j-1] = swap;
      end
    slots = '0;
    for (int i = 0; i < SEGMENTS && i < kept.size(); i++)
      slots[SEGMENT_BITS * i +: SEGMENT_BITS] = {1'b1, kept[i].layers == 4, 6'(kept[i].anchor), 4'(kept[i].phase), 8'(kept[i].row)};
    return slots;
  endfunction

  // a pass's results arrive; returns 1 with the earlier pass's report
  function bit capture(int base, int pass, const ref tsf_result_t results[SLICES*ANCHORS],
                       output int report_base, output bit [SEG_OUT_BITS-1:0] report_slots, output bit uncertain);
    tsf_candidate_t arrived[$];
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
    if (ready) begin
      report_base = pending_base;
      report_slots = report(arrived);
      uncertain = pending_uncertain;
    end
    older = pending;
    pending = arrived;
    pending_valid = 1;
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
