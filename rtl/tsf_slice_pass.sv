// Pass control of the slice. The registered map_last starts a pass, which loads the
// history and runs 208 cycles from the next one. Cycles 0 to 191 read mask rows 0 to 191,
// and a write pending in cycle 192 goes to the memory in cycle 193. The best phase is
// chosen in cycle 197 and res_valid is high in cycle 199, except in the first two passes
// after reset.
module tsf_slice_pass
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic map_valid,
  input  logic map_last,
  input  logic cfg_threshold4,
  input  logic [MASK_INDEX_BITS-1:0] cfg_mask_count,
  input  logic mask_wr_valid,
  input  logic [MASK_INDEX_BITS-1:0] mask_wr_index,

  output logic history_load,
  output logic mem_ce,
  output logic mem_we,
  output logic [MASK_INDEX_BITS-1:0] mem_addr,
  output logic write_load,
  output logic read_valid,
  output logic threshold4,
  output logic first_row,
  output logic [MASK_INDEX_BITS-1:0] row,
  output logic select,
  output logic capture,
  output logic res_valid,
  output logic res_shift,
  output logic mask_wr_done
);

  localparam int CYCLE_BITS = $clog2(PASS_CYCLES);
  localparam int LAST_CYCLE = PASS_CYCLES - 1;
  localparam int LAST_READ = MASK_READS - 1;
  localparam int WRITE_SAMPLE = MASK_READS;
  localparam int MASK_LATENCY = 5;
  localparam int SELECT_CYCLE = LAST_READ + MASK_LATENCY + 1;
  localparam int ROW_STAGES = 4;
  localparam int FIRST_STAGES = ROW_STAGES + 1;

  logic start;
  logic running;
  logic [CYCLE_BITS-1:0] pass_cycle;
  logic [CYCLE_BITS-1:0] next_cycle;
  logic [1:0] passes;
  logic [MASK_INDEX_BITS-1:0] mask_count;
  logic read_next;
  logic write_next;
  logic [FIRST_STAGES-1:0] first_stage;
  logic [ROW_STAGES-1:0][MASK_INDEX_BITS-1:0] row_stage;

  // Pass start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= map_valid & map_last;
    end
  end

  assign history_load = start;

  // Pass counter
  assign next_cycle = start ? '0 : pass_cycle + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_cycle <= '0;
      passes <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        pass_cycle <= '0;
      end else if (running) begin
        running <= (pass_cycle != CYCLE_BITS'(LAST_CYCLE));
        pass_cycle <= next_cycle;
      end
      if (start && passes != 2'd3) begin
        passes <= passes + 2'd1;
      end
    end
  end

  // Threshold and mask count of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold4 <= 1'b0;
      mask_count <= '0;
    end else if (start) begin
      threshold4 <= cfg_threshold4;
      mask_count <= cfg_mask_count;
    end
  end

  // Mask memory port
  assign read_next = start | (running & (pass_cycle < CYCLE_BITS'(LAST_READ)));
  assign write_next = running & (pass_cycle == CYCLE_BITS'(WRITE_SAMPLE)) & mask_wr_valid & ~start;
  assign write_load = write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mask_wr_done <= 1'b0;
    end else begin
      mem_ce <= read_next | write_next;
      mem_we <= write_next;
      mask_wr_done <= mem_we;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= write_next ? mask_wr_index : next_cycle[MASK_INDEX_BITS-1:0];
  end

  // Rows at or above the mask count are dropped beside the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= mem_ce & ~mem_we & (mem_addr < mask_count);
    end
  end

  // First-row flag and row number beside the mask word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
    end else begin
      first_stage <= {first_stage[FIRST_STAGES-2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    row_stage <= {row_stage[ROW_STAGES-2:0], mem_addr};
  end

  assign first_row = first_stage[FIRST_STAGES-1];
  assign row = row_stage[ROW_STAGES-1];

  // Best phase and result, none for the first two passes after reset
  // res_shift is a second copy of res_valid for the top's pass logic in the spine, so that
  // res_valid loads only the capture gate in the strip at the slice's port edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      capture <= 1'b0;
      res_valid <= 1'b0;
      res_shift <= 1'b0;
    end else begin
      select <= running & (pass_cycle == CYCLE_BITS'(SELECT_CYCLE - 1)) & (passes == 2'd3);
      capture <= select;
      res_valid <= capture;
      res_shift <= capture;
    end
  end

endmodule
