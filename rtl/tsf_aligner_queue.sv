// Write queue of one stream and the ports of its slice's map memory.
// A hit enters the queue first and the head then leaves it in every cycle but the clear cycle, so a hit that
// finds the queue empty is written in its own cycle. The head is tested against the counter of the cycle in
// which it leaves, using the class for the next crossing when a crossing has begun since it entered.
module tsf_aligner_queue
  import tsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        entry_valid,
  input  logic        entry_slice_ok,
  input  logic [5:0]  entry_row,
  input  logic [5:0]  entry_bit,
  input  logic        entry_write_now,
  input  logic        entry_late_now,
  input  logic        entry_write_next,
  input  logic        entry_late_next,
  input  logic        frame_aligned,
  input  logic        frame_pop,
  input  logic        frame_read,
  input  logic [5:0]  frame_row,
  input  logic        wipe,
  input  logic [5:0]  wipe_row,
  output logic        ram_read_enable,
  output logic [5:0]  ram_read_row,
  output logic        ram_write_enable,
  output logic [5:0]  ram_write_row,
  output logic        ram_write_bit,
  output logic [63:0] ram_write_mask,
  output logic        drop_unaligned,
  output logic        drop_slice,
  output logic        drop_full,
  output logic        drop_late,
  output logic        drop_beyond
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [5:0] row;
    logic [5:0] wire_bit;
    logic       write_now;
    logic       late_now;
    logic       write_next;
    logic       late_next;
  } entry_t;

  entry_t                 arrival;
  entry_t                 stored_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] advanced_q;
  logic [COUNT_WIDTH-1:0] count_q;

  assign arrival.row = entry_row;
  assign arrival.wire_bit = entry_bit;
  assign arrival.write_now = entry_write_now;
  assign arrival.late_now = entry_late_now;
  assign arrival.write_next = entry_write_next;
  assign arrival.late_next = entry_late_next;

  // arrival
  logic arrive;
  logic full;
  logic push;

  assign arrive = entry_valid && frame_aligned && entry_slice_ok;
  assign full = count_q == COUNT_WIDTH'(QUEUE_DEPTH);
  assign push = arrive && !full;

  // head
  logic   waiting;
  logic   pop;
  entry_t head;
  logic   head_advanced;
  logic   head_write;
  logic   head_late;
  logic   write;

  assign waiting = count_q != '0;
  assign pop = frame_pop && (waiting || push);
  assign head = waiting ? stored_q[0] : arrival;
  assign head_advanced = waiting && (advanced_q[0] || frame_read);
  assign head_write = head_advanced ? head.write_next : head.write_now;
  assign head_late = head_advanced ? head.late_next : head.late_now;
  assign write = pop && head_write;

  // queue update
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_q <= '0;
    end else if (!frame_aligned) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic   keep;
    logic   take_arrival;
    entry_t kept;
    logic   kept_advanced;

    if (slot < QUEUE_DEPTH - 1) begin : g_inner
      assign keep = pop ? (COUNT_WIDTH'(slot + 1) < count_q) : (COUNT_WIDTH'(slot) < count_q);
      assign take_arrival = push && (pop ? (COUNT_WIDTH'(slot + 1) == count_q) : (COUNT_WIDTH'(slot) == count_q));
      assign kept = pop ? stored_q[slot + 1] : stored_q[slot];
      assign kept_advanced = pop ? advanced_q[slot + 1] : advanced_q[slot];
    end else begin : g_tail
      assign keep = !pop && (COUNT_WIDTH'(slot) < count_q);
      assign take_arrival = push && !pop && (COUNT_WIDTH'(slot) == count_q);
      assign kept = stored_q[slot];
      assign kept_advanced = advanced_q[slot];
    end

    always_ff @(posedge clk) begin
      if (keep) begin
        stored_q[slot] <= kept;
        advanced_q[slot] <= kept_advanced || frame_read;
      end else if (take_arrival) begin
        stored_q[slot] <= arrival;
        advanced_q[slot] <= 1'b0;
      end
    end
  end

  // memory ports, the clear first
  logic [63:0] wire_mask;

  always_comb begin
    wire_mask = '0;
    wire_mask[head.wire_bit] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ram_read_enable <= 1'b0;
      ram_write_enable <= 1'b0;
    end else begin
      ram_read_enable <= frame_read;
      ram_write_enable <= wipe || write;
    end
  end

  always_ff @(posedge clk) begin
    ram_read_row <= frame_row;
    ram_write_row <= wipe ? wipe_row : head.row;
    ram_write_bit <= !wipe;
    ram_write_mask <= wipe ? '1 : wire_mask;
  end

  // drop events
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drop_unaligned <= 1'b0;
      drop_slice <= 1'b0;
      drop_full <= 1'b0;
      drop_late <= 1'b0;
      drop_beyond <= 1'b0;
    end else begin
      drop_unaligned <= entry_valid && !frame_aligned;
      drop_slice <= entry_valid && frame_aligned && !entry_slice_ok;
      drop_full <= arrive && full;
      drop_late <= pop && head_late;
      drop_beyond <= pop && !head_write && !head_late;
    end
  end

endmodule
