#!/usr/bin/env bash
# The budget check must fail when the aligner's calibration read select is budgeted at 150 ps,
# which the top's ECO stage cannot reach by sizing, since the CAL_INDEX register stands over
# 100 um from the pins. The ECO stage and the check run on a copy of the integration notes and
# the base top's routed database, and the pending gate must refuse the check's log.
set -euo pipefail
source <(make -s --no-print-directory print-tools THREADS=2)

folder=build/parula_tsf
views="$folder/views/tsf_slice $folder/views/tsf_aligner"
work=build/checks/cases/budgets_eco_unmendable
rm -rf $work
mkdir -p $work/top/reports
for file in $folder/9_2_detail_route.odb $folder/views/tsf_slice/tsf_slice_SS.lib $folder/views/tsf_aligner/tsf_aligner_SS.lib; do
  [[ -f $file ]] || { echo "budgets_eco_unmendable: missing $file"; exit 1; }
done
ln -s $(realpath $folder/9_2_detail_route.odb) $work/top/9_2_detail_route.odb

# In the aligner's table, cal_rd_index takes 150 ps
awk '
  /^\.\. list-table:: ``tsf_aligner``/ { aligner = 1 }
  aligner && /``cal_rd_index``/ { row = 1 }
  row && /input 320 \/ 0/ { sub(/input 320 \/ 0/, "input 150 / 0"); row = 0; aligner = 0 }
  { print }' doc/integration.rst > $work/integration.rst
if cmp -s doc/integration.rst $work/integration.rst; then echo "budgets_eco_unmendable: the notes were not changed"; exit 1; fi
python3 scripts/budget_table.py $work/integration.rst > $work/budgets.txt
grep -qx 'tsf_aligner cal_rd_index input func 150 0' $work/budgets.txt \
  || { echo "budgets_eco_unmendable: the table has no 150 ps budget for cal_rd_index"; exit 1; }

# ECO stage on the routed top
status=0
env LEVEL=parula_tsf BUILD_DIR=$work/top LIB_DIR=build/lib THREADS=$THREADS PARTITION_VIEWS="$views" \
  BUDGETS=$work/budgets.txt $PNR flow/top/eco.tcl > $work/eco.log 2>&1 || status=$?
if [[ $status -ne 0 || ! -f $work/top/9_3_eco.spef ]]; then
  echo "budgets_eco_unmendable: the ECO stage did not run through (exit $status)"
  tail -5 $work/eco.log
  exit 1
fi
if ! grep -E '^u_aligner/cal_rd_index\[[0-9]+\] (input budget 150|routed)' $work/top/reports/9_3_budget_eco.rpt; then
  echo "budgets_eco_unmendable: the ECO stage did not take up the calibration read select"
  exit 1
fi

# budget check on the ECO's database
status=0
env LEVEL=parula_tsf BUILD_DIR=$work/top LIB_DIR=build/lib THREADS=$THREADS PARTITION_VIEWS="$views" \
  DATABASE=9_3_eco MODE=func CLOCK_TREE_BUILT=1 SPEF=$work/top/9_3_eco.spef BUDGETS=$work/budgets.txt \
  $PNR flow/checks/budgets.tcl > $work/check.log 2>&1 || status=$?
expected='^FAIL budget/func/u_aligner/cal_rd_index: .*budget input 150 / 0 ps [0-9]+ late'
others=$(grep '^FAIL ' $work/check.log | grep -cv '^FAIL budget/func/u_aligner/cal_rd_index:' || true)
gate=0
python3 scripts/pending_gate.py 9_3_eco=$work/check.log > $work/gate.log 2>&1 || gate=$?
if [[ $status -ne 0 && $others -eq 0 && $gate -ne 0 ]] && grep -qE "$expected" $work/check.log \
   && grep -q '^FAIL 9_3_eco/budget/func/u_aligner/cal_rd_index:' $work/gate.log; then
  grep -E "$expected" $work/check.log | cut -c1-240
  tail -1 $work/gate.log
  echo "budgets_eco_unmendable: the ECO stage left the calibration read select over 150 ps and the check failed on it, as it must"
  exit 0
fi
echo "budgets_eco_unmendable: the check did not fail on the calibration read select alone (exit $status, $others other failures, gate exit $gate)"
grep -E '^(FAIL|PASS) budget/func/u_aligner/cal_rd_index' $work/check.log || tail -5 $work/check.log
exit 1
