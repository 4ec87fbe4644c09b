#!/bin/bash
# Builds the testbench at another number of phases (6 to 9) and runs its short runs, outside sign-off.
# Usage: tb/run_phases.sh PHASES [RUN...]; the build goes to build/bench/phasesN.
#
# A run passes on BENCH PASS. A run that tb/phases_misses lists for this number of phases is a known
# miss only when it ends in BENCH FAIL and each of its errors matches a listed pattern; it is then
# reported as KNOWN MISS and does not fail the script. A listed run that passes, or fails otherwise,
# fails the script, so that the list follows the bench.
set -e
phases=$1
shift
runs=${*:-directed ghosts}
out=build/bench/phases$phases
misses=tb/phases_misses
mkdir -p $out

# the shared package with PHASES changed; the phase field widths follow from it
sed "s/localparam int PHASES = [0-9]*;/localparam int PHASES = $phases;/" rtl/tsf_pkg.sv > $out/tsf_pkg.sv
grep -q "PHASES = $phases;" $out/tsf_pkg.sv

rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(f for f in d['files'] if f != 'rtl/tsf_pkg.sv'))")
bench=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")

verilator --binary --timing -j ${THREADS:-3} -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module parula_tsf_tb -Imodel -Itb --Mdir $out/obj -o bench \
  $out/tsf_pkg.sv $rtl macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv tb/tsf_icg_model.sv $bench \
  > $out/build.log 2>&1 || { echo "PHASES=$phases: the build failed, see $out/build.log"; exit 1; }

status=0
for run in $runs; do
  log=$out/$run.log
  $out/obj/bench +test=$run +period_ns=0.959 > $log 2>&1 || true
  result=$(grep -v "^- " $log | tail -n 1)
  grep -q "^BENCH FAIL$" $log && result="BENCH FAIL"
  grep "^$run: .* checked" $log | sed "s/^/PHASES=$phases /" || true
  patterns=$(grep -v '^#' $misses | awk -v p=$phases -v r=$run '$1 == p && $2 == r { $1 = ""; $2 = ""; sub(/^ +/, ""); print }')

  # a run that the list does not name
  if [ -z "$patterns" ]; then
    echo "PHASES=$phases $run: $result"
    [ "$result" = "BENCH PASS" ] || status=1
    continue
  fi

  # a listed run: BENCH FAIL, and every error line and the miss count accounted for
  errors=$(grep -c "^ERROR at cycle" $log || true)
  unlisted=$(grep "^ERROR at cycle" $log | grep -v -F "$patterns" || true)
  misses_counted=$(grep -o "[0-9]* misses$" $log | tail -n 1 | cut -d' ' -f1)
  if [ "$result" = "BENCH FAIL" ] && [ "$errors" -gt 0 ] && [ -z "$unlisted" ] && [ "$misses_counted" = "$errors" ]; then
    echo "PHASES=$phases $run: KNOWN MISS, $errors listed errors in tb/phases_misses, no other:"
    grep "^ERROR at cycle" $log | sed 's/^/    /'
  elif [ "$result" = "BENCH PASS" ]; then
    echo "PHASES=$phases $run: BENCH PASS, but tb/phases_misses still lists a miss of this run"
    status=1
  else
    echo "PHASES=$phases $run: $result, with errors that tb/phases_misses does not list:"
    echo "${unlisted:-    (no error line, or more misses than lines; see $log)}" | sed 's/^ERROR/    ERROR/'
    status=1
  fi
done
exit $status
