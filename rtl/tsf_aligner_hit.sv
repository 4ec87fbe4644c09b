// Hit path of one stream, from the input register to the entry of the write queue.
// It checks the slice, looks up the wire's calibration offset, forms the hit's crossing modulo the orbit and
// classifies its distance from the crossing that is read, both for the counter of its own cycle and for the
// next crossing, since a queued hit can wait across one crossing boundary.
module tsf_aligner_hit
  import tsf_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_n_q,
  input  logic                   hit_valid,
  input  logic [HIT_BITS-1:0]    hit_data,
  output logic [5:0]             cal_index,
  input  logic [OFFSET_BITS-1:0] cal_offset,
  input  logic [XING_BITS-1:0]   read_xing,
  input  logic [XING_BITS-1:0]   read_xing_complement,
  input  logic [5:0]             row_offset,
  input  logic [5:0]             row_offset_wrap,
  output logic                   entry_valid,
  output logic                   entry_slice_ok,
  output logic [5:0]             entry_row,
  output logic [5:0]             entry_bit,
  output logic                   entry_write_now,
  output logic                   entry_late_now,
  output logic                   entry_write_next,
  output logic                   entry_late_next
);

  localparam int HALF_ORBIT = ORBIT / 2;
  localparam int COARSE_BITS = XING_BITS + 2;

  // input register
  // The reset reaches this partition one cycle after the block's port, so the input register takes none.
  // The next stage is cleared by the port reset instead, which keeps a hit presented in the first cycle
  // after the reset ends and drops those presented during it.
  logic                valid_a;
  logic [HIT_BITS-1:0] data_a;

  always_ff @(posedge clk) begin
    valid_a <= hit_valid;
    data_a <= hit_data;
  end

  // slice check and calibration lookup
  logic [1:0]            layer_a;
  logic [5:0]            cell_a;
  logic [XING_BITS-1:0]  crossing_a;
  logic [DRIFT_BITS-1:0] drift_a;
  logic                  slice_ok_a;

  assign layer_a = data_a[31:30];
  assign cell_a = data_a[29:24];
  assign crossing_a = data_a[23:12];
  assign drift_a = data_a[11:0];
  assign slice_ok_a = cell_a[5:4] == 2'(STREAM);
  assign cal_index = {layer_a, cell_a[3:0]};

  logic                   valid_b;
  logic                   slice_ok_b;
  logic [5:0]             bit_b;
  logic [XING_BITS-1:0]   crossing_b;
  logic [DRIFT_BITS-1:0]  drift_b;
  logic [OFFSET_BITS-1:0] offset_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    slice_ok_b <= slice_ok_a;
    bit_b <= {layer_a, cell_a[3:0]};
    crossing_b <= crossing_a;
    drift_b <= drift_a;
    offset_b <= cal_offset;
  end

  // whole crossings of the corrected time, the drift's and offset's fractions giving only a borrow
  logic                          fraction_borrow;
  logic signed [COARSE_BITS-1:0] coarse_b;

  assign fraction_borrow = drift_b[4:0] < offset_b[4:0];
  assign coarse_b = $signed(COARSE_BITS'(crossing_b)) + $signed(COARSE_BITS'(drift_b[11:5])) - $signed(COARSE_BITS'(offset_b[9:5])) - $signed(COARSE_BITS'(fraction_borrow));

  logic                          valid_c;
  logic                          slice_ok_c;
  logic [5:0]                    bit_c;
  logic signed [COARSE_BITS-1:0] coarse_c;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    slice_ok_c <= slice_ok_b;
    bit_c <= bit_b;
    coarse_c <= coarse_b;
  end

  // crossing modulo the orbit
  logic                 coarse_under;
  logic                 coarse_over;
  logic [XING_BITS-1:0] coarse_orbit;

  assign coarse_under = coarse_c < 0;
  assign coarse_over = coarse_c >= $signed(COARSE_BITS'(ORBIT));

  always_comb begin
    if (coarse_under) begin
      coarse_orbit = XING_BITS'(coarse_c + COARSE_BITS'(ORBIT));
    end else if (coarse_over) begin
      coarse_orbit = XING_BITS'(coarse_c - COARSE_BITS'(ORBIT));
    end else begin
      coarse_orbit = XING_BITS'(coarse_c);
    end
  end

  logic                 valid_d;
  logic                 slice_ok_d;
  logic [5:0]           bit_d;
  logic [XING_BITS-1:0] xing_d;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    slice_ok_d <= slice_ok_c;
    bit_d <= bit_c;
    xing_d <= coarse_orbit;
  end

  // distance from the crossing that is read, modulo the orbit
  logic [XING_BITS:0]   difference;
  logic                 behind;
  logic [XING_BITS-1:0] distance;
  logic                 write_now;
  logic                 late_now;
  logic                 write_next;
  logic                 late_next;
  logic [5:0]           row_ahead;
  logic [5:0]           row_wrapped;
  logic [5:0]           row;

  assign difference = {1'b0, xing_d} - {1'b0, read_xing};
  assign behind = difference[XING_BITS];
  assign distance = behind ? xing_d + read_xing_complement : difference[XING_BITS-1:0];

  assign write_now = (distance >= XING_BITS'(1)) && (distance < XING_BITS'(MAP_DEPTH));
  assign late_now = (distance == '0) || (distance >= XING_BITS'(HALF_ORBIT));
  assign write_next = (distance >= XING_BITS'(2)) && (distance <= XING_BITS'(MAP_DEPTH));
  assign late_next = (distance <= XING_BITS'(1)) || (distance > XING_BITS'(HALF_ORBIT));

  // Both rows are formed ahead of the sign of the difference, which then only selects.
  assign row_ahead = xing_d[5:0] + row_offset;
  assign row_wrapped = xing_d[5:0] + row_offset_wrap;
  assign row = behind ? row_wrapped : row_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    entry_slice_ok <= slice_ok_d;
    entry_bit <= bit_d;
    entry_row <= row;
    entry_write_now <= write_now;
    entry_late_now <= late_now;
    entry_write_next <= write_next;
    entry_late_next <= late_next;
  end

endmodule
