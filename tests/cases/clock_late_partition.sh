#!/usr/bin/env bash
# The clock insertion check must fail when the top reaches u_slice2's clock pin 100 ps late. The
# figures are those of the final databases of all three levels, with u_slice2's pin moved.
set -euo pipefail

work=build/checks/cases/clock_late_partition
mkdir -p $work
cat > $work/clocks_tsf_slice.log <<'LOG'
CLOCK registers tsf_slice count 6475 min 171.4 max 196.6 mean 177.6
LOG
cat > $work/clocks_tsf_aligner.log <<'LOG'
CLOCK registers tsf_aligner count 4688 min 153.2 max 202.6 mean 158.7
LOG
cat > $work/clocks_parula_tsf.log <<'LOG'
CLOCK registers parula_tsf count 3335 min 385.2 max 405.9 mean 393.5
CLOCK partition u_aligner tsf_aligner early 201.6 late 230.2
CLOCK partition u_slice0 tsf_slice early 203.6 late 234.7
CLOCK partition u_slice1 tsf_slice early 212.1 late 243.4
CLOCK partition u_slice2 tsf_slice early 304.0 late 334.2
CLOCK partition u_slice3 tsf_slice early 210.6 late 241.7
LOG

status=0
python3 scripts/clock_levels.py --top $work/clocks_parula_tsf.log --level tsf_slice=$work/clocks_tsf_slice.log \
  --level tsf_aligner=$work/clocks_tsf_aligner.log > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL clock/u_slice2: ' $work/check.log && [[ $(grep -c '^PASS clock/' $work/check.log) -eq 4 ]]; then
  echo "clock_late_partition: the check failed on the late slice alone, as it must"
  exit 0
fi
echo "clock_late_partition: the check did not catch the late slice alone (exit $status)"
cat $work/check.log
exit 1
