#!/usr/bin/env bash
# The budget check must fail when the slices' map inputs are budgeted at 100 ps, which the top's
# repeaters cannot meet. It runs on a copy of the integration notes and the top's placed database,
# or with STAGE=9_final on the released top's final one.
set -euo pipefail
source <(make -s --no-print-directory print-tools THREADS=2)

stage=${STAGE:-7_detail_place}
folder=build/parula_tsf
timing_env=()
if [[ $stage == 9_final ]]; then
  source <(make -s --no-print-directory print-release)
  folder=$RELEASE_TOP
  timing_env=(CLOCK_TREE_BUILT=1 SPEF=$folder/9_final.spef)
fi
inputs=($folder/$stage.odb build/tsf_slice/views/tsf_slice_SS.lib build/tsf_aligner/views/tsf_aligner_SS.lib)
[[ $stage == 9_final ]] && inputs+=($folder/9_final.spef)
work=build/checks/cases/budgets_tight_maps
mkdir -p $work
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "budgets_tight_maps: missing $file"; exit 1; }
done

# In the slice's table, the row of the map ports takes 100 ps
awk '
  /^\.\. list-table:: ``tsf_slice``/ { slice = 1 }
  slice && /``map_valid``, ``map_last``, ``map_bits``/ { row = 1 }
  row && /input 630 \/ 0/ { sub(/input 630 \/ 0/, "input 100 / 0"); row = 0 }
  { print }' doc/integration.rst > $work/integration.rst
if cmp -s doc/integration.rst $work/integration.rst; then echo "budgets_tight_maps: the notes were not changed"; exit 1; fi
python3 scripts/budget_table.py $work/integration.rst > $work/budgets.txt

status=0
env LEVEL=parula_tsf BUILD_DIR=$folder LIB_DIR=build/lib THREADS=$THREADS \
  PARTITION_VIEWS="build/tsf_slice/views build/tsf_aligner/views" DATABASE=$stage MODE=func BUDGETS=$work/budgets.txt \
  ${timing_env[@]+"${timing_env[@]}"} $PNR flow/checks/budgets.tcl > $work/check.log 2>&1 || status=$?
failed=$(grep -c '^FAIL budget/func/u_slice[0-3]/map_bits: .*budget input 100 / 0 ps [0-9]* late' $work/check.log || true)
if [[ $status -ne 0 && $failed -eq 4 ]]; then
  echo "budgets_tight_maps: the check failed on the map inputs of all four slices, as it must"
  exit 0
fi
echo "budgets_tight_maps: the check did not catch the tight budgets (exit $status, $failed slices)"
grep -E '^(FAIL|PASS) budget/func/u_slice./map_bits' $work/check.log || tail -5 $work/check.log
exit 1
