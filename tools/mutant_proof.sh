#!/usr/bin/env bash
# Sequential equivalence of the slice with one compare unit's candidate_valid stuck, by eqcheck
# Words: VALUE WORK_DIR [STEPS]; VALUE is 1 for mutant 92 of the top's mutant check, 0 for a
# mutant that changes the outputs. STEPS picks jobs by name (default: all thirteen).
# SCAN_EN=free leaves scan_en free instead of holding it at 0.
set -euo pipefail
value=$1 work=$2
steps=${3:-"lower_golden lower_mutant_ref lower_mutant lower_golden_plain lower_mutant_plain stored_back gate_mutant core gate_golden plain_golden core_back plain_mutant stored_mutant"}
unit='g_phase[6].u_row.g_anchor[13].u_unit'
threads=${THREADS:-2}
platform=$FLOW_HOME/platforms/asap7
libs=("$(realpath "$LIB_DIR"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)" "$platform/lib/NLDM/fakeram_256x128.lib")

# eqcheck refuses links in its paths and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/in" "$work"/*.log "$work"/*.yaml "$work"/*.json "$work"/*.ys "$work/verdicts.txt"
mkdir -p "$work/in/low"

# Mutant RTL: copies of the unit, its phase row and the slice
python3 scripts/unit_mutant.py --phase 6 --anchor 13 --value "$value" --out "$work/rtl"

# References of both, then the flat check that the mutant is that one stuck net
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
reference() {
  gatesyn ref --top tsf_slice "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/$1.findings" -o "$work/in/$1.v" $(cat "$2") > "$work/ref_$1.log" 2>&1 \
    || { tail -20 "$work/ref_$1.log"; exit 1; }
}
python3 -c 'import json; print("\n".join(json.load(open("designs/tsf_slice.json"))["files"]))' > "$work/golden_files.txt"
reference golden "$work/golden_files.txt"
reference mutant_ref "$work/rtl/files.txt"
stuck=$(grep -c "candidate_valid  = 1'h" "$work/in/mutant_ref.v" || true)
grep -qF "assign \\$unit.candidate_valid  = 1'h$value;" "$work/in/mutant_ref.v" && [[ $stuck -eq 1 ]] \
  || { echo "the mutant reference does not hold exactly one stuck candidate_valid in $unit"; exit 1; }
if grep -q "candidate_valid  = 1'h" "$work/in/golden.v"; then echo "the golden reference holds a stuck candidate_valid"; exit 1; fi
cmp -s "$work/in/golden.v.boxes" "$work/in/mutant_ref.v.boxes" || { echo "the two references have different boxes"; exit 1; }

# The mutant's best row register of the unit stores the complement of the row under a name of
# its own, so that the checker does not pair it with the golden's by name or behaviour: the
# two differ while the unit's best layers are zero. Its readers see the row as before.
python3 - "$work/in/mutant_ref.v" "$work/in/mutant.v" "\\$unit.best_row" <<'PY'
import re
import sys
source, path, net = sys.argv[1:4]
text = open(source).read()
cell = re.compile(r"(  \\\$dff  #\(\n    \.CLK_POLARITY\(1'h1\),\n    \.WIDTH\(32'd8\)\n  \) \S+ \(\n    \.CLK\([^()]*\),\n"
                  r"    \.D\()([^()]*)(\),\n    \.Q\()" + re.escape(net + " ") + r"(\)\n  \);)")
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} registers drive {net}")
data = found[0][1]
text = cell.sub(lambda m: m.group(1) + net + "_inverse " + m.group(3) + net + "_stored " + m.group(4), text)
text = text.replace(net + " ", net + "_mutant ")
first_wire = text.index("\n  wire ") + 1
text = text[:first_wire] + "".join(f"  wire [7:0] {net}_{name} ;\n" for name in ("inverse", "stored")) + text[first_wire:]
inverters = ""
for source, target in ((data, net + "_inverse "), (net + "_stored ", net + "_mutant ")):
    inverters += (f"  \\$not  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd8),\n    .Y_WIDTH(32'd8)\n  ) {target.strip()}_not  (\n"
                  f"    .A({source}),\n    .Y({target})\n  );\n")
end = text.rindex("endmodule")
open(path, "w").write(text[:end] + inverters + text[end:])
PY

# Both with the unit's best register and the best phase's registers on enables instead of
# their clock gates. The latch of a gate holds the enable of the last cycle, which the
# invariant below would have to name, and the hints can name nets only.
for design in golden mutant; do
  python3 tools/mutant_gate.py "$work/in/$design.v" "$work/in/${design}_plain.v" \
    "$unit.u_best_gate" u_best_phase.u_choice_gate u_best_phase.u_result_gate
