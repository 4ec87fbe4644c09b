#!/bin/sh
# Builds the testbench at another number of phases (6 to 9) and runs its short runs, outside sign-off.
# Usage: tb/run_phases.sh PHASES [RUN...]; the build goes to build/bench/phasesN.
set -e
phases=$1
shift
runs=${*:-directed ghosts}
out=build/bench/phases$phases
mkdir -p $out

# the shared package with PHASES changed; the phase field widths follow from it
sed "s/localparam int PHASES = [0-9]*;/localparam int PHASES = $phases;/" rtl/tsf_pkg.sv > $out/tsf_pkg.sv
grep -q "PHASES = $phases;" $out/tsf_pkg.sv

rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(f for f in d['files'] if f != 'rtl/tsf_pkg.sv'))")
bench=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module parula_tsf_tb -Imodel -Itb --Mdir $out/obj -o bench \
  $out/tsf_pkg.sv $rtl macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv tb/tsf_icg_model.sv $bench \
  > $out/build.log 2>&1 || { echo "PHASES=$phases: the build failed, see $out/build.log"; exit 1; }

status=0
for run in $runs; do
  $out/obj/bench +test=$run +period_ns=0.959 > $out/$run.log 2>&1 || true
  result=$(grep -v "^- " $out/$run.log | tail -n 1)
  echo "PHASES=$phases $run: $result"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
