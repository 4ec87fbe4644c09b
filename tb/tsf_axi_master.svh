// AXI4-Lite master, driving on clk falling edges between axi_clk edges
class tsf_axi_master;

  virtual tsf_bench_if vif;
  tsf_model model;

  int completed;
  longint accept_cycle;
  longint answer_cycle;
  longint early_cycle;
  int timeout;
  int response_lag;
  int data_lag;

  function new(virtual tsf_bench_if bench_if, tsf_model block_model);
    vif = bench_if;
    model = block_model;
    timeout = 1500;
  endfunction

  function void idle();
    vif.s_axi_awvalid = 0;
    vif.s_axi_awaddr = 0;
    vif.s_axi_wvalid = 0;
    vif.s_axi_wdata = 0;
    vif.s_axi_wstrb = 0;
    vif.s_axi_bready = 1;
    vif.s_axi_arvalid = 0;
    vif.s_axi_araddr = 0;
    vif.s_axi_rready = 1;
  endfunction

  // clk falling edge just after an axi_clk rising edge, once the stimulus is driven
  task automatic to_early();
    do @(vif.driven); while (vif.axi_rise_next);
    early_cycle = vif.cycle;
  endtask

  // a transfer may start at the falling edge where the last one ended
  task automatic to_start();
    if (early_cycle != vif.cycle || vif.axi_rise_next) to_early();
  endtask

  // clk falling edge just before an axi_clk rising edge
  task automatic to_late();
    do @(vif.driven); while (!vif.axi_rise_next);
  endtask

  // the coming axi_clk edge resets the port
  function bit in_reset();
    return vif.axi_rst_n !== 1'b1;
  endfunction

  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                       output bit [1:0] response, output bit finished, input bit now = 0);
    int waited;
    bit seen;
    bit [1:0] seen_response;
    finished = 0;
    response = 2'b11;
    if (!now) to_start();
    vif.s_axi_awvalid = 1;
    vif.s_axi_awaddr = address;
    vif.s_axi_wvalid = (data_lag == 0);
    vif.s_axi_wdata = data;
    vif.s_axi_wstrb = strobes;

    // address and data
    waited = 0;
    forever begin
      to_late();
      if (in_reset()) begin
        idle();
        return;
      end
      if (vif.s_axi_awready !== vif.s_axi_wready)
        tsf_bench_log::error($sformatf("awready %b and wready %b differ", vif.s_axi_awready, vif.s_axi_wready));
      if (vif.s_axi_awready === 1'b1 && !vif.s_axi_wvalid)
        tsf_bench_log::error("awready raised while wvalid is low");
      if (vif.s_axi_awready === 1'b1 && vif.s_axi_wvalid) begin
        accept_cycle = vif.cycle + 1;
        break;
      end
      waited++;
      if (waited >= timeout) begin
        tsf_bench_log::error($sformatf("write to 0x%03x not accepted", address));
        idle();
        return;
      end
      if (waited == data_lag) begin
        to_early();
        vif.s_axi_wvalid = 1;
      end
    end
    to_early();
    vif.s_axi_awvalid = 0;
    vif.s_axi_wvalid = 0;
    vif.s_axi_bready = (response_lag == 0);

    // response
    waited = 0;
    seen = 0;
    seen_response = 0;
    forever begin
      to_late();
      if (in_reset()) begin
        idle();
        return;
      end
      if (seen && vif.s_axi_bvalid !== 1'b1)
        tsf_bench_log::error("bvalid fell before bready");
      if (seen && vif.s_axi_bresp !== seen_response)
        tsf_bench_log::error("bresp changed before bready");
      if (vif.s_axi_bvalid === 1'b1) begin
        if (!seen) answer_cycle = vif.cycle + 1;
        seen = 1;
        seen_response = vif.s_axi_bresp;
        if (vif.s_axi_bready) break;
      end
      waited++;
      if (waited >= timeout) begin
        tsf_bench_log::error($sformatf("no response to the write to 0x%03x", address));
        idle();
        return;
      end
      if (seen && waited >= response_lag) begin
        to_early();
        vif.s_axi_bready = 1;
      end
    end
    response = vif.s_axi_bresp;
    finished = 1;
    completed++;
    to_early();
    vif.s_axi_bready = 1;
  endtask

  task automatic read(input bit [11:0] address, output bit [1:0] response, output bit [31:0] data,
                      output bit finished, input bit now = 0);
    int waited;
    bit seen;
    bit [31:0] seen_data;
    finished = 0;
    response = 2'b11;
    data = 0;
    if (!now) to_start();
    vif.s_axi_arvalid = 1;
    vif.s_axi_araddr = address;

    waited = 0;
    forever begin
      to_late();
      if (in_reset()) begin
        idle();
        return;
      end
      if (vif.s_axi_arready === 1'b1) begin
        accept_cycle = vif.cycle + 1;
        break;
      end
      waited++;
      if (waited >= timeout) begin
        tsf_bench_log::error($sformatf("read of 0x%03x not accepted", address));
        idle();
        return;
      end
    end
    to_early();
    vif.s_axi_arvalid = 0;
    vif.s_axi_rready = (response_lag == 0);

    waited = 0;
    seen = 0;
    seen_data = 0;
    forever begin
      to_late();
      if (in_reset()) begin
        idle();
        return;
      end
      if (seen && (vif.s_axi_rvalid !== 1'b1 || vif.s_axi_rdata !== seen_data))
        tsf_bench_log::error("read data changed before rready");
      if (vif.s_axi_rvalid === 1'b1) begin
        if (!seen) answer_cycle = vif.cycle + 1;
        seen = 1;
        seen_data = vif.s_axi_rdata;
        if (vif.s_axi_rready) break;
      end
      waited++;
      if (waited >= timeout) begin
        tsf_bench_log::error($sformatf("no data for the read of 0x%03x", address));
        idle();
        return;
      end
      if (seen && waited >= response_lag) begin
        to_early();
        vif.s_axi_rready = 1;
      end
    end
    response = vif.s_axi_rresp;
    data = vif.s_axi_rdata;
    finished = 1;
    completed++;
    to_early();
    vif.s_axi_rready = 1;
  endtask

  // Whether a core reset began between the last transfer's acceptance and its answer, which then
  // ends it with SLVERR and no effect. The answer's axi_clk cycle begins the cycle before answer_cycle.
  function bit refused_by_reset(bit [11:0] address);
    int outcome;
    outcome = model.reset_outcome(accept_cycle, answer_cycle - 1);
    if (outcome == 2)
      model.aligner.note_undecided($sformatf("the transfer to 0x%03x accepted at %0d was answered in the first cycle of a core reset",
                                             address, accept_cycle));
    return outcome == 1;
  endfunction

  function string refusal(bit refused);
    return refused ? $sformatf(", since a core reset began between its acceptance at %0d and its answer at %0d",
                               accept_cycle, answer_cycle - 1) : "";
  endfunction

  // transfers checked against the model when their response arrives
  task automatic write_check(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hf, bit now = 0);
    bit [1:0] response;
    bit [1:0] expected;
    bit finished;
    bit refused;
    write(address, data, strobes, response, finished, now);
    if (!finished) return;
    refused = refused_by_reset(address);
    if (refused) expected = tsf_top_model::SLVERR;
    else expected = model.top.write(address, data, strobes);
    if (response !== expected)
      tsf_bench_log::error($sformatf("write 0x%03x = 0x%08x strobes %b: response %b, expected %b%s",
                                     address, data, strobes, response, expected, refusal(refused)));
  endtask

  task automatic read_check(bit [11:0] address, output bit [31:0] data, input bit now = 0);
    bit [1:0] response;
    bit [1:0] expected_response;
    bit [31:0] expected;
    bit [31:0] care;
    bit finished;
    bit refused;
    read(address, response, data, finished, now);
    if (!finished) return;
    model.top.read(address, expected_response, expected, care);
    refused = refused_by_reset(address);
    if (refused) begin
      expected_response = tsf_top_model::SLVERR;
      care = 0;
    end
    if (response !== expected_response || ((data ^ expected) & care) != 0)
      tsf_bench_log::error($sformatf("read 0x%03x: 0x%08x response %b, expected 0x%08x (bits 0x%08x) response %b%s",
                                     address, data, response, expected, care, expected_response, refusal(refused)));
  endtask

  task automatic read_quiet(bit [11:0] address);
    bit [31:0] data;
    read_check(address, data);
  endtask

  task automatic write_wire_offset(int wire_number, int offset);
    write_check(12'h030, wire_number);
    write_check(12'h034, offset);
  endtask

  // MASK_DATA0 to 3, then MASK_WRITE of one row to the enabled slices
  task automatic write_mask(int row, bit [MASK_BITS-1:0] mask, bit [SLICES-1:0] enables = '1);
    for (int i = 0; i < 4; i++) write_check(12'h010 + 4 * i, mask[32 * i +: 32]);
    write_check(12'h020, {12'b0, enables, 8'b0, 8'(row)});
  endtask

  // poll STATUS until the mask write unit is free
  task automatic wait_mask_idle();
    bit [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_check(12'h008, status);
      if (!status[1]) return;
    end
    tsf_bench_log::error("MASK_BUSY stayed set");
  endtask

  // the register file and every counter against the model
  task automatic read_all();
    bit [31:0] data;
    foreach (register_addresses[i]) read_check(register_addresses[i], data);
  endtask

  static bit [11:0] register_addresses[] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01c,
                                             12'h030, 12'h034, 12'h040, 12'h044, 12'h048, 12'h04c,
                                             12'h050, 12'h054, 12'h058, 12'h05c};

endclass
