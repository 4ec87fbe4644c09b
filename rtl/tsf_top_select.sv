// Best-first walk over the held pass and the next one, which decides the held pass's eight slots.
// Buckets are visited by quality, then by time zero relative to the held base, with the held pass
// first at equal time zeros, and a bucket holds one pass's unblocked candidates of that quality and
// time zero. Each cycle the lowest anchor left is sent into a slot of its pass and its upper
// neighbour leaves the bucket, while tsf_top_ghost blocks the candidates near it in other buckets.
// The walk ends when the held pass has eight segments or no bucket of it is left.
module tsf_top_select
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [XING_BITS-1:0] held_base,
  input  logic [XING_BITS-1:0] next_base,
  input  logic [SLICES*ANCHORS-1:0] held_valid,
  input  logic [SLICES*ANCHORS-1:0] held_quality,
  input  logic [SLICES*ANCHORS-1:0][PHASE_BITS-1:0] held_phase,
  input  logic [SLICES*ANCHORS-1:0][MASK_INDEX_BITS-1:0] held_mask,
  input  logic [SLICES*ANCHORS-1:0][RESULT_FIELD-1:0] next_fields,
  input  logic [SLICES*ANCHORS-1:0] held_blocked,
  input  logic [SLICES*ANCHORS-1:0] next_blocked,

  output logic send,
  output logic send_next,
  output logic [SLICES*ANCHORS-1:0] send_anchor,
  output logic [PHASES-1:0] held_window,
  output logic [PHASES-1:0] next_window,
  output logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] slots,
  output logic done
);

  localparam int TOTAL = SLICES * ANCHORS;
  localparam int ANCHOR_BITS = $clog2(TOTAL);
  localparam int SLOT_BITS = $clog2(SEGMENTS);
  localparam int GROUPS = TOTAL / 8;
  localparam int POINTER_BITS = PHASE_BITS + 1;
  localparam int TIME_BITS = PHASE_BITS + 3;
  localparam int REACH = PHASES;
  localparam int REPORT_CYCLE = 8 * PHASES + 2 * SEGMENTS + 3;
  localparam int ELAPSED_BITS = $clog2(REPORT_CYCLE);

  logic signed [XING_BITS:0] base_step;
  logic prepare;
  logic ready;
  logic pass_near;
  logic signed [TIME_BITS-1:0] pass_offset;
  logic signed [TIME_BITS-1:0] held_time;
  logic signed [TIME_BITS-1:0] next_time;

  logic timing;
  logic [ELAPSED_BITS-1:0] elapsed;
  logic loading;
  logic picking;
  logic bucket_quality;
  logic bucket_next;
  logic bucket_held;
  logic [POINTER_BITS-1:0] held_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [PHASE_BITS-1:0] bucket_phase;
  logic [SLOT_BITS:0] held_sends;
  logic [SLOT_BITS:0] next_sends;
  logic held_full;
  logic next_full;

  logic [TOTAL-1:0] next_valid;
  logic [TOTAL-1:0] next_quality;
  logic [TOTAL-1:0] members;
  logic [TOTAL-1:0] remaining;
  logic [TOTAL-1:0] remaining_after;
  logic remaining_any;
  logic [TOTAL-1:0] below;
  logic [TOTAL-1:0] lowest;
  logic pick;

  logic [POINTER_BITS-1:0] held_after;
  logic [POINTER_BITS-1:0] next_after;
  logic signed [TIME_BITS-1:0] lead;
  logic signed [TIME_BITS-1:0] lead_after;
  logic held_left;
  logic next_left;
  logic next_first;
  logic following_next;
  logic next_opens;
  logic quality_ends;
  logic walk_ends;

  logic emit_quality;
  logic [PHASE_BITS-1:0] emit_phase;
  logic [SLOT_BITS-1:0] emit_slot;
  logic [ANCHOR_BITS-1:0] anchor;
  logic [MASK_INDEX_BITS-1:0] mask;
  logic [SEGMENTS-1:0] filled;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] words;

  assign held_full = held_sends[SLOT_BITS];
  assign next_full = next_sends[SLOT_BITS];
  assign bucket_held = ~bucket_next;

  // Base step to the next pass, kept only when the phases of the two passes can meet
  always_ff @(posedge clk) begin
    if (start) begin
      base_step <= $signed({1'b0, next_base}) - $signed({1'b0, held_base});
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      pass_near <= ((base_step >= -(XING_BITS+1)'(REACH)) & (base_step <= (XING_BITS+1)'(REACH)))
                 | (base_step >= (XING_BITS+1)'(ORBIT - REACH))
                 | (base_step <= -(XING_BITS+1)'(ORBIT - REACH));
      if (base_step >= (XING_BITS+1)'(ORBIT - REACH)) begin
        pass_offset <= TIME_BITS'(base_step - (XING_BITS+1)'(ORBIT));
      end else if (base_step <= -(XING_BITS+1)'(ORBIT - REACH)) begin
        pass_offset <= TIME_BITS'(base_step + (XING_BITS+1)'(ORBIT));
      end else begin
        pass_offset <= TIME_BITS'(base_step);
      end
    end
  end

  // Bucket members
  for (genvar a = 0; a < TOTAL; a++) begin : g_member
    logic held_member;
    logic next_member;

    assign next_valid[a] = |next_fields[a][RESULT_FIELD-1 -: LAYERS];
    assign next_quality[a] = &next_fields[a][RESULT_FIELD-1 -: LAYERS];
    assign held_member = held_valid[a] & ~held_blocked[a] & (held_quality[a] == bucket_quality)
                       & (held_phase[a] == bucket_phase);
    assign next_member = next_valid[a] & ~next_blocked[a] & (next_quality[a] == bucket_quality)
                       & (next_fields[a][MASK_INDEX_BITS +: PHASE_BITS] == bucket_phase);
    assign members[a] = bucket_next ? next_member : held_member;
  end

  // Anchors left below each one, found by groups of eight to keep the path short
  always_comb begin
    logic [GROUPS-1:0] group_any;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |remaining[g*8 +: 8];
    end
    for (int a = 0; a < TOTAL; a++) begin
      below[a] = 1'b0;
      for (int g = 0; g < a / 8; g++) begin
        below[a] = below[a] | group_any[g];
      end
      for (int b = (a / 8) * 8; b < a; b++) begin
        below[a] = below[a] | remaining[b];
      end
    end
  end

  assign lowest = remaining & ~below;

  assign pick = picking & remaining_any & ~held_full & ~(bucket_next & next_full);

  // Bucket after the current one
  // The next pass's buckets are merged in by time zero, and drop out once it has eight segments
  // or lies too far from the held pass to meet it. The lead is the time zero of the next pass's
  // bucket less that of the held pass's, kept as a register to keep adders off this path.
  assign held_after = held_pointer + POINTER_BITS'(bucket_held);
  assign next_after = next_pointer + POINTER_BITS'(bucket_next);
  assign lead_after = bucket_next ? lead + TIME_BITS'(1) : lead - TIME_BITS'(1);
  assign held_left = held_after != POINTER_BITS'(PHASES);
  assign next_left = pass_near & ~next_full & (next_after != POINTER_BITS'(PHASES));
  assign next_first = next_left & lead_after[TIME_BITS-1];
  assign following_next = ~held_left | next_first;
  assign next_opens = pass_near & ~next_full & pass_offset[TIME_BITS-1];
  assign quality_ends = ~held_left & ~next_left;
  assign walk_ends = ~bucket_quality & ~held_left;

  // Walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      ready <= 1'b0;
      loading <= 1'b0;
      picking <= 1'b0;
      bucket_quality <= 1'b1;
      bucket_next <= 1'b0;
      bucket_phase <= '0;
      held_pointer <= '0;
      next_pointer <= '0;
      lead <= '0;
      held_sends <= '0;
      next_sends <= '0;
      send <= 1'b0;
    end else begin
      prepare <= start;
      ready <= prepare;
      send <= pick;
      if (start) begin
        loading <= 1'b0;
        picking <= 1'b0;
      end else if (ready) begin
        loading <= 1'b1;
        picking <= 1'b0;
        bucket_quality <= 1'b1;
        bucket_next <= pass_near & pass_offset[TIME_BITS-1];
        bucket_phase <= '0;
        held_pointer <= '0;
        next_pointer <= '0;
        lead <= pass_offset;
        held_sends <= '0;
        next_sends <= '0;
      end else if (picking && held_full) begin
        picking <= 1'b0;
      end else if (pick) begin
        if (bucket_next) begin
          next_sends <= next_sends + 1'b1;
        end else begin
          held_sends <= held_sends + 1'b1;
        end
      end else if (loading) begin
        loading <= 1'b0;
        picking <= 1'b1;
      end else if (picking) begin
        loading <= ~walk_ends;
        picking <= 1'b0;
        if (quality_ends) begin
          bucket_quality <= 1'b0;
          bucket_next <= next_opens;
          bucket_phase <= '0;
          held_pointer <= '0;
          next_pointer <= '0;
          lead <= pass_offset;
        end else begin
          bucket_next <= following_next;
          bucket_phase <= following_next ? next_after[PHASE_BITS-1:0] : held_after[PHASE_BITS-1:0];
          held_pointer <= held_after;
          next_pointer <= next_after;
          lead <= lead_after;
        end
      end
    end
  end

  // Report at a fixed cycle after start, so that reports come exactly one pass apart. A walk
  // visits at most four buckets for each phase, two cycles each, and sends at most eight segments
  // of each pass, one a cycle, so it has ended by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing <= 1'b0;
      elapsed <= '0;
      done <= 1'b0;
    end else begin
      done <= timing & (elapsed == ELAPSED_BITS'(REPORT_CYCLE - 1));
      if (start) begin
        timing <= 1'b1;
        elapsed <= '0;
      end else if (timing) begin
        timing <= elapsed != ELAPSED_BITS'(REPORT_CYCLE - 1);
        elapsed <= elapsed + 1'b1;
      end
    end
  end

  // Time zero of the send in each pass's own phases
  assign held_time = bucket_next ? pass_offset + $signed(TIME_BITS'(next_pointer)) : $signed(TIME_BITS'(held_pointer));
  assign next_time = bucket_next ? $signed(TIME_BITS'(next_pointer)) : $signed(TIME_BITS'(held_pointer)) - pass_offset;

  // The sent anchor and its upper neighbour, which is near it in the same bucket, leave together.
  // What stays is every anchor with another one left at least two below it.
  assign remaining_after = remaining & {below[TOTAL-2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (loading) begin
      remaining <= members;
      remaining_any <= members != '0;
    end else if (picking) begin
      remaining <= remaining_after;
      remaining_any <= remaining_after != '0;
    end
  end

  // The send's fields follow the pick every cycle, with no enable to keep picking's load small,
  // and count only in the cycle after a pick, when send is high.
  always_ff @(posedge clk) begin
    send_anchor <= lowest;
    send_next <= bucket_next;
    for (int p = 0; p < PHASES; p++) begin
      held_window[p] <= within_one(held_time, TIME_BITS'(p));
      next_window[p] <= within_one(next_time, TIME_BITS'(p)) & pass_near;
    end
    emit_quality <= bucket_quality;
    emit_phase <= bucket_phase;
    emit_slot <= held_sends[SLOT_BITS-1:0];
  end

  // Slot fill
  always_comb begin
    anchor = '0;
    mask = '0;
    for (int a = 0; a < TOTAL; a++) begin
      anchor = anchor | ({ANCHOR_BITS{send_anchor[a]}} & ANCHOR_BITS'(a));
      mask = mask | ({MASK_INDEX_BITS{send_anchor[a]}} & held_mask[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (start) begin
      filled <= '0;
    end else if (send && !send_next) begin
      filled[emit_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send && !send_next) begin
      words[emit_slot] <= {1'b1, emit_quality, anchor, 4'(emit_phase), mask};
    end
  end

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_slot
    assign slots[i] = filled[i] ? words[i] : '0;
  end

  function automatic logic within_one(input logic signed [TIME_BITS-1:0] time_zero, input logic signed [TIME_BITS-1:0] phase);
    logic signed [TIME_BITS-1:0] apart;
    apart = time_zero - phase;
    return (apart == '0) | (apart == TIME_BITS'(1)) | (apart == -TIME_BITS'(1));
  endfunction

endmodule
