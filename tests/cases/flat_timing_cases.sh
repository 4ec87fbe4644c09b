#!/bin/bash
# Bad inputs that the flat timing check must refuse: the top's netlist without slice 3, and the
# functional constraints with the core clock cut from 959 to 700 ps. Each run must end in FAIL
# with its own reason; a pass or a crash without a verdict fails this script.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/flat/cases
rm -rf $work
mkdir -p $work

source <(make -s --no-print-directory print-release)
top_netlist=${FLAT_TOP_NETLIST:-$RELEASE_TOP/9_final.v}
top_spef=${FLAT_TOP_SPEF:-$RELEASE_TOP/9_final.spef}
for file in "$top_netlist" "$top_spef"; do
  [[ -f $file ]] || { echo "FAIL cases: missing $file"; exit 1; }
done
common=(LIB_DIR=build/lib
  TOP_SPEF=$top_spef
  NETLIST_tsf_slice=${FLAT_SLICE_NETLIST:-build/parula_tsf/views/tsf_slice/tsf_slice.v}
  SPEF_tsf_slice=${FLAT_SLICE_SPEF:-build/parula_tsf/views/tsf_slice/tsf_slice.spef}
  NETLIST_tsf_aligner=${FLAT_ALIGNER_NETLIST:-build/parula_tsf/views/tsf_aligner/tsf_aligner.v}
  SPEF_tsf_aligner=${FLAT_ALIGNER_SPEF:-build/parula_tsf/views/tsf_aligner/tsf_aligner.spef})

# slice 3 taken out of the top's netlist
awk '/^ *tsf_slice u_slice3 \(/ { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' \
  "$top_netlist" > $work/no_slice3.v
grep -q '^ *tsf_slice u_slice3 (' $work/no_slice3.v && { echo "FAIL case no_slice3: u_slice3 still in the netlist copy"; exit 1; }
mkdir -p $work/no_slice3
env "${common[@]}" MODE=func CORNER=SS OUT_DIR=$work/no_slice3 TOP_NETLIST=$work/no_slice3.v \
  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $work/no_slice3.log 2>&1 &

# the core clock at 700 ps
sed 's/-period 959 /-period 700 /' constraints/parula_tsf.func.sdc > $work/fast_clock.sdc
grep -q 'period 700' $work/fast_clock.sdc || { echo "FAIL case fast_clock: no period to change"; exit 1; }
mkdir -p $work/fast_clock
env "${common[@]}" MODE=func CORNER=SS OUT_DIR=$work/fast_clock TOP_NETLIST="$top_netlist" \
  CONSTRAINTS=$work/fast_clock.sdc \
  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $work/fast_clock.log 2>&1 &
wait

failed=0
passed=0
check() {
  local name=$1 says=$2
  if grep -q '^PASS flat timing' $work/$name.log; then
    echo "FAIL case $name: flat timing passed"; failed=$((failed + 1))
  elif grep -q "$says" $work/$name.log; then
    echo "PASS case $name: $(grep -m1 "$says" $work/$name.log)"; passed=$((passed + 1))
  else
    echo "FAIL case $name: no '$says' in $work/$name.log"; tail -5 $work/$name.log; failed=$((failed + 1))
  fi
}
check no_slice3 'u_slice3 is not linked'
check fast_clock 'FAIL flat timing func SS'
echo "$passed passed, $failed failed"
exit $((failed > 0))
