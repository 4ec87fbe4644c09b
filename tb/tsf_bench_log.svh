// Miss count and messages shared by the bench
class tsf_bench_log;

  static int errors;
  static longint cycle;
  static int notes;
  static bit verbose;

  static function void error(string message);
    errors++;
    if (errors <= 40) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR: further misses are counted only");
  endfunction

  static function void note(string message);
    notes++;
    $display("NOTE at cycle %0d: %s", cycle, message);
  endfunction

  static function void info(string message);
    if (verbose) $display("INFO at cycle %0d: %s", cycle, message);
  endfunction

endclass
