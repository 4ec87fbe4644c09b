#!/usr/bin/env bash
# The clock insertion check must fail when the top reaches u_slice2's clock pin 100 ps later than
# measured. It runs on copies of the clock logs of the last target run, with that one figure moved.
set -euo pipefail

logs=${CHECK_LOG:-build/checks}
work=build/checks/cases/clock_late_partition
mkdir -p $work
for level in parula_tsf tsf_slice tsf_aligner; do
  [[ -f $logs/clocks_$level.log ]] || { echo "clock_late_partition: missing $logs/clocks_$level.log"; exit 1; }
  cp $logs/clocks_$level.log $work/
done
awk '/^CLOCK partition u_slice2 / { $6 += 100; $8 += 100 } { print }' $logs/clocks_parula_tsf.log > $work/clocks_parula_tsf.log
if cmp -s $logs/clocks_parula_tsf.log $work/clocks_parula_tsf.log; then echo "clock_late_partition: the log was not changed"; exit 1; fi

status=0
python3 scripts/clock_levels.py --top $work/clocks_parula_tsf.log --level tsf_slice=$work/clocks_tsf_slice.log \
  --level tsf_aligner=$work/clocks_tsf_aligner.log > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL clock/u_slice2: ' $work/check.log; then
  echo "clock_late_partition: the check failed on the late slice, as it must"
  exit 0
fi
echo "clock_late_partition: the check did not catch the late slice (exit $status)"
cat $work/check.log
exit 1
