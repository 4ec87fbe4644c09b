#!/usr/bin/env bash
# The mask_reset_sweep run must fail on an RTL copy whose mask write unit drops its held row when a
# core reset begins 101 cycles after the unit took it, in the middle of a hold of about 204 cycles.
# A core reset begins only after an axi_clk edge, so the count must be odd, and the sweep's rst_n
# offsets 100 and 101 both begin the reset there.
set -euo pipefail

work=build/checks/cases/mask_sweep_dropped_row
tree=$work/tree
rm -rf $tree
mkdir -p $tree
cp -r design.json rtl model tb macros $tree/

# A count of cycles since the load, and a clear in the first cycle of a core reset at count 101
python3 - $tree/rtl/tsf_top_mask_writer.sv <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
declaration = "  logic row_clk;\n"
count = """  logic row_clk;
  logic [7:0] held_cycles;
  logic core_was_reset;

  always_ff @(posedge clk) begin
    held_cycles <= load ? 8'd0 : held_cycles + 8'd1;
    core_was_reset <= !rst_n;
  end
"""
clear = "    end else if (load) begin\n"
dropped = "    end else if (!rst_n && !core_was_reset && held_cycles == 8'd101) begin\n      waiting <= '0;\n" + clear
assert text.count(declaration) == 1 and text.count(clear) == 1
open(path, "w").write(text.replace(declaration, count).replace(clear, dropped))
PYTHON
if cmp -s rtl/tsf_top_mask_writer.sv $tree/rtl/tsf_top_mask_writer.sv; then
  echo "mask_sweep_dropped_row: the RTL was not changed"
  exit 1
fi

status=0
(cd $tree && bash tb/run_phases.sh 8 mask_reset_sweep) > $work/check.log 2>&1 || status=$?
log=$tree/build/bench/phases8/mask_reset_sweep.log
if [[ $status -ne 0 ]] && grep -q '^PHASES=8 mask_reset_sweep: BENCH FAIL$' $work/check.log \
   && grep -q '^ERROR.*a core reset 100 cycles after the response, before the slices took the row, left the unit empty' $log \
   && grep -q '^ERROR.*core reset 100 cycles after the response, slice [0-3]: the block' $log \
   && grep -q '^mask_reset_sweep: 210 of 212 reset offsets' $log; then
  echo "mask_sweep_dropped_row: the sweep failed on the dropped row, as it must:"
  grep -E '^(ERROR|mask_reset_sweep:)' $log | head -8 | sed 's/^/    /'
  exit 0
fi
echo "mask_sweep_dropped_row: the sweep did not catch the dropped row (exit $status)"
cat $work/check.log
[[ -f $log ]] && grep -E '^(ERROR|mask_reset_sweep:|BENCH)' $log | head -8
exit 1
