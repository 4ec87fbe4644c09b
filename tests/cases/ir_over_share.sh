#!/usr/bin/env bash
# The IR split check must fail on sign-off reports in which the slice drops 0.8%, over its 0.6%
# share though under the 2% limit, and on a level without a report.
set -euo pipefail

work=build/checks/cases/ir_over_share
rm -rf $work
mkdir -p $work/signoff-parula_tsf $work/signoff-tsf_slice
report() {
  printf '{"verdict": "FAIL", "not_run": [], "figures": {"ir_drop_pct": %s}, "checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "status": "pass", "text": "%s %% (at most 2)"}], "figures": {"ir_drop_pct": {"value": %s, "recorded": false, "scale": null}}}}}\n' \
    $2 $2 $2 > $work/signoff-$1/report.json
}
report parula_tsf 1.0
report tsf_slice 0.8

status=0
python3 scripts/ir_split.py --reports $work > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^PASS ir/parula_tsf: 1.000%' $work/check.log \
   && grep -q '^FAIL ir/tsf_slice: 0.800% against its share of 0.6%' $work/check.log \
   && grep -q '^FAIL ir/tsf_aligner: not run' $work/check.log; then
  echo "ir_over_share: the check failed on the slice's drop and the missing aligner report, as it must"
  exit 0
fi
echo "ir_over_share: the check did not catch the drop over its share (exit $status)"
cat $work/check.log
exit 1
