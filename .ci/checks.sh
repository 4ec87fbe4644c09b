#!/usr/bin/env bash
# The checks of every landing, each a step that passes or fails
set -uo pipefail
cd "$(dirname "$0")/.."
source <(make -s --no-print-directory print-tools)

log_dir=build/ci/logs
mkdir -p $log_dir
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $log_dir/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 $log_dir/$name.log | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

early() {
  local config=$1 database=$2 out=$3
  [[ -f $database ]] || { echo "missing $database"; return 1; }
  $SIGNOFF run -j $THREADS $config --early $database --out $out
}

top_early() {
  make -s parula_tsf-synth && early signoff/parula_tsf.toml build/parula_tsf/1_synth.v build/signoff-early-top
}

# Specification lock, design description and testbench of the top
step top_lock_design_bench $SIGNOFF run -j $THREADS signoff/parula_tsf.toml --only lock,design,bench,coverage --out build/ci/signoff-top

# Mutants of the top and of both partitions, which the top-level testbench runs where they stand
step top_mutants $SIGNOFF run -j $THREADS signoff/parula_tsf.toml --only mutants --out build/ci/signoff-top-mutants
step slice_mutants $SIGNOFF run -j $THREADS signoff/tsf_slice.toml --only mutants --out build/ci/signoff-slice-mutants
step aligner_mutants $SIGNOFF run -j $THREADS signoff/tsf_aligner.toml --only mutants --out build/ci/signoff-aligner-mutants

# The proof that the top's one surviving mutant changes no output of its slice with scan_en at 0
step mutant_proof make -s mutant-proof

# The main partition through global placement, behind the gate on constraints, macros and supplies
step slice_global_place make -s tsf_slice-global-place

# Scan chains and the equivalence of the stitched netlist with the RTL
step slice_stitch make -s tsf_slice-stitch
step slice_equivalence make -s tsf_slice-equiv

# The gate's own faults
step gate_faults bash tests/cases/gate_faults.sh

# Placed partitions, their constraints and taps, and their floorplan and scan targets
step slice_detail_place make -s tsf_slice-detail-place
step aligner_detail_place make -s tsf_aligner-detail-place
step slice_early early signoff/tsf_slice.toml build/tsf_slice/7_detail_place.def build/signoff-early-slice
step aligner_early early signoff/tsf_aligner.toml build/tsf_aligner/7_detail_place.def build/signoff-early-aligner
step top_early top_early
step targets make -s checks
step targets_moved_pin bash tests/cases/targets_moved_pin.sh

# The project's own checks: targets at every level on the placed databases, the four-state reset
# simulation of the RTL, and the bad input that each of the project's checks must catch
step top_detail_place make -s parula_tsf-detail-place
step project_targets make -s check-targets-placed
step reset_simulation make -s check-reset-rtl
step check_cases make -s check-cases

echo "$passed passed, $failed failed"
(( failed == 0 ))
