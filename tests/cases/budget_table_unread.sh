#!/usr/bin/env bash
# The budget table reader must stop on a budget row that it cannot read, here the first row of the
# aligner's table whose budget cell says "input about 500".
set -euo pipefail

work=build/checks/cases/budget_table_unread
mkdir -p $work
awk '
  /^\.\. list-table:: ``tsf_aligner``/ { aligner = 1 }
  aligner && /^     - input 660 \/ 0$/ { sub(/input 660 \/ 0/, "input about 500"); aligner = 0 }
  { print }' doc/integration.rst > $work/integration.rst
if cmp -s doc/integration.rst $work/integration.rst; then echo "budget_table_unread: the notes were not changed"; exit 1; fi

status=0
python3 scripts/budget_table.py $work/integration.rst > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q "^ERROR cannot read the tsf_aligner row" $work/check.log; then
  echo "budget_table_unread: the reader stopped on the unreadable row, as it must"
  exit 0
fi
echo "budget_table_unread: the reader did not stop (exit $status)"
tail -3 $work/check.log
exit 1
