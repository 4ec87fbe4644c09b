// Reference model of the block, stepped by the testbench
package tsf_model_pkg;

  import tsf_pkg::*;

  typedef struct {
    int xing;
    int wire_number;
  } tsf_hit_entry_t;

  typedef struct {
    bit valid;
    bit last;
    int xing;
    bit [SLICE_WIRES*SLICES-1:0] bits;
  } tsf_map_event_t;

  typedef struct {
    int layers;
    bit [LAYERS-1:0] pattern;
    int phase;
    int row;
  } tsf_result_t;

  typedef struct {
    int anchor;
    int layers;
    int phase;
    int row;
    int xing;
    int pass;
  } tsf_candidate_t;

  `include "tsf_expected_pass.svh"
  `include "tsf_aligner_model.svh"
  `include "tsf_slice_model.svh"
  `include "tsf_top_model.svh"
  `include "tsf_model.svh"

endpackage
