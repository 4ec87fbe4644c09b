// Aligner model, stepped once for every presented cycle
class tsf_aligner_model;

  // counter indices
  static const int DROP_LATE = 0;
  static const int DROP_BEYOND = 1;
  static const int DROP_SLICE = 2;
  static const int DROP_FULL = 3;
  static const int DROP_UNALIGNED = 4;
  static const int STROBE_MISSING = 5;
  static const int STROBE_MISMATCH = 6;
  static const int REALIGN = 7;

  bit in_reset;
  bit aligned;
  bit wait_after_reset;
  int wait_cycles;
  int xing;
  int phase;
  int mismatch_run;
  bit losing;
  int map_number;
  int counters[COUNTERS];

  tsf_hit_entry_t queues[SLICES][$];
  bit [SLICE_WIRES*SLICES-1:0] rows[int];

  int offsets[256];
  bit offset_known[256];

  // bench rule breaks and the cycles of the last alignment events
  int undecided;
  string undecided_log[$];
  longint cycle;
  longint unalign_cycle;

  function new();
    in_reset = 1;
    unalign_cycle = -1000;
    for (int i = 0; i < 256; i++) offset_known[i] = 0;
    reset();
  endfunction

  function void reset();
    aligned = 0;
    wait_after_reset = 1;
    wait_cycles = 0;
    xing = 0;
    phase = 0;
    mismatch_run = 0;
    losing = 0;
    map_number = 0;
    for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
    for (int k = 0; k < SLICES; k++) queues[k].delete();
    rows.delete();
  endfunction

  function void note_undecided(string what);
    undecided++;
    undecided_log.push_back($sformatf("cycle %0d: %s", cycle, what));
  endfunction

  function void count(int index);
    if (counters[index] < 65535) counters[index]++;
  endfunction

  function void write_offset(int wire_number, int value);
    offsets[wire_number] = value;
    offset_known[wire_number] = 1;
  endfunction

  // corrected crossing of a hit word
  function int hit_xing(bit [31:0] word);
    int wire_number;
    int time_32;
    wire_number = int'(word[31:24]);
    if (!offset_known[wire_number]) note_undecided($sformatf("hit on wire_number %0d, whose offset was never written", wire_number));
    time_32 = 32 * int'(word[23:12]) + int'(word[11:0]) - offsets[wire_number];
    time_32 = time_32 % (32 * ORBIT);
    if (time_32 < 0) time_32 += 32 * ORBIT;
    return time_32 / 32;
  endfunction

  // from the cycle after the fourth mismatch; queued hits go uncounted
  function void lose_alignment();
    aligned = 0;
    wait_after_reset = 0;
    wait_cycles = 0;
    unalign_cycle = cycle;
    rows.delete();
    for (int k = 0; k < SLICES; k++) queues[k].delete();
  endfunction

  function void strobe_check(bit strobe, int number);
    bit mismatch;
    mismatch = 0;
    if (phase == 0) begin
      if (!strobe) count(STROBE_MISSING);
      else if (number % ORBIT == xing) mismatch_run = 0;
      else mismatch = 1;
    end else if (strobe) begin
      mismatch = 1;
    end
    if (mismatch) begin
      count(STROBE_MISMATCH);
      mismatch_run++;
      if (mismatch_run == 4) losing = 1;
    end
  endfunction

  // one presented cycle; fills map_event when a row is read
  function void step(bit rst_n, bit [SLICES-1:0] hit_valid, bit [SLICES*HIT_BITS-1:0] hit_data,
                     bit strobe, bit [XING_BITS-1:0] number, output tsf_map_event_t map_event);
    map_event.valid = 0;
    map_event.last = 0;
    map_event.xing = 0;
    map_event.bits = '0;
    cycle++;

    if (!rst_n) begin
      in_reset = 1;
      reset();
      return;
    end

    if (in_reset) begin
      in_reset = 0;
      wait_cycles = 0;
    end else if (!aligned) begin
      wait_cycles++;
    end

    // counter and strobe
    if (aligned) begin
      phase++;
      if (phase == XING_CYCLES) begin
        phase = 0;
        xing = (xing + 1) % ORBIT;
      end
      strobe_check(strobe, int'(number));
    end else if (strobe) begin
      if (wait_cycles >= 80) begin
        aligned = 1;
        xing = int'(number) % ORBIT;
        phase = 0;
        map_number = 0;
        mismatch_run = 0;
        count(REALIGN);
      end else if (wait_after_reset && wait_cycles >= 64) begin
        note_undecided($sformatf("strobe %0d cycles after the reset, where alignment is left open", wait_cycles));
      end
    end

    // hits
    for (int k = 0; k < SLICES; k++) begin
      bit [31:0] word;
      word = hit_data[32*k +: 32];
      if (hit_valid[k]) begin
        if (!aligned) count(DROP_UNALIGNED);
        else if (int'(word[29:28]) != k) count(DROP_SLICE);
        else if (queues[k].size() == QUEUE_DEPTH) count(DROP_FULL);
        else begin
          tsf_hit_entry_t entry;
          entry.xing = hit_xing(word);
          entry.wire_number = int'(word[31:24]);
          queues[k].push_back(entry);
        end
      end
      if (aligned && phase != 1 && queues[k].size() != 0) begin
        tsf_hit_entry_t head;
        int distance;
        head = queues[k].pop_front();
        distance = (head.xing - (xing - MAP_LATENCY)) % ORBIT;
        if (distance < 0) distance += ORBIT;
        if (distance >= 1 && distance <= MAP_DEPTH - 1) begin
          bit [SLICE_WIRES*SLICES-1:0] row;
          row = rows.exists(head.xing) ? rows[head.xing] : '0;
          row[head.wire_number] = 1;
          rows[head.xing] = row;
        end else if (distance == 0 || distance >= ORBIT / 2) begin
          count(DROP_LATE);
        end else begin
          count(DROP_BEYOND);
        end
      end
    end

    // row read
    if (aligned && phase == 0) begin
      int read_xing;
      read_xing = (xing - MAP_LATENCY + ORBIT) % ORBIT;
      map_event.valid = 1;
      map_event.xing = read_xing;
      map_event.last = (map_number % GROUP) == GROUP - 1;
      map_event.bits = rows.exists(read_xing) ? rows[read_xing] : '0;
      rows.delete(read_xing);
      map_number++;
    end

    if (losing) begin
      losing = 0;
      lose_alignment();
    end
  endfunction

endclass
