// Capture of the four slice results and the held pass.
// Each slice result is captured on its res_valid with the base crossing of its pass. At the
// same edge, on the slices' res_shift copies, the pass captured before moves to the held-pass
// register, cut down to what ghost cancellation and selection read, so the held pass and the
// next one stand side by side.
module tsf_top_capture
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] res_valid,
  input  logic [SLICES-1:0] res_shift,
  input  logic [SLICES-1:0][RESULT_BITS-1:0] res_data,
  input  logic [XING_BITS-1:0] base_xing,

  output logic shift,
  output logic pass_start,
  output logic [SLICES*ANCHORS-1:0][RESULT_FIELD-1:0] next_fields,
  output logic [XING_BITS-1:0] next_base,
  output logic [SLICES*ANCHORS-1:0] held_valid,
  output logic [SLICES*ANCHORS-1:0] held_quality,
  output logic [SLICES*ANCHORS-1:0][PHASE_BITS-1:0] held_phase,
  output logic [SLICES*ANCHORS-1:0][MASK_INDEX_BITS-1:0] held_mask,
  output logic [XING_BITS-1:0] held_base
);

  localparam int TOTAL = SLICES * ANCHORS;

  logic next_full;
  logic held_clk;

  assign shift = |res_shift;

  // Capture, one gate a slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic capture_clk;
    logic [RESULT_BITS-1:0] result;

    tsf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (res_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      result <= res_data[s];
    end

    assign next_fields[s*ANCHORS +: ANCHORS] = result;
  end

  // Held pass
  tsf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int a = 0; a < TOTAL; a++) begin
      held_valid[a] <= |next_fields[a][RESULT_FIELD-1 -: LAYERS];
      held_quality[a] <= &next_fields[a][RESULT_FIELD-1 -: LAYERS];
      held_phase[a] <= next_fields[a][MASK_INDEX_BITS +: PHASE_BITS];
      held_mask[a] <= next_fields[a][MASK_INDEX_BITS-1:0];
    end
    held_base <= next_base;
    next_base <= base_xing;
  end

  // Pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      if (shift) begin
        next_full <= 1'b1;
      end
      pass_start <= shift & next_full;
    end
  end

endmodule
