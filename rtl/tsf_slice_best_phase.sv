// Best phase of each anchor and the result register. Four layers beat three and ties go
// to the lower phase. The choice is registered one cycle ahead of the chosen field, so the
// select across all phase rows has a cycle of its own, and an anchor with no candidate
// gets an all-zero field.
module tsf_slice_best_phase
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic select,
  input  logic capture,
  input  logic [PHASES-1:0][ANCHORS-1:0][LAYERS-1:0] best_layers,
  input  logic [PHASES-1:0][ANCHORS-1:0][MASK_INDEX_BITS-1:0] best_row,
  output logic [ANCHORS-1:0][RESULT_FIELD-1:0] result
);

  logic [ANCHORS-1:0][PHASES-1:0] full;
  logic [ANCHORS-1:0][PHASES-1:0] valid;
  logic [ANCHORS-1:0][PHASES-1:0] wanted;
  logic [ANCHORS-1:0][PHASE_BITS-1:0] phase;
  logic [ANCHORS-1:0] found;
  logic [ANCHORS-1:0][PHASE_BITS-1:0] chosen_phase;
  logic [ANCHORS-1:0] chosen;
  logic [ANCHORS-1:0][RESULT_FIELD-1:0] field;
  logic choice_clk;
  logic result_clk;

  // Phase choice per anchor
  for (genvar a = 0; a < ANCHORS; a++) begin : g_anchor
    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      assign full[a][p] = &best_layers[p][a];
      assign valid[a][p] = |best_layers[p][a];
    end

    assign wanted[a] = (|full[a]) ? full[a] : valid[a];
    assign found[a] = |valid[a];

    always_comb begin
      phase[a] = '0;
      for (int p = PHASES - 1; p >= 0; p--) begin
        if (wanted[a][p]) begin
          phase[a] = PHASE_BITS'(p);
        end
      end
    end
  end

  tsf_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    chosen_phase <= phase;
    chosen <= found;
  end

  // Chosen field
  for (genvar a = 0; a < ANCHORS; a++) begin : g_field
    always_comb begin
      field[a] = '0;
      for (int p = 0; p < PHASES; p++) begin
        if (chosen[a] && chosen_phase[a] == PHASE_BITS'(p)) begin
          field[a] = {best_layers[p][a], PHASE_BITS'(p), best_row[p][a]};
        end
      end
    end
  end

  // Result register
  tsf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= field;
  end

endmodule
