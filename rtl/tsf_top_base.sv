// Base crossing of the pass whose result comes next.
// Each group end sets B to the first crossing of the group two ends before, the oldest crossing
// of the history for the pass that follows. That pass answers about 200 cycles later, while the
// next group ends 208 cycles later, so B is handed on once it is 128 cycles old and stays put
// until the result has been captured.
module tsf_top_base
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic map_valid,
  input  logic map_last,
  input  logic [XING_BITS-1:0] map_xing,
  output logic [XING_BITS-1:0] base_xing
);

  localparam int MATURE = 128;

  logic group_end;
  logic [XING_BITS-1:0] recent;
  logic [7:0] age;

  assign group_end = map_valid & map_last;

  // Group ends
  // B is taken from the ends actually sent rather than from the newest end less 23, since after a
  // realignment the history still holds groups numbered before it.
  logic [XING_BITS-1:0] end_previous;
  logic [XING_BITS-1:0] end_before;

  always_ff @(posedge clk) begin
    if (group_end) begin
      end_previous <= map_xing;
      end_before <= end_previous;
      recent <= (end_before >= XING_BITS'(GROUP - 1)) ? end_before - XING_BITS'(GROUP - 1) : end_before + XING_BITS'(ORBIT - GROUP + 1);
    end
  end

  // Age of the newest group end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 8'(MATURE);
    end else if (group_end) begin
      age <= '0;
    end else if (age != 8'(MATURE)) begin
      age <= age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (age == 8'(MATURE - 1)) begin
      base_xing <= recent;
    end
  end

endmodule