done

# Candidates as Yosys gate cells, which the checker reads on the candidate's side
for design in golden mutant_ref mutant golden_plain mutant_plain; do
  {
    for lib in "${libs[@]}"; do echo "read_liberty -lib $lib"; done
    echo "read_verilog -icells $work/in/$design.v"
    echo "hierarchy -top tsf_slice"
    echo "techmap"
    echo "opt_clean"
    echo "write_verilog -noattr -noexpr $work/in/low/$design.v"
  } > "$work/yosys_$design.ys"
  yosys -q -l "$work/yosys_$design.log" "$work/yosys_$design.ys" > /dev/null
done

# Hint words, bits from high to low
word() {
  local name=$1 side=$2 net=$3 high=$4 low=$5 line
  line="word $name ="
  for ((bit = high; bit >= low; bit--)); do line+=" $side:$net[$bit]"; done
  echo "$line"
}
# Strengthening invariant of the unit: the two best rows are equal, or its best layers are
# zero and the result register is not about to take this unit's row. The golden's row starts
# as the complement of the candidate's stored row. One folder for each direction, because the
# mutant's row has its own name.
hints() {
  mkdir -p "$work/in/$1"
  {
    word layers A "$unit.best_layers" 3 0
    word row_a A "$unit.$2" 7 0
    word row_b B "$unit.$3" 7 0
    echo "word capture = A:u_pass.capture"
    echo "word chosen = A:u_best_phase.chosen[13]"
    word phase A u_best_phase.chosen_phase 41 39
    echo "start row_a = ~row_b"
    echo "inv row_a == ~row_b | (layers == 4'd0 & ~(capture & chosen & phase == 3'd6))"
  } > "$work/in/$1/hints.lec"
}
hints hints best_row best_row_stored
hints hints_back best_row_stored best_row

# One job: NAME GOLDEN CANDIDATE MODE [hints]
list=$(printf "'%s', " "${libs[@]}")
job() {
  local name=$1 golden=$2 candidate=$3 mode=$4 hints=${5:-}
  sed -e "s|@GOLDEN@|in/$golden.v|" -e "s|@CANDIDATE@|in/low/$candidate.v|" -e "s|@MODE@|$mode|" \
    -e "s|@LIBERTY_FILES@|[${list%, }]|" -e "s|@THREADS@|$threads|" -e "s|@NAME@|$name|g" \
    "$(dirname "$0")/equiv/mutant_step.yaml" > "$work/$name.yaml"
  [[ -n $hints ]] && echo "hints: ['in/$hints']" >> "$work/$name.yaml"
  [[ ${SCAN_EN:-0} == free ]] && sed -i '/^constants:/d' "$work/$name.yaml"
  local start=$SECONDS status=0
  (cd "$work" && eqcheck --config "$name.yaml" > "$name.run.log" 2>&1) || status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$work/$name.run.log" | tail -1 | cut -c1-160)
  printf '%-20s exit %s  %5d s  %s\n' "$name" "$status" $((SECONDS - start)) "${verdict:-no verdict line}" | tee -a "$work/verdicts.txt"
  return $status
}

# Each lowered candidate against its own reference, register by register, then the chain
# mutant_ref -> mutant -> mutant_plain -> golden_plain -> golden and back, each link one way:
# every power-up of the candidate acts as one of the golden.
failed=0
for step in $steps; do
  case $step in
    lower_golden)       job "$step" golden golden strict ;;
    lower_mutant_ref)   job "$step" mutant_ref mutant_ref strict ;;
    lower_mutant)       job "$step" mutant mutant strict ;;
    stored_back)        job "$step" mutant mutant_ref replace ;;
    stored_mutant)      job "$step" mutant_ref mutant replace ;;
    lower_golden_plain) job "$step" golden_plain golden_plain strict ;;
    lower_mutant_plain) job "$step" mutant_plain mutant_plain strict ;;
    gate_mutant)        job "$step" mutant_plain mutant replace ;;
    core)               job "$step" golden_plain mutant_plain replace hints ;;
    gate_golden)        job "$step" golden golden_plain replace ;;
    plain_golden)       job "$step" golden_plain golden replace ;;
    core_back)          job "$step" mutant_plain golden_plain replace hints_back ;;
    plain_mutant)       job "$step" mutant mutant_plain replace ;;
    *) echo "unknown step $step"; exit 1 ;;
  esac || failed=1
done
exit $failed
