#!/usr/bin/env bash
# The placement gate must stop the slice on each of its four faults: a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro and an unconnected supply.
# Each case runs on a damaged copy of the slice's database or constraints under build/ci.
set -uo pipefail
source <(make -s --no-print-directory print-tools)

[[ -f build/tsf_slice/4_scan_swap.odb ]] || { echo "missing build/tsf_slice/4_scan_swap.odb"; exit 1; }
sdc=constraints/tsf_slice.func.sdc
failed=0

run_case() {
  local name=$1 expect=$2 sdc_file=$3
  local work=build/ci/gate_$name
  rm -rf $work && mkdir -p $work
  local env="LEVEL=tsf_slice BUILD_DIR=$work LIB_DIR=build/lib THREADS=$THREADS"
  if ! env $env FAULT=$name $PNR tests/cases/gate_faults.tcl > $work/damage.log 2>&1; then
    echo "gate_$name: the damaged copy could not be made"; tail -5 $work/damage.log; failed=1; return
  fi
  if env $env SDC=$sdc_file $PNR_GATE > $work/gate.log 2>&1; then
    echo "gate_$name: the gate passed a damaged design"; failed=1
  elif grep -q "$expect" $work/gate.log; then
    echo "gate_$name: the gate stopped, as it must ($expect)"
  else
    echo "gate_$name: the gate stopped, but not on '$expect'"; tail -5 $work/gate.log; failed=1
  fi
}

# constraint that matches nothing
mkdir -p build/ci/gate_faults
cp $sdc build/ci/gate_faults/unmatched.sdc
printf '%s\n' 'set_input_delay -clock clk 100 [get_ports no_such_port]' >> build/ci/gate_faults/unmatched.sdc
run_case unmatched_constraint "no_such_port" build/ci/gate_faults/unmatched.sdc

# endpoint without a constraint: the result outputs lose their output delays
grep -v 'result_outputs$' $sdc > build/ci/gate_faults/unconstrained.sdc
run_case unconstrained_endpoint "unconstrained endpoint" build/ci/gate_faults/unconstrained.sdc

run_case illegal_macro "illegal macros" $sdc
run_case unconnected_supply "supply pins are not connected" $sdc

exit $failed
