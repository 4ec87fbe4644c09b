#!/usr/bin/env bash
# The threshold share check must fail on an aligner netlist whose inverters, buffers and flops were
# all swapped to SLVT, which lifts the share far past 25% whatever the placement added.
set -euo pipefail

netlist=build/tsf_aligner/${STAGE:-7_detail_place}.v
work=build/checks/cases/slvt_swapped
mkdir -p $work
[[ -f $netlist ]] || { echo "slvt_swapped: missing $netlist"; exit 1; }
sed -E 's/^( (INV|BUF|DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_)(R|L) /\1SL /' $netlist > $work/swapped.v

status=0
python3 scripts/vt_share.py $work/swapped.v --label tsf_aligner/swapped > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL slvt/tsf_aligner/swapped: ' $work/check.log; then
  echo "slvt_swapped: the check failed on the swapped netlist, as it must ($(grep '^FAIL slvt' $work/check.log | cut -d' ' -f3) SLVT)"
  exit 0
fi
echo "slvt_swapped: the check did not catch the swapped cells (exit $status)"
cat $work/check.log
exit 1
