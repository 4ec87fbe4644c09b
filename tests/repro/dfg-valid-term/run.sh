#!/usr/bin/env bash
# Builds the flattened top with the simulator's dataflow optimisation on and off, and with a constant
# clock, and runs one write in each
set -euo pipefail
cd "$(dirname "$0")/../../.."
work=${REPRO_DIR:-build/repro/dfg-valid-term}
threads=${THREADS:-4}
mkdir -p "$work"

yosys -q -l "$work/flatten.log" -p "script tests/repro/dfg-valid-term/flatten.ys; write_verilog -noattr $work/flat.v" > /dev/null

echo "valid terms of the flattened top:"
grep -n '& s_axi_awvalid;\|& s_axi_wvalid;' "$work/flat.v"

# on: as the mutant check builds it, clock period read at run time
# off: the same without the dataflow optimisation
# constant: the optimisation on, with the constant half periods of the testbench's clock
status=0
for mode in on off constant; do
  flags=()
  [ "$mode" = off ] && flags=(-fno-dfg)
  [ "$mode" = constant ] && flags=(+define+CONSTANT_CLOCK)
  obj=$work/obj-$mode
  rm -rf "$obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --cc --main --exe --top-module axi_driver -o sim --Mdir "$obj" \
    --x-initial unique --x-assign unique "${flags[@]}" \
    rtl/tsf_pkg.sv macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv tb/tsf_icg_model.sv \
    "$work/flat.v" tests/repro/dfg-valid-term/driver.sv > "$work/build-$mode.log" 2>&1
  make -s -C "$obj" -f Vaxi_driver.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/compile-$mode.log" 2>&1
  "$obj/sim" +period_ns=0.959 > "$work/run-$mode.log" 2>&1

  # the functions that compute the optimiser's shared term of the two valid inputs
  term=$(grep -ho '__VdfgRegularize_[a-z0-9_]* = ((IData)(vlSymsp->TOP__axi_driver__DOT__bench.s_axi_awvalid)' "$obj"/*.cpp \
    | head -1 | cut -d' ' -f1 || true)
  if [ -n "$term" ]; then
    where=$(awk -v term="$term = " '/^(VL_ATTR_COLD )?void / {name = $0; sub(/\(.*/, "", name); sub(/.* /, "", name)}
      index($0, term) && !/= 0;/ {print name}' "$obj"/*.cpp | sort -u | tr '\n' ' ')
    echo "$mode: $term = awvalid & wvalid, set in $where"
  else
    echo "$mode: no shared term of the two valid inputs"
  fi
  echo "$mode: $(head -1 "$work/run-$mode.log")"
  grep -q '^write accepted' "$work/run-$mode.log" || status=1
done
exit $status
