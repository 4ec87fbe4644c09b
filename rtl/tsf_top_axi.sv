// AXI4-Lite slave on axi_clk, a bridge with holding registers to the core registers.
// An accepted transfer is held here and passed to the core by flipping request_toggle. The
// core flips answer_toggle with the response beside it, and the bridge then raises bvalid or
// rvalid. While the AXI reset register shows reset the request toggle follows the answer
// toggle, and is cleared where the core's reset register shows reset too, as the core clears
// its answer toggle then, so both toggles are equal once both resets have ended, whichever
// edge each reset register leaves reset on.
// The core's reset register changes only at axi_clk edges, and a ready is raised only where
// core_rst_n_next, its value for the next axi_clk cycle, shows no reset, so no ready is high in a
// cycle in which the core is in reset, and one can rise in the first axi_clk cycle after it.
module tsf_top_axi (
  input  logic axi_clk,
  input  logic bus_rst_n,
  input  logic core_rst_n,
  input  logic core_rst_n_next,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  output logic request_toggle,
  output logic request_write,
  output logic [9:0] request_word,
  output logic [31:0] request_data,
  output logic request_full,
  output logic response_shown,
  input  logic answer_toggle,
  input  logic answer_error,
  input  logic [31:0] answer_data
);

  logic write_ready;
  logic read_ready;
  logic busy;
  logic write_response;
  logic read_response;
  logic idle;
  logic write_accept;
  logic read_accept;
  logic answered;
  logic error;
  logic [31:0] read_data;

  assign idle = ~write_ready & ~read_ready & ~busy & ~write_response & ~read_response;
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = read_ready & s_axi_arvalid;
  assign answered = busy & (answer_toggle == request_toggle);

  // Handshake and toggle
  always_ff @(posedge axi_clk) begin
    if (!bus_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      busy <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      error <= 1'b0;
      request_toggle <= answer_toggle & core_rst_n;
    end else begin
      write_ready <= idle & core_rst_n_next & s_axi_awvalid & s_axi_wvalid;
      read_ready <= idle & core_rst_n_next & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;

      if (write_accept | read_accept) begin
        busy <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (answered) begin
        busy <= 1'b0;
      end

      if (answered) begin
        write_response <= request_write;
        read_response <= ~request_write;
        error <= answer_error | ~core_rst_n;
      end else begin
        if (s_axi_bready) begin
          write_response <= 1'b0;
        end
        if (s_axi_rready) begin
          read_response <= 1'b0;
        end
      end
    end
  end

  // Request holding registers
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      request_write <= 1'b1;
      request_word <= s_axi_awaddr[11:2];
      request_data <= s_axi_wdata;
      request_full <= &s_axi_wstrb;
    end else if (read_accept) begin
      request_write <= 1'b0;
      request_word <= s_axi_araddr[11:2];
    end
  end

  // Read data holding register
  always_ff @(posedge axi_clk) begin
    if (answered & ~request_write) begin
      read_data <= answer_data;
    end
  end

  // Outputs drop in the first cycle that the reset register shows reset
  assign s_axi_awready = write_ready & bus_rst_n;
  assign s_axi_wready = write_ready & bus_rst_n;
  assign s_axi_arready = read_ready & bus_rst_n;
  assign s_axi_bvalid = write_response & bus_rst_n;
  assign s_axi_rvalid = read_response & bus_rst_n;
  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};
  assign s_axi_rdata = read_data;
  assign response_shown = write_response & bus_rst_n;

endmodule
