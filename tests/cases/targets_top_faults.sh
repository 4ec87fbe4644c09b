#!/usr/bin/env bash
# The target check of the top must fail on a placed layout whose u_slice1 is mirrored, whose
# first reserved M7 track has lost its blockage, and in which hit_data[0] is routed on M7 along the
# reserved track at x = 200.976 um. It runs on a copy of the placed DEF.
set -euo pipefail

placed=${PLACED_DEF:-build/parula_tsf/7_detail_place.def}
lefs="build/tsf_slice/views/tsf_slice.lef build/tsf_aligner/views/tsf_aligner.lef"
work=build/checks/cases/targets_top_faults
mkdir -p $work
for file in $placed $lefs; do
  [[ -f $file ]] || { echo "targets_top_faults: missing $file"; exit 1; }
done

awk '
  /^    - u_slice1 tsf_slice \+ FIXED/ { sub(/ N ;$/, " FN ;") }
  /^BLOCKAGES / { blockages = 1 }
  blockages && /^    - LAYER M7 RECT/ && !dropped { dropped = 1; next }
  /^NETS / { nets = 1 }
  nets && /^    - hit_data\[0\] / { routing = 1 }
  routing && / ;$/ { sub(/ ;$/, " + ROUTED M7 ( 200976 40000 ) ( * 50000 ) ;"); routing = 0 }
  { print }' $placed > $work/faults.def
if [[ $(grep -c 'u_slice1 tsf_slice + FIXED .* FN ;' $work/faults.def) -ne 1 ]] || \
   [[ $(grep -c 'ROUTED M7 ( 200976 40000 )' $work/faults.def) -ne 1 ]] || cmp -s $placed $work/faults.def; then
  echo "targets_top_faults: the layout was not changed"; exit 1
fi

status=0
LEVEL=parula_tsf PLACED_DEF=$work/faults.def PARTITION_LEFS="$lefs" \
  ${VIEW_BATCH:-openroad -exit -no_init -no_splash -threads 2} flow/checks/targets.tcl > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL partition/u_slice1: tsf_slice MY' $work/check.log \
   && grep -q '^FAIL m7/blockage: .* \[*0.144' $work/check.log \
   && grep -q '^FAIL m7/shapes: .* 1 of 1 nets or pins on a reserved track (.hit_data\[0\] at x 200.976' $work/check.log; then
  echo "targets_top_faults: the check failed on the mirrored slice, the open M7 track and the wire on a kept track, as it must"
  exit 0
fi
echo "targets_top_faults: the check did not catch both faults (exit $status)"
grep -E '^(FAIL|PASS) (partition|m7)' $work/check.log || tail -5 $work/check.log
exit 1
