// Ghost cancellation of the held pass against itself and the passes before and after it.
// The 64 anchors are taken eight at a time through three stages: the group and its two
// neighbours are selected from the held and the next pass, every pair of candidates on the
// same or adjacent anchors whose time zeros are at most one crossing apart is compared, and
// the worse one of each pair is marked as a ghost. Marks on the next pass are kept, and become
// the marks from the pass before once the next pass is the held one.
module tsf_top_ghost
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic shift,
  input  logic start,
  input  logic [SLICES*ANCHORS-1:0] held_valid,
  input  logic [SLICES*ANCHORS-1:0] held_quality,
  input  logic [SLICES*ANCHORS-1:0][PHASE_BITS-1:0] held_phase,
  input  logic [XING_BITS-1:0] held_base,
  input  logic [SLICES*ANCHORS-1:0][RESULT_FIELD-1:0] next_fields,
  input  logic [XING_BITS-1:0] next_base,

  output logic [SLICES*ANCHORS-1:0] eligible,
  output logic done
);

  localparam int TOTAL = SLICES * ANCHORS;
  localparam int WIDTH = 8;
  localparam int GROUPS = TOTAL / WIDTH;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SPAN = WIDTH + 2;
  localparam int KEY_BITS = PHASE_BITS + 2;
  localparam int TIME_BITS = 7;
  localparam int NEXT_BITS = TIME_BITS + 2;
  localparam int REACH = PHASES;

  // A key is {valid, quality, phase}, padded by an empty anchor at each superlayer edge.
  logic [TOTAL+1:0][KEY_BITS-1:0] held_keys;
  logic [TOTAL+1:0][KEY_BITS-1:0] next_keys;

  logic signed [XING_BITS:0] base_step;
  logic prepare;
  logic signed [5:0] pass_offset;
  logic pass_near;

  logic select_active;
  logic [GROUP_BITS-1:0] group_select;
  logic compare_active;
  logic [GROUP_BITS-1:0] group_compare;
  logic merge_active;
  logic [GROUP_BITS-1:0] group_merge;

  // span entry k is anchor WIDTH * group + k - 1; a next entry is {valid, quality, time}
  logic [SPAN-1:0][KEY_BITS-1:0] held_span;
  logic [SPAN-1:0][NEXT_BITS-1:0] next_span;

  logic [SPAN-1:0] kill_held;
  logic [SPAN-1:0] kill_next;
  logic [SPAN-1:0] merge_held;
  logic [SPAN-1:0] merge_next;
  logic [TOTAL-1:0] ghost;
  logic [TOTAL-1:0] next_kill;
  logic [TOTAL-1:0] previous_kill;
  logic kills_ready;

  // Keys
  assign held_keys[0] = '0;
  assign held_keys[TOTAL+1] = '0;
  assign next_keys[0] = '0;
  assign next_keys[TOTAL+1] = '0;

  for (genvar a = 0; a < TOTAL; a++) begin : g_key
    assign held_keys[a+1] = {held_valid[a], held_quality[a], held_phase[a]};
    assign next_keys[a+1] = {|next_fields[a][RESULT_FIELD-1 -: LAYERS],
                             &next_fields[a][RESULT_FIELD-1 -: LAYERS],
                             next_fields[a][MASK_INDEX_BITS +: PHASE_BITS]};
  end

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
        pass_offset <= 6'(base_step - (XING_BITS+1)'(ORBIT));
      end else if (base_step <= -(XING_BITS+1)'(ORBIT - REACH)) begin
        pass_offset <= 6'(base_step + (XING_BITS+1)'(ORBIT));
      end else begin
        pass_offset <= 6'(base_step);
      end
    end
  end

  // Stage sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      select_active <= 1'b0;
      group_select <= '0;
      compare_active <= 1'b0;
      group_compare <= '0;
      merge_active <= 1'b0;
      group_merge <= '0;
      done <= 1'b0;
    end else if (start) begin
      prepare <= 1'b1;
      select_active <= 1'b0;
      compare_active <= 1'b0;
      merge_active <= 1'b0;
      done <= 1'b0;
    end else begin
      prepare <= 1'b0;
      if (prepare) begin
        select_active <= 1'b1;
        group_select <= '0;
      end else if (select_active) begin
        select_active <= (group_select != GROUP_BITS'(GROUPS - 1));
        group_select <= group_select + 1'b1;
      end
      compare_active <= select_active;
      group_compare <= group_select;
      merge_active <= compare_active;
      group_merge <= group_compare;
      done <= merge_active & (group_merge == GROUP_BITS'(GROUPS - 1));
    end
  end

  // Select stage, with the next pass's time zeros taken relative to the held base
  always_ff @(posedge clk) begin
    if (select_active) begin
      for (int k = 0; k < SPAN; k++) begin
        logic [KEY_BITS-1:0] next_key;
        next_key = next_keys[group_select * WIDTH + k];
        held_span[k] <= held_keys[group_select * WIDTH + k];
        next_span[k] <= {next_key[KEY_BITS-1 -: 2], TIME_BITS'(pass_offset) + TIME_BITS'(next_key[PHASE_BITS-1:0])};
      end
    end
  end

  // Compare stage
  always_comb begin
    kill_held = '0;
    kill_next = '0;
    for (int k = 1; k < SPAN - 1; k++) begin
      kill_held[k] = kill_held[k] | within_kills(held_span[k], held_span[k+1], 1'b0);
      kill_held[k+1] = kill_held[k+1] | within_kills(held_span[k+1], held_span[k], 1'b1);
      for (int n = k - 1; n <= k + 1; n++) begin
        kill_held[k] = kill_held[k] | cross_kills(held_span[k], next_span[n], pass_near, 1'b0);
        kill_next[n] = kill_next[n] | cross_kills(held_span[k], next_span[n], pass_near, 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_active) begin
      merge_held <= kill_held;
      merge_next <= kill_next;
    end
  end

  // Merge stage
  always_ff @(posedge clk) begin
    if (start) begin
      ghost <= '0;
      next_kill <= '0;
    end else if (merge_active) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_merge == GROUP_BITS'(g)) begin
          for (int k = 0; k < SPAN; k++) begin
            if (g * WIDTH + k >= 1 && g * WIDTH + k <= TOTAL) begin
              ghost[g*WIDTH+k-1] <= ghost[g*WIDTH+k-1] | merge_held[k];
              next_kill[g*WIDTH+k-1] <= next_kill[g*WIDTH+k-1] | merge_next[k];
            end
          end
        end
      end
    end
  end

  // Marks on the next pass carry over when it becomes the held pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kills_ready <= 1'b0;
    end else if (shift) begin
      kills_ready <= 1'b0;
    end else if (done) begin
      kills_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      previous_kill <= kills_ready ? next_kill : '0;
    end
  end

  assign eligible = held_valid & ~ghost & ~previous_kill;

  // Within the held pass the other candidate is better with more layers, or as many and a
  // phase one lower, or the same phase on the lower anchor.
  function automatic logic within_kills(input logic [KEY_BITS-1:0] self, input logic [KEY_BITS-1:0] other, input logic other_lower);
    logic [PHASE_BITS:0] self_phase;
    logic [PHASE_BITS:0] other_phase;
    logic near;
    logic earlier;
    logic better;
    self_phase = {1'b0, self[PHASE_BITS-1:0]};
    other_phase = {1'b0, other[PHASE_BITS-1:0]};
    near = self[KEY_BITS-1] & other[KEY_BITS-1]
         & (self_phase + 1'b1 >= other_phase) & (other_phase + 1'b1 >= self_phase);
    earlier = (other_phase + 1'b1 == self_phase) | ((other_phase == self_phase) & other_lower);
    better = (other[KEY_BITS-2] & ~self[KEY_BITS-2])
           | ((other[KEY_BITS-2] == self[KEY_BITS-2]) & earlier);
    return near & better;
  endfunction

  // Held against next pass, by time zeros relative to the held base. The held candidate wins
  // equal time zeros, being of the earlier pass. With next_side set, the result tells whether
  // the held candidate kills the next one.
  function automatic logic cross_kills(input logic [KEY_BITS-1:0] held, input logic [NEXT_BITS-1:0] next,
                                       input logic base_near, input logic next_side);
    logic [TIME_BITS-1:0] held_time;
    logic [TIME_BITS-1:0] next_time;
    logic next_earlier;
    logic near;
    logic next_better;
    held_time = TIME_BITS'(held[PHASE_BITS-1:0]);
    next_time = next[TIME_BITS-1:0];
    next_earlier = next_time + 1'b1 == held_time;
    near = base_near & held[KEY_BITS-1] & next[NEXT_BITS-1]
         & (next_earlier | (next_time == held_time) | (next_time == held_time + 1'b1));
    next_better = (next[NEXT_BITS-2] & ~held[KEY_BITS-2])
                | ((next[NEXT_BITS-2] == held[KEY_BITS-2]) & next_earlier);
    return next_side ? near & ~next_better : near & next_better;
  endfunction

endmodule
