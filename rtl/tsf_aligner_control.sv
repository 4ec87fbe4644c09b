// Crossing counter of the aligner, with alignment, strobe checks and the map clear after each alignment loss.
// The counter state for the cycle in which a strobe is presented is formed two cycles later and is then handed
// down a short pipeline, so that the hit path and the queues see the counter of their own cycle of presentation.
// After a reset or an alignment loss the four map memories are cleared row by row, and the counter aligns on the
// first strobe that comes once that clear is done.
module tsf_aligner_control
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_n_q,
  input  logic                 xing_strobe,
  input  logic [XING_BITS-1:0] xing_number,
  output logic                 aligned,
  output logic                 strobe_missing,
  output logic                 strobe_mismatch,
  output logic                 realign,
  output logic [XING_BITS-1:0] read_xing,
  output logic [XING_BITS-1:0] read_xing_complement,
  output logic [5:0]           row_offset,
  output logic [5:0]           row_offset_wrap,
  output logic                 frame_aligned,
  output logic                 frame_pop,
  output logic                 frame_read,
  output logic [5:0]           frame_row,
  output logic                 frame_last,
  output logic [XING_BITS-1:0] frame_xing,
  output logic                 wipe,
  output logic [5:0]           wipe_row
);

  // A strobe aligns after 72 unaligned cycles, 71 after a reset ends since the reset register takes one. The
  // 64-row clear is then done, and both counts stay inside the window in which alignment is left free.
  localparam int ALIGN_WAIT = 72;
  localparam int IDLE_BITS = 7;
  localparam int CYCLE_BITS = 5;
  localparam int GROUP_BITS = 3;
  localparam logic [XING_BITS-1:0] LAST_XING = XING_BITS'(ORBIT - 1);
  localparam logic [5:0] ORBIT_ROWS = 6'(ORBIT % MAP_DEPTH);

  // strobe input register
  logic                 strobe_in_q;
  logic [XING_BITS-1:0] number_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_in_q <= 1'b0;
    end else begin
      strobe_in_q <= xing_strobe;
    end
  end

  always_ff @(posedge clk) begin
    number_in_q <= xing_number;
  end

  // strobe number modulo the orbit, and the one before it
  logic                 number_over;
  logic                 number_zero;
  logic [XING_BITS-1:0] number_orbit;
  logic [XING_BITS-1:0] number_before;

  assign number_over = number_in_q >= XING_BITS'(ORBIT);
  assign number_zero = (number_in_q == '0) || (number_in_q == XING_BITS'(ORBIT));
  assign number_orbit = number_over ? number_in_q - XING_BITS'(ORBIT) : number_in_q;

  always_comb begin
    if (number_zero) begin
      number_before = LAST_XING;
    end else if (number_over) begin
      number_before = number_in_q - XING_BITS'(ORBIT + 1);
    end else begin
      number_before = number_in_q - 1'b1;
    end
  end

  logic                 strobe_q;
  logic [XING_BITS-1:0] number_q;
  logic [XING_BITS-1:0] number_before_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= strobe_in_q;
    end
  end

  always_ff @(posedge clk) begin
    number_q <= number_orbit;
    number_before_q <= number_before;
  end

  // counter state
  logic                  aligned_q;
  logic [CYCLE_BITS-1:0] phase_q;
  logic [XING_BITS-1:0]  xing_q;
  logic [5:0]            row_q;
  logic [1:0]            mismatches_q;
  logic [IDLE_BITS-1:0]  idle_q;
  logic [GROUP_BITS-1:0] group_q;

  // this cycle of the counter
  logic                 align;
  logic                 advance;
  logic                 clear_turn;
  logic                 in_sequence;
  logic                 match;
  logic                 mismatch;
  logic                 missing;
  logic                 lose;
  logic                 now_aligned;
  logic                 stay_aligned;
  logic [XING_BITS-1:0] xing_next;
  logic [XING_BITS-1:0] xing_now;
  logic [5:0]           row_now;
  logic                 last_now;

  assign align = !aligned_q && strobe_q && (idle_q == IDLE_BITS'(ALIGN_WAIT));
  assign advance = aligned_q && (phase_q == CYCLE_BITS'(XING_CYCLES - 1));
  assign clear_turn = aligned_q && (phase_q == '0);
  assign in_sequence = advance && (number_before_q == xing_q);
  assign match = strobe_q && in_sequence;
  assign mismatch = aligned_q && strobe_q && !in_sequence;
  assign missing = advance && !strobe_q;
  assign lose = mismatch && (mismatches_q == 2'd3);
  assign now_aligned = aligned_q || align;
  assign stay_aligned = now_aligned && !lose;

  assign xing_next = (xing_q == LAST_XING) ? '0 : xing_q + 1'b1;

  always_comb begin
    if (align) begin
      xing_now = number_q;
    end else if (advance) begin
      xing_now = xing_next;
    end else begin
      xing_now = xing_q;
    end
  end

  always_comb begin
    if (align) begin
      row_now = '0;
    end else if (advance) begin
      row_now = row_q + 1'b1;
    end else begin
      row_now = row_q;
    end
  end

  assign last_now = advance && (group_q == GROUP_BITS'(GROUP - 1));

  // state update
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      aligned_q <= 1'b0;
      phase_q <= '0;
      xing_q <= '0;
      row_q <= '0;
      mismatches_q <= '0;
      idle_q <= '0;
      group_q <= '0;
    end else begin
      aligned_q <= stay_aligned;
      xing_q <= xing_now;
      row_q <= row_now;

      if (align || advance || !now_aligned) begin
        phase_q <= '0;
      end else begin
        phase_q <= phase_q + 1'b1;
      end

      if (align || match || lose) begin
        mismatches_q <= '0;
      end else if (mismatch) begin
        mismatches_q <= mismatches_q + 1'b1;
      end

      if (stay_aligned) begin
        idle_q <= '0;
      end else if (idle_q != IDLE_BITS'(ALIGN_WAIT)) begin
        idle_q <= idle_q + 1'b1;
      end

      if (align) begin
        group_q <= GROUP_BITS'(1);
      end else if (advance) begin
        group_q <= group_q + 1'b1;
      end
    end
  end

  // first frame: the counter of the cycle of presentation, and the strobe events
  logic                 first_aligned_q;
  logic                 first_read_q;
  logic                 first_clear_q;
  logic [5:0]           first_row_q;
  logic [XING_BITS-1:0] first_xing_q;
  logic                 first_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      first_aligned_q <= 1'b0;
      first_read_q <= 1'b0;
      first_clear_q <= 1'b0;
      first_last_q <= 1'b0;
      strobe_missing <= 1'b0;
      strobe_mismatch <= 1'b0;
      realign <= 1'b0;
    end else begin
      first_aligned_q <= now_aligned;
      first_read_q <= align || advance;
      first_clear_q <= clear_turn;
      first_last_q <= last_now;
      strobe_missing <= missing;
      strobe_mismatch <= mismatch;
      realign <= align;
    end
  end

  always_ff @(posedge clk) begin
    first_row_q <= row_now;
    first_xing_q <= xing_now;
  end

  assign aligned = first_aligned_q;

  // second frame: the crossing that is read and the row offsets that the hit path needs
  logic                 past_latency;
  logic [XING_BITS-1:0] read_xing_now;
  logic [XING_BITS-1:0] read_complement_now;
  logic [5:0]           row_offset_now;

  assign past_latency = first_xing_q >= XING_BITS'(MAP_LATENCY);
  assign read_xing_now = past_latency ? first_xing_q - XING_BITS'(MAP_LATENCY) : first_xing_q + XING_BITS'(ORBIT - MAP_LATENCY);
  assign read_complement_now = past_latency ? XING_BITS'(ORBIT + MAP_LATENCY) - first_xing_q : XING_BITS'(MAP_LATENCY) - first_xing_q;
  assign row_offset_now = first_row_q - read_xing_now[5:0];

  logic       second_aligned_q;
  logic       second_read_q;
  logic       second_clear_q;
  logic [5:0] second_row_q;
  logic       second_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      second_aligned_q <= 1'b0;
      second_read_q <= 1'b0;
      second_clear_q <= 1'b0;
      second_last_q <= 1'b0;
    end else begin
      second_aligned_q <= first_aligned_q;
      second_read_q <= first_read_q;
      second_clear_q <= first_clear_q;
      second_last_q <= first_last_q;
    end
  end

  always_ff @(posedge clk) begin
    second_row_q <= first_row_q;
    read_xing <= read_xing_now;
    read_xing_complement <= read_complement_now;
    row_offset <= row_offset_now;
    row_offset_wrap <= row_offset_now + ORBIT_ROWS;
  end

  // third frame: the queues, the memory ports and the map outputs
  logic frame_clear;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      frame_aligned <= 1'b0;
      frame_read <= 1'b0;
      frame_clear <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      frame_aligned <= second_aligned_q;
      frame_read <= second_read_q;
      frame_clear <= second_clear_q;
      frame_last <= second_last_q;
    end
  end

  always_ff @(posedge clk) begin
    frame_row <= second_row_q;
    frame_xing <= read_xing;
  end

  assign frame_pop = frame_aligned && !frame_clear;

  // row clear after a reset or an alignment loss
  logic [6:0] wipe_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wipe_count_q <= '0;
    end else if (frame_aligned) begin
      wipe_count_q <= '0;
    end else if (!wipe_count_q[6]) begin
      wipe_count_q <= wipe_count_q + 1'b1;
    end
  end

  assign wipe = frame_aligned ? frame_clear : !wipe_count_q[6];
  assign wipe_row = frame_aligned ? frame_row : wipe_count_q[5:0];

endmodule
