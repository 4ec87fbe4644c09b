#!/usr/bin/env bash
# The target check of the slice must fail on a placed layout in which the spare flop of group
# x2_y2 is only placed, not fixed, the A input of that group's NAND2 has left its tie, and every
# spare XOR2 stands in the south-west corner. It runs on a copy of the placed DEF.
set -euo pipefail

placed=${PLACED_DEF:-build/tsf_slice/7_detail_place.def}
floorplan=build/tsf_slice/2_floorplan.def
work=build/checks/cases/targets_spare_faults
mkdir -p $work
for file in $placed $floorplan; do
  [[ -f $file ]] || { echo "targets_spare_faults: missing $file"; exit 1; }
done

sed -e '/^    - spare_x2_y2_flop /s/+ FIXED/+ PLACED/' \
    -e 's/ ( spare_x2_y2_nand2 A )//' \
    -e '/^    - spare_x[0-9]*_y[0-9]*_xor2 /s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 2160 2160 )/' \
    $placed > $work/faults.def
if [[ $(grep -c '^    - spare_x2_y2_flop .* + PLACED' $work/faults.def) -ne 1 ]] || \
   grep -q 'spare_x2_y2_nand2 A )' $work/faults.def || \
   [[ $(grep -c '_xor2 .* + FIXED ( 2160 2160 )' $work/faults.def) -lt 2 ]]; then
  echo "targets_spare_faults: the layout was not changed"; exit 1
fi

status=0
LEVEL=tsf_slice FLOORPLAN_DEF=$floorplan PLACED_DEF=$work/faults.def \
  ${VIEW_BATCH:-openroad -exit -no_init -no_splash -threads 2} flow/checks/targets.tcl > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL spares/fixed: .* spare_x2_y2_flop' $work/check.log \
   && grep -q '^FAIL spares/ties: 1 spare pins .* spare_x2_y2_nand2/A' $work/check.log \
   && grep -q '^FAIL spares/reach: .* to a spare xor2' $work/check.log; then
  echo "targets_spare_faults: the check failed on the loose spare, the untied input and the crowded XOR2s, as it must"
  exit 0
fi
echo "targets_spare_faults: the check did not catch all three faults (exit $status)"
grep -E '^(FAIL|PASS) spares' $work/check.log || tail -5 $work/check.log
exit 1
