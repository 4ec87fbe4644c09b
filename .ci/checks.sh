#!/usr/bin/env bash
# The checks of every landing, each a step that passes or fails
set -uo pipefail
cd "$(dirname "$0")/.."
source <(make -s --no-print-directory print-tools)

log_dir=build/ci/logs
verdict_dir=build/ci/verdicts
rm -rf $verdict_dir
mkdir -p $log_dir $verdict_dir

# Steps in the order of their verdicts, which is not the order in which they end
order=(libraries top_lock_design_bench top_mutants slice_mutants aligner_mutants mutant_proof
  slice_global_place slice_stitch slice_equivalence gate_faults slice_detail_place aligner_detail_place
  slice_early aligner_early top_early targets targets_moved_pin top_detail_place top_cts top_route project_targets
  reset_simulation check_cases mask_sweep)

# step NAME THREADS COMMAND..
step() {
  local name=$1 threads=$2
  shift 2
  local start=$SECONDS
  if THREADS=$threads "$@" > $log_dir/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > $verdict_dir/$name.part
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
      tail -15 $log_dir/$name.log | sed 's/^/    /'
    } > $verdict_dir/$name.part
  fi
  mv $verdict_dir/$name.part $verdict_dir/$name
}

# Wait for other steps to end, passed or failed
after() {
  local name
  for name in "$@"; do
    until [[ -f $verdict_dir/$name ]]; do sleep 2; done
  done
}

signoff_run() {
  $SIGNOFF run -j $THREADS "$@"
}

early() {
  local config=$1 database=$2 out=$3
  [[ -f $database ]] || { echo "missing $database"; return 1; }
  $SIGNOFF run -j $THREADS $config --early $database --out $out
}

top_early() {
  make -s parula_tsf-synth && early signoff/parula_tsf.toml build/parula_tsf/1_synth.v build/signoff-early-top
}

# Cell libraries and simulation models come first, because several steps below would otherwise
# unpack them at the same time.
step libraries 1 make -s libs build/scan-sim/cells/cells.f

# The steps run in five lanes side by side, on 5, 4, 2, 2 and 2 threads. Every make call that
# builds a level's stages stands in one lane, or after the steps that build that level in
# another, because two make calls on one build folder rewrite the same stage signatures.

# Mutants of the top
{
  step top_mutants 5 signoff_run signoff/parula_tsf.toml --only mutants --out build/ci/signoff-top-mutants
} &

# Mutants of both partitions, which the top-level testbench runs where they stand
{
  step slice_mutants 4 signoff_run signoff/tsf_slice.toml --only mutants --out build/ci/signoff-slice-mutants
  step aligner_mutants 4 signoff_run signoff/tsf_aligner.toml --only mutants --out build/ci/signoff-aligner-mutants
} &

# The main partition through global placement behind the gate on constraints, macros and supplies,
# its scan chains and placement, the floorplan and scan targets of both placed partitions, the top
# placed on the partitions' views and its clock tree stage, whose database the scan enable case
# of the bad inputs reads, its routes, which the budget ECO stage's case reads, its early
# sign-off, and the proof that the top's one surviving mutant changes no output of its slice with
# scan_en at 0
{
  step slice_global_place 2 make -s tsf_slice-global-place
  step slice_stitch 2 make -s tsf_slice-stitch
  step slice_detail_place 2 make -s tsf_slice-detail-place
  after aligner_detail_place
  step targets 2 make -s checks
  step top_detail_place 2 make -s parula_tsf-detail-place
  step top_cts 2 make -s parula_tsf-cts
  step top_route 2 make -s parula_tsf-detail-route
  step top_early 2 top_early
  step mutant_proof 2 make -s mutant-proof
} &

# The aligner placed, the gate's own faults, the equivalence of the stitched slice with the RTL,
# and the project's targets at every level on the placed databases with the bad inputs of its checks
{
  step aligner_detail_place 2 make -s tsf_aligner-detail-place
  after slice_global_place
  step gate_faults 2 bash tests/cases/gate_faults.sh
  after slice_stitch
  # -o keeps this make away from the slice's stage signatures while the slice is placed beside it.
  step slice_equivalence 2 make -s -o build/tsf_slice/6_stitch.odb tsf_slice-equiv
  after slice_detail_place
  step slice_early 2 early signoff/tsf_slice.toml build/tsf_slice/7_detail_place.def build/signoff-early-slice
  after top_detail_place
  step project_targets 2 make -s check-targets-placed
  after top_route
  step check_cases 2 make -s check-cases
} &

# Specification lock, design description and testbench of the top, the aligner's early sign-off,
# the four-state reset simulation of the RTL and the mask_reset_sweep run of the testbench
{
  step top_lock_design_bench 2 signoff_run signoff/parula_tsf.toml --only lock,design,bench,coverage --out build/ci/signoff-top
  after aligner_detail_place
  step aligner_early 2 early signoff/tsf_aligner.toml build/tsf_aligner/7_detail_place.def build/signoff-early-aligner
  after slice_detail_place
  step targets_moved_pin 2 bash tests/cases/targets_moved_pin.sh
  step reset_simulation 2 make -s check-reset-rtl
  step mask_sweep 2 make -s mask-sweep
} &

# Verdicts in order, each as soon as it and all before it are in
passed=0
failed=0
for name in "${order[@]}"; do
  until [[ -f $verdict_dir/$name || -z $(jobs -pr) ]]; do sleep 2; done
  if [[ -f $verdict_dir/$name ]]; then
    cat $verdict_dir/$name
  else
    echo "FAIL $name, not run"
  fi
  if [[ -f $verdict_dir/$name && $(head -c 4 $verdict_dir/$name) == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
wait

echo "$passed passed, $failed failed"
(( failed == 0 ))
