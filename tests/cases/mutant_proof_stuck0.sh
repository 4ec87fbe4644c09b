#!/usr/bin/env bash
# The proof of survivor 92 must fail on the same unit with candidate_valid stuck at 0, whose
# best register then keeps the first row of each pass, so that results change.
set -uo pipefail
source <(make -s --no-print-directory print-tools)

work=build/checks/cases/mutant_proof_stuck0
mkdir -p $work
status=0
env $MUTANT_PROOF 0 $work core > $work/case.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^core  *exit 1 ' $work/verdicts.txt; then
  echo "mutant_proof_stuck0: the proof failed with a difference, as it must"
  exit 0
fi
echo "mutant_proof_stuck0: the proof did not find the difference (exit $status)"
tail -5 $work/case.log
exit 1
