// Core register file and the core side of the register access handshake.
// A request is taken when the AXI bridge's toggle differs from answer_toggle and the AXI
// reset register shows no reset. Reads are answered in that cycle, or two cycles later for
// the aligner's calibration table and counters. A write is checked and answered at once, or
// when the mask write unit is free, but it takes effect only in the cycle after the bridge
// shows its response, so an AXI reset that hides the response also cancels the write.
module tsf_top_registers
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic partition_rst_n,
  input  logic bus_rst_n,
  input  logic scan_en,

  input  logic request_toggle,
  input  logic request_write,
  input  logic [9:0] request_word,
  input  logic [31:0] request_data,
  input  logic request_full,
  input  logic response_shown,
  output logic answer_toggle,
  output logic answer_error,
  output logic [31:0] answer_data,

  input  logic aligned,
  input  logic mask_busy,
  input  logic mask_free,
  output logic mask_load,
  output logic [MASK_INDEX_BITS-1:0] mask_load_row,
  output logic [SLICES-1:0] mask_load_enable,
  output logic [MASK_BITS-1:0] mask_data,

  output logic cfg_threshold4,
  output logic [MASK_INDEX_BITS-1:0] cfg_mask_count,

  output logic cal_wr_valid,
  output logic [WIRE_BITS-1:0] cal_wr_index,
  output logic [OFFSET_BITS-1:0] cal_wr_data,
  output logic [WIRE_BITS-1:0] cal_rd_index,
  input  logic [OFFSET_BITS-1:0] cal_rd_data,
  output logic [$clog2(COUNTERS)-1:0] count_select,
  input  logic [COUNT_BITS-1:0] count_value
);

  localparam int MASK_WORDS = MASK_BITS / 32;

  // word addresses
  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_MASK_COUNT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_MASK_WRITE = 10'h008;
  localparam logic [9:0] WORD_CAL_INDEX = 10'h00C;
  localparam logic [9:0] WORD_CAL_OFFSET = 10'h00D;
  localparam logic [7:0] GROUP_MASK_DATA = 8'h01;
  localparam logic [6:0] GROUP_COUNT = 7'h02;

  logic pending;
  logic unit_wait;
  logic [1:0] read_wait;
  logic commit_wait;
  logic commit;
  logic slow_count;
  logic idle;
  logic start;

  logic is_control;
  logic is_mask_count;
  logic is_status;
  logic is_mask_data;
  logic is_mask_write;
  logic is_cal_index;
  logic is_cal_offset;
  logic is_count;
  logic row_valid;
  logic write_error;
  logic read_error;
  logic slow_read;
  logic wait_unit;

  logic answer_now;
  logic answer_unit;
  logic answer_slow;
  logic answer;
  logic write_control;
  logic write_mask_count;
  logic write_cal_index;
  logic write_cal_offset;
  logic [MASK_WORDS-1:0] write_mask_data;
  logic [31:0] read_now;
  logic [31:0] read_slow;

  logic threshold4;
  logic [MASK_INDEX_BITS-1:0] mask_count;
  logic [WIRE_BITS-1:0] cal_index;
  logic [MASK_WORDS-1:0][31:0] mask_words;
  logic setting_enable;
  logic setting_clk;
  logic offset_clk;

  // Request decode
  assign is_control = request_word == WORD_CONTROL;
  assign is_mask_count = request_word == WORD_MASK_COUNT;
  assign is_status = request_word == WORD_STATUS;
  assign is_mask_data = request_word[9:2] == GROUP_MASK_DATA;
  assign is_mask_write = request_word == WORD_MASK_WRITE;
  assign is_cal_index = request_word == WORD_CAL_INDEX;
  assign is_cal_offset = request_word == WORD_CAL_OFFSET;
  assign is_count = request_word[9:3] == GROUP_COUNT;
  assign row_valid = request_data[MASK_INDEX_BITS-1:0] < MASK_INDEX_BITS'(MASK_READS);

  assign write_error = ~request_full
                     | ~(is_control | is_mask_count | is_mask_data | is_mask_write | is_cal_index | is_cal_offset)
                     | (is_mask_write & ~row_valid);
  assign read_error = ~(is_control | is_mask_count | is_status | is_mask_data | is_cal_index | is_cal_offset | is_count);
  assign slow_read = is_cal_offset | is_count;
  assign wait_unit = is_mask_write & ~mask_free;

  // Access sequence
  assign pending = (request_toggle != answer_toggle) & bus_rst_n;
  assign idle = ~unit_wait & ~read_wait[0] & ~read_wait[1] & ~commit_wait;
  assign start = pending & idle;

  assign answer_now = start & (request_write ? (write_error | ~wait_unit) : (read_error | ~slow_read));
  assign answer_unit = unit_wait & pending & mask_free;
  assign answer_slow = read_wait[1] & pending;
  assign answer = answer_now | answer_unit | answer_slow;

  // Write commit
  assign commit = commit_wait & response_shown;
  assign write_control = commit & is_control;
  assign write_mask_count = commit & is_mask_count;
  assign write_cal_index = commit & is_cal_index;
  assign write_cal_offset = commit & is_cal_offset;
  assign mask_load = commit & is_mask_write;

  for (genvar i = 0; i < MASK_WORDS; i++) begin : g_write_mask_data
    assign write_mask_data[i] = commit & is_mask_data & (request_word[1:0] == 2'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait <= 1'b0;
    end else if (!bus_rst_n | commit) begin
      commit_wait <= 1'b0;
    end else if ((answer_now | answer_unit) & request_write & ~write_error) begin
      commit_wait <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_wait <= 1'b0;
      read_wait <= '0;
    end else if (!pending) begin
      unit_wait <= 1'b0;
      read_wait <= '0;
    end else begin
      unit_wait <= unit_wait ? ~mask_free : start & request_write & ~write_error & wait_unit;
      read_wait <= {read_wait[0], start & ~request_write & ~read_error & slow_read};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slow_count <= is_count;
    end
  end

  always_ff @(posedge clk) begin
    if (start & is_count) begin
      count_select <= request_word[$clog2(COUNTERS)-1:0];
    end
  end

  // Answer
  always_comb begin
    read_now = '0;
    if (is_control) begin
      read_now[0] = threshold4;
    end
    if (is_mask_count) begin
      read_now[MASK_INDEX_BITS-1:0] = mask_count;
    end
    if (is_status) begin
      read_now[1:0] = {mask_busy, aligned & partition_rst_n};
    end
    if (is_mask_data) begin
      read_now = mask_words[request_word[1:0]];
    end
    if (is_cal_index) begin
      read_now[WIRE_BITS-1:0] = cal_index;
    end
  end

  // The aligner leaves reset a cycle after the top, so STATUS reads ALIGNED as 0 while
  // partition_rst_n is low and takes nothing that the aligner sent before its own reset. The
  // counters and the calibration table are read at least two cycles after a request is started,
  // by when the aligner's reset has reached them.
  assign read_slow = slow_count ? 32'(count_value) : 32'(cal_rd_data);

  // During a core reset the toggle follows the request, and an open request is answered
  // with SLVERR. During both resets it is cleared, as is the AXI side's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_toggle <= request_toggle & bus_rst_n;
      answer_error <= 1'b1;
      answer_data <= '0;
    end else if (answer) begin
      answer_toggle <= ~answer_toggle;
      answer_error <= answer_now & (request_write ? write_error : read_error);
      answer_data <= answer_slow ? read_slow : read_now;
    end
  end

  // Settings
  assign setting_enable = ~rst_n | write_control | write_mask_count | write_cal_index;

  tsf_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_enable),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      threshold4 <= 1'b0;
      mask_count <= '0;
      cal_index <= '0;
    end else begin
      if (write_control) begin
        threshold4 <= request_data[0];
      end
      if (write_mask_count) begin
        mask_count <= request_data[MASK_INDEX_BITS-1:0];
      end
      if (write_cal_index) begin
        cal_index <= request_data[WIRE_BITS-1:0];
      end
    end
  end

  // Mask staging words
  for (genvar i = 0; i < MASK_WORDS; i++) begin : g_mask_word
    logic word_clk;
    logic [31:0] word;

    tsf_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (~rst_n | write_mask_data[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= request_data;
      end
    end

    assign mask_words[i] = word;
  end

  // Calibration write
  tsf_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (write_cal_offset),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // The calibration table keeps its contents through a core reset, so its write takes no reset. A write
  // that commits as the reset begins was already answered OKAY, and it still reaches the table with the
  // index it was meant for, which is taken here before CAL_INDEX is cleared.
  always_ff @(posedge offset_clk) begin
    cal_wr_index <= cal_index;
    cal_wr_data <= request_data[OFFSET_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    cal_wr_valid <= write_cal_offset;
  end

  assign cfg_threshold4 = threshold4;
  assign cfg_mask_count = mask_count;
  assign cal_rd_index = cal_index;
  assign mask_load_row = request_data[MASK_INDEX_BITS-1:0];
  assign mask_load_enable = request_data[16 +: SLICES];
  assign mask_data = mask_words;

endmodule
