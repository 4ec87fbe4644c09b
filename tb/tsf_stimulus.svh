// Hit streams and crossing strobes, driven on clk falling edges
class tsf_stimulus;

  virtual tsf_bench_if vif;

  // the outside crossing clock
  int outside_xing;
  int outside_phase;
  bit strobes_on;
  int forced_strobe[longint];

  tsf_scheduled_hit_t pending[SLICES][$];
  int presented;

  function new(virtual tsf_bench_if bench_if);
    vif = bench_if;
    outside_xing = 0;
    outside_phase = 0;
    strobes_on = 1;
  endfunction

  // the next strobe carries this number
  function void set_orbit(int number);
    outside_xing = (number - 1 + ORBIT) % ORBIT;
  endfunction

  // the next regular strobe that can still be changed, and its number
  function void next_strobe(output longint at_cycle, output int number);
    int ahead;
    ahead = (XING_CYCLES - outside_phase) % XING_CYCLES;
    number = (outside_xing + 1) % ORBIT;
    if (ahead < 2) begin
      ahead += XING_CYCLES;
      number = (number + 1) % ORBIT;
    end
    at_cycle = vif.cycle + 1 + ahead;
  endfunction

  // a hit in the cycle already driven, after drive() has run
  function void present_now(int stream, bit [31:0] word);
    vif.hit_valid[stream] = 1;
    vif.hit_data[32 * stream +: 32] = word;
    presented++;
  endfunction

  function void force_strobe(longint at_cycle, int number);
    forced_strobe[at_cycle] = number;
  endfunction

  function void schedule(int stream, longint due, bit [31:0] word);
    tsf_scheduled_hit_t entry;
    int place;
    entry.due = due;
    entry.word = word;
    place = pending[stream].size();
    while (place > 0 && pending[stream][place-1].due > due) place--;
    pending[stream].insert(place, entry);
  endfunction

  function int queued();
    int total;
    total = 0;
    for (int k = 0; k < SLICES; k++) total += pending[k].size();
    return total;
  endfunction

  function void flush();
    for (int k = 0; k < SLICES; k++) pending[k].delete();
  endfunction

  // inputs for the cycle that the next rising edge ends
  function void drive();
    longint now;
    bit strobe;
    int number;
    now = vif.cycle + 1;

    outside_phase = (outside_phase + 1) % XING_CYCLES;
    if (outside_phase == 0) outside_xing = (outside_xing + 1) % ORBIT;
    strobe = strobes_on && outside_phase == 0;
    number = outside_xing;
    if (forced_strobe.exists(now)) begin
      strobe = forced_strobe[now] >= 0;
      number = forced_strobe[now];
      forced_strobe.delete(now);
    end
    vif.xing_strobe = strobe;
    vif.xing_number = strobe ? 12'(number) : 12'(($urandom % 2) ? outside_xing : 0);

    for (int k = 0; k < SLICES; k++) begin
      if (pending[k].size() != 0 && pending[k][0].due <= now) begin
        tsf_scheduled_hit_t entry;
        entry = pending[k].pop_front();
        vif.hit_valid[k] = 1;
        vif.hit_data[32 * k +: 32] = entry.word;
        presented++;
      end else begin
        vif.hit_valid[k] = 0;
        vif.hit_data[32 * k +: 32] = $urandom;
      end
    end
  endfunction

endclass
