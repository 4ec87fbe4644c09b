// Ghost marks of the held pass and the next one, for the best-first walk of tsf_top_select.
// Every candidate that the walk sends blocks, in the cycle after, the candidates on its own and
// the adjacent anchors of both passes whose phase falls in the send's window for that pass. The
// blocks that the held pass's sends put on the next pass are kept apart, and become the starting
// marks of the held pass once the next pass is held, since those sends are then final.
module tsf_top_ghost
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic shift,
  input  logic start,
  input  logic [SLICES*ANCHORS-1:0][PHASE_BITS-1:0] held_phase,
  input  logic [SLICES*ANCHORS-1:0][RESULT_FIELD-1:0] next_fields,

  input  logic send,
  input  logic send_next,
  input  logic [SLICES*ANCHORS-1:0] send_anchor,
  input  logic [PHASES-1:0] held_window,
  input  logic [PHASES-1:0] next_window,
  input  logic walk_done,

  output logic [SLICES*ANCHORS-1:0] held_blocked,
  output logic [SLICES*ANCHORS-1:0] next_blocked
);

  localparam int TOTAL = SLICES * ANCHORS;
  localparam int PHASE_CODES = 2 ** PHASE_BITS;

  logic [PHASE_CODES-1:0] held_codes;
  logic [PHASE_CODES-1:0] next_codes;
  logic [TOTAL-1:0] neighbour;
  logic [TOTAL-1:0] held_near;
  logic [TOTAL-1:0] next_near;
  logic [TOTAL-1:0] next_carry;
  logic kills_ready;

  // Windows over every phase code, codes past the last phase never near
  assign held_codes = PHASE_CODES'(held_window);
  assign next_codes = PHASE_CODES'(next_window);

  // Candidates that the send blocks
  for (genvar a = 0; a < TOTAL; a++) begin : g_anchor
    logic lower;
    logic upper;

    if (a > 0) begin : g_lower
      assign lower = send_anchor[a-1];
    end else begin : g_edge_lower
      assign lower = 1'b0;
    end

    if (a < TOTAL - 1) begin : g_upper
      assign upper = send_anchor[a+1];
    end else begin : g_edge_upper
      assign upper = 1'b0;
    end

    assign neighbour[a] = lower | send_anchor[a] | upper;
    assign held_near[a] = held_codes[held_phase[a]];
    assign next_near[a] = next_codes[next_fields[a][MASK_INDEX_BITS +: PHASE_BITS]];
  end

  // Marks
  always_ff @(posedge clk) begin
    if (shift) begin
      held_blocked <= kills_ready ? next_carry : '0;
    end else if (send) begin
      held_blocked <= held_blocked | (neighbour & held_near);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_blocked <= '0;
    end else if (send) begin
      next_blocked <= next_blocked | (neighbour & next_near);
    end
  end

  // The next pass's own sends are provisional, so only the held pass's sends carry over.
  always_ff @(posedge clk) begin
    if (start) begin
      next_carry <= '0;
    end else if (send & ~send_next) begin
      next_carry <= next_carry | (neighbour & next_near);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kills_ready <= 1'b0;
    end else if (shift) begin
      kills_ready <= 1'b0;
    end else if (walk_done) begin
      kills_ready <= 1'b1;
    end
  end

endmodule
