// Testbench classes
package tsf_bench_pkg;

  import tsf_pkg::*;
  import tsf_model_pkg::*;

  typedef struct {
    longint due;
    bit [31:0] word;
  } tsf_scheduled_hit_t;

  `include "tsf_bench_log.svh"
  `include "tsf_stimulus.svh"
  `include "tsf_track_source.svh"
  `include "tsf_scoreboard.svh"
  `include "tsf_axi_master.svh"
  `include "tsf_runs.svh"

endpackage
