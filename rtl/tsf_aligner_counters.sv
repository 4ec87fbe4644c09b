// Drop and strobe counters, 16-bit and saturating, read back one cycle after their selection
module tsf_aligner_counters
  import tsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n_q,
  input  logic [SLICES-1:0]             drop_late,
  input  logic [SLICES-1:0]             drop_beyond,
  input  logic [SLICES-1:0]             drop_slice,
  input  logic [SLICES-1:0]             drop_full,
  input  logic [SLICES-1:0]             drop_unaligned,
  input  logic                          strobe_missing,
  input  logic                          strobe_mismatch,
  input  logic                          realign,
  input  logic [$clog2(COUNTERS)-1:0]   count_select,
  output logic [COUNT_BITS-1:0]         count_value
);

  localparam int STEP_BITS = $clog2(SLICES + 1);

  function automatic logic [STEP_BITS-1:0] ones(input logic [SLICES-1:0] events);
    logic [STEP_BITS-1:0] total;
    total = '0;
    for (int stream = 0; stream < SLICES; stream++) begin
      total = total + STEP_BITS'(events[stream]);
    end
    return total;
  endfunction

  // steps, in the order of the counter index
  logic [STEP_BITS-1:0] steps [COUNTERS];

  assign steps[0] = ones(drop_late);
  assign steps[1] = ones(drop_beyond);
  assign steps[2] = ones(drop_slice);
  assign steps[3] = ones(drop_full);
  assign steps[4] = ones(drop_unaligned);
  assign steps[5] = STEP_BITS'(strobe_missing);
  assign steps[6] = STEP_BITS'(strobe_mismatch);
  assign steps[7] = STEP_BITS'(realign);

  logic [COUNT_BITS-1:0] counts_q [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [COUNT_BITS:0] sum;

    assign sum = {1'b0, counts_q[index]} + (COUNT_BITS + 1)'(steps[index]);

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        counts_q[index] <= '0;
      end else if (sum[COUNT_BITS]) begin
        counts_q[index] <= '1;
      end else begin
        counts_q[index] <= sum[COUNT_BITS-1:0];
      end
    end
  end

  // read back
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_value <= '0;
    end else begin
      count_value <= counts_q[count_select];
    end
  end

endmodule
