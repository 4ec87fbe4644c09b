#!/usr/bin/env bash
# The floorplan and scan target check must fail on a slice whose result pin was moved from the
# port edge to the north edge, and name the pin. It runs on a copy of the placed DEF.
set -euo pipefail

placed=build/tsf_slice/7_detail_place.def
floorplan=build/tsf_slice/2_floorplan.def
work=build/ci/targets_moved_pin
mkdir -p $work
[[ -f $placed && -f $floorplan ]] || { echo "missing $placed or $floorplan"; exit 1; }

# Pin res_data[0] goes to the north edge of the die, at its own x, turned to face south
north=$(awk '/^DIEAREA/ {print $8}' $placed)
awk -v north=$north '
  /^    - res_data\[0\] / { moving = 1 }
  moving && /\+ (FIXED|PLACED) \(/ { sub(/ -?[0-9]+ \) N ;$/, " " (north - 42) " ) S ;"); moving = 0 }
  { print }' $placed > $work/moved.def
if cmp -s $placed $work/moved.def; then echo "the pin was not moved"; exit 1; fi

status=0
LEVEL=tsf_slice FLOORPLAN_DEF=$floorplan PLACED_DEF=$work/moved.def \
  ${VIEW_BATCH:-openroad -exit -no_init -no_splash -threads ${THREADS:-4}} flow/checks/targets.tcl > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL pins: .*res_data\[0\] (' $work/check.log; then
  echo "targets_moved_pin: the check failed on the moved pin, as it must"
  exit 0
fi
echo "targets_moved_pin: the check did not catch the moved pin (exit $status)"
grep -E '^(PASS|FAIL)' $work/check.log || tail -5 $work/check.log
exit 1
