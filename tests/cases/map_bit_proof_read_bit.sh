#!/usr/bin/env bash
# The map bit proof of the aligner's survivor 13 must fail on bit 17 of slice 2, cell 47 of
# layer 0, which a window reads and the repeater registers.
set -uo pipefail
source <(make -s --no-print-directory print-tools)

work=build/checks/cases/map_bit_proof_read_bit
mkdir -p $work
status=0
env $MAP_BIT_PROOF 17 $work 2 > $work/case.log 2>&1 || status=$?
if [[ $status -eq 1 ]] && grep -q 'exit 1 .*NOT-EQUIVALENT' $work/verdicts.txt; then
  echo "map_bit_proof_read_bit: the proof failed with a difference, as it must"
  exit 0
fi
echo "map_bit_proof_read_bit: the proof did not find the difference (exit $status)"
tail -5 $work/case.log
exit 1
