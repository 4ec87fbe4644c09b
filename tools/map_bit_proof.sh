#!/usr/bin/env bash
# Equivalence of a slice's map repeater with one map input bit inverted, by eqcheck
# Words: BIT WORK_DIR [SLICE]; BIT 18 of slice 2 is the map bit that survivor 13 of the aligner's
# mutant check inverts. A bit that a window reads (17, for one) must fail.
set -euo pipefail
bit=$1 work=$2 slice=${3:-2}
threads=${THREADS:-2}
lib=$(realpath "$LIB_DIR"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

# eqcheck refuses links in its paths and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/in" "$work"/*.log "$work"/*.yaml "$work"/*.json "$work"/*.ys "$work/verdicts.txt"
mkdir -p "$work/rtl/golden" "$work/rtl/mutant" "$work/in/low"

# Golden: the repeater of the chosen slice. Mutant: the same behind an inverter on one map bit.
sed "s/parameter int SLICE = 0/parameter int SLICE = $slice/" rtl/tsf_top_repeater.sv > "$work/rtl/golden/tsf_top_repeater.sv"
grep -q "parameter int SLICE = $slice" "$work/rtl/golden/tsf_top_repeater.sv" || { echo "no SLICE parameter to set"; exit 1; }
sed "s/^module tsf_top_repeater$/module tsf_top_repeater_core/" "$work/rtl/golden/tsf_top_repeater.sv" > "$work/rtl/mutant/tsf_top_repeater_core.sv"
grep -q "^module tsf_top_repeater_core$" "$work/rtl/mutant/tsf_top_repeater_core.sv" || { echo "no repeater module to rename"; exit 1; }
cat > "$work/rtl/mutant/tsf_top_repeater.sv" <<VERILOG
module tsf_top_repeater
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic map_valid,
  input  logic map_last,
  input  logic [MAP_BITS-1:0] map_bits,
  output logic slice_map_valid,
  output logic slice_map_last,
  output logic [MAP_BITS-1:0] slice_map_bits
);

  tsf_top_repeater_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .map_valid       (map_valid),
    .map_last        (map_last),
    .map_bits        (map_bits ^ (MAP_BITS'(1) << $bit)),
    .slice_map_valid (slice_map_valid),
    .slice_map_last  (slice_map_last),
    .slice_map_bits  (slice_map_bits)
  );

endmodule
VERILOG

# References of both, the mutant lowered to Yosys gate cells for the candidate side
reference() {
  gatesyn ref --top tsf_top_repeater --lib "$lib" --threads "$threads" --findings "$work/in/$1.findings" \
    -o "$work/in/$1.v" rtl/tsf_pkg.sv "${@:2}" > "$work/ref_$1.log" 2>&1 || { tail -20 "$work/ref_$1.log"; exit 1; }
}
reference golden "$work/rtl/golden/tsf_top_repeater.sv"
reference mutant "$work/rtl/mutant/tsf_top_repeater_core.sv" "$work/rtl/mutant/tsf_top_repeater.sv"
{
  echo "read_liberty -lib $lib"
  echo "read_verilog -icells $work/in/mutant.v"
  echo "hierarchy -top tsf_top_repeater"
  echo "techmap"
  echo "opt_clean"
  echo "write_verilog -noattr -noexpr $work/in/low/mutant.v"
} > "$work/yosys_mutant.ys"
yosys -q -l "$work/yosys_mutant.log" "$work/yosys_mutant.ys" > /dev/null

# One job, register by register
cat > "$work/repeater.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/low/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: 'tsf_top_repeater'
verilog_design2_top: 'tsf_top_repeater'
liberty_files: ['$lib']
mode: strict
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
budget_wall_s: 600
threads: $threads
report_json: 'repeater.json'
log_file: 'repeater.log'
YAML
start=$SECONDS status=0
(cd "$work" && eqcheck --config repeater.yaml > repeater.run.log 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/repeater.run.log" | tail -1 | cut -c1-160)
printf '%-20s exit %s  %5d s  %s\n' "repeater bit $bit" "$status" $((SECONDS - start)) "${verdict:-no verdict line}" | tee "$work/verdicts.txt"
exit $status
