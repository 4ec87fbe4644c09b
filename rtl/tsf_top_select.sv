// Best-eight selection of the held pass.
// Within one pass the order is more layers first, then the lower phase, then the lower
// anchor, so we visit the buckets of four-layer candidates by phase and then those of three
// layers. Each bucket is loaded as an anchor vector, and its lowest anchor is taken into the
// next slot every cycle until it is empty or eight slots are filled.
module tsf_top_select
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [SLICES*ANCHORS-1:0] eligible,
  input  logic [SLICES*ANCHORS-1:0] held_quality,
  input  logic [SLICES*ANCHORS-1:0][PHASE_BITS-1:0] held_phase,
  input  logic [SLICES*ANCHORS-1:0][MASK_INDEX_BITS-1:0] held_mask,

  output logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] slots,
  output logic done
);

  localparam int TOTAL = SLICES * ANCHORS;
  localparam int ANCHOR_BITS = $clog2(TOTAL);
  localparam int SLOT_BITS = $clog2(SEGMENTS);
  localparam int GROUPS = TOTAL / 8;

  logic loading;
  logic picking;
  logic bucket_quality;
  logic [PHASE_BITS-1:0] bucket_phase;
  logic last_bucket;
  logic [TOTAL-1:0] members;
  logic [TOTAL-1:0] remaining;
  logic [TOTAL-1:0] lowest;
  logic [SLOT_BITS:0] picks;
  logic slots_full;

  logic emit;
  logic [TOTAL-1:0] emit_anchor;
  logic emit_quality;
  logic [PHASE_BITS-1:0] emit_phase;
  logic [SLOT_BITS-1:0] emit_slot;
  logic [ANCHOR_BITS-1:0] anchor;
  logic [MASK_INDEX_BITS-1:0] mask;
  logic [SEGMENTS-1:0] filled;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] words;

  // Bucket members
  for (genvar a = 0; a < TOTAL; a++) begin : g_member
    assign members[a] = eligible[a] & (held_quality[a] == bucket_quality) & (held_phase[a] == bucket_phase);
  end

  assign last_bucket = ~bucket_quality & (bucket_phase == PHASE_BITS'(PHASES - 1));
  // Lowest anchor left, found by groups of eight to keep the loop short
  always_comb begin
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |remaining[g*8 +: 8];
    end
    group_first = first_of(group_any);
    for (int g = 0; g < GROUPS; g++) begin
      lowest[g*8 +: 8] = first_of(remaining[g*8 +: 8]) & {8{group_first[g]}};
    end
  end

  assign slots_full = picks[SLOT_BITS];

  // Bucket walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      picking <= 1'b0;
      bucket_quality <= 1'b1;
      bucket_phase <= '0;
      picks <= '0;
      emit <= 1'b0;
      done <= 1'b0;
    end else begin
      emit <= 1'b0;
      done <= 1'b0;
      if (start) begin
        loading <= 1'b1;
        picking <= 1'b0;
        bucket_quality <= 1'b1;
        bucket_phase <= '0;
        picks <= '0;
      end else if (loading) begin
        loading <= 1'b0;
        picking <= 1'b1;
      end else if (picking) begin
        if (remaining != '0 && !slots_full) begin
          emit <= 1'b1;
          picks <= picks + 1'b1;
        end else begin
          picking <= 1'b0;
          if (slots_full || last_bucket) begin
            done <= 1'b1;
          end else begin
            loading <= 1'b1;
            if (bucket_phase == PHASE_BITS'(PHASES - 1)) begin
              bucket_quality <= 1'b0;
              bucket_phase <= '0;
            end else begin
              bucket_phase <= bucket_phase + 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      remaining <= members;
    end else if (picking) begin
      remaining <= remaining & ~lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (picking) begin
      emit_anchor <= lowest;
      emit_quality <= bucket_quality;
      emit_phase <= bucket_phase;
      emit_slot <= picks[SLOT_BITS-1:0];
    end
  end

  // Slot fill
  always_comb begin
    anchor = '0;
    mask = '0;
    for (int a = 0; a < TOTAL; a++) begin
      anchor = anchor | ({ANCHOR_BITS{emit_anchor[a]}} & ANCHOR_BITS'(a));
      mask = mask | ({MASK_INDEX_BITS{emit_anchor[a]}} & held_mask[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (start) begin
      filled <= '0;
    end else if (emit) begin
      filled[emit_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      words[emit_slot] <= {1'b1, emit_quality, anchor, 4'(emit_phase), mask};
    end
  end

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_slot
    assign slots[i] = filled[i] ? words[i] : '0;
  end

  function automatic logic [7:0] first_of(input logic [7:0] bits);
    logic seen;
    logic [7:0] first;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return first;
  endfunction

endmodule
