#!/usr/bin/env bash
# The pending gate must fail on a check log that stops before its closing line and on a failure that
# the pending list does not hold, and leave open the failures that it holds, by name or pattern.
set -euo pipefail

work=build/checks/cases/gate_unfinished_log
mkdir -p $work
printf 'PASS one: fine\nFAIL two: 5 late\nFAIL five/a: 2 late\nFAILED\n' > $work/listed.log
printf 'PASS three: fine\n' > $work/unfinished.log
printf 'FAIL four: 3 late\nFAILED\n' > $work/unlisted.log
printf 'case/two 5 ps late, waiting for the next layout\ncase/five/* late by a few ps\n' > $work/pending

status=0
python3 scripts/pending_gate.py --pending $work/pending case=$work/listed.log case=$work/unfinished.log \
  case=$work/unlisted.log > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^OPEN case/two: ' $work/check.log && grep -q '^OPEN case/five/a: ' $work/check.log \
   && grep -q '^FAIL case: not run to its end' $work/check.log \
   && grep -q '^FAIL case/four: ' $work/check.log; then
  echo "gate_unfinished_log: the gate failed on the unfinished log and the unlisted failure, as it must"
  exit 0
fi
echo "gate_unfinished_log: the gate did not judge the logs as it must (exit $status)"
cat $work/check.log
exit 1
