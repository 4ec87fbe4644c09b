#!/usr/bin/env bash
# The latency check must fail on a top netlist that puts one more register in front of one map
# bit of u_slice2, which gives that slice a fifth stage. It runs on a copy of the top's netlist,
# the base top's when placed and the released top's when final.
set -euo pipefail

stage=${STAGE:-7_detail_place}
top=build/parula_tsf/$stage.v
if [[ $stage == 9_final ]]; then
  source <(make -s --no-print-directory print-release)
  top=$RELEASE_TOP/$stage.v
fi
work=build/checks/cases/latency_extra_stage
mkdir -p $work
[[ -f $top ]] || { echo "latency_extra_stage: missing $top"; exit 1; }

# The eleventh bit from the top of u_slice2's map_bits (bit 69) goes through a new flop
python3 - $top $work/extra.v <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("tsf_slice u_slice2 (")
pins = text.index(".map_bits({", start) + len(".map_bits({")
nets = text[pins:text.index("})", pins)].split(",")
net = nets[10].strip()
nets[10] = nets[10].replace(net, "latency_case_q")
text = text[:pins] + ",".join(nets) + text[text.index("})", pins):]
clock = re.search(r"\.CLK\(([^)]+)\)", text[text.index("u_repeater2.slice_map_bits"):]).group(1)
flop = f" wire latency_case_q;\n DFFHQNx1_ASAP7_75t_R latency_case (.CLK({clock}), .D({net}), .QN(latency_case_q));\nendmodule"
text = text[:text.rindex("endmodule")] + flop + text[text.rindex("endmodule") + len("endmodule"):]
open(target, "w").write(text)
PYTHON

lef=$FLOW_HOME/platforms/asap7/lef
status=0
python3 scripts/latency.py --slice build/tsf_slice/$stage.v --aligner build/tsf_aligner/$stage.v --top $work/extra.v \
  --lef "$lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $lef/fakeram_256x128.lef --lef $lef/fakeregfile_64x64.lef \
  --lef build/tsf_slice/views/tsf_slice.lef --lef build/tsf_aligner/views/tsf_aligner.lef > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL map/u_slice2: .* 1 at 5' $work/check.log && grep -q '^FAIL map/equal' $work/check.log \
   && grep -q '^PASS map/u_slice0' $work/check.log; then
  echo "latency_extra_stage: the check failed on the extra stage, as it must"
  exit 0
fi
echo "latency_extra_stage: the check did not catch the extra stage (exit $status)"
grep -E '^(PASS|FAIL)' $work/check.log || tail -5 $work/check.log
exit 1
