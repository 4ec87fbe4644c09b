#!/usr/bin/env bash
# The cone comparison must name u_mask_writer.waiting[0] when a copy of the routed top has the first
# input of the logic gate behind that register's D (past any buffers) moved to the QN net of
# waiting[1]. The run expects waiting[1] instead, so it must also fail and say that waiting[0] was
# not expected and waiting[1] was not seen to differ.
set -euo pipefail

# The routed netlist where the top is routed, else the placed one, which CI builds
netlist=${ROUTED_NETLIST:-}
for candidate in build/parula_tsf/9_final.v build/parula_tsf/7_detail_place.v; do
  [[ -z $netlist && -f $candidate ]] && netlist=$candidate
done
netlist=${netlist:-build/parula_tsf/9_final.v}
python=${PYTHON_EXE:-python3}
work=build/checks/cases/eco_cones_swapped
rm -rf $work
mkdir -p $work
libs=$(ls build/lib/asap7sc7p5t_*_SS_*.lib build/parula_tsf/views/*/*_SS.lib 2>/dev/null || true)
[[ -f $netlist ]] || { echo "eco_cones_swapped: missing $netlist"; exit 1; }
[[ -n $libs ]] || { echo "eco_cones_swapped: no Liberty files in build/lib and build/parula_tsf/views"; exit 1; }

register_pin() {
  sed -n "/^ *[A-Za-z0-9_]* \\\\u_mask_writer\\.waiting\\[$1\\]\\$/,/;/p" $netlist | grep -o "\\.$2([^)]*)" | sed 's/^[^(]*(\(.*\))$/\1/'
}
driver_of() {
  awk -v net="$1" '/^ [A-Za-z0-9_]+ [^ ]+ +\(/ { cell = $1; name = $2 }
    index($0, ".Y(" net ")") { print cell, name; exit }' $netlist
}
instance_block() {
  sed -n "/^ [A-Za-z0-9_]* $1 (/,/;/p" $netlist
}

# Gate behind waiting[0]'s D, and the QN net of waiting[1]
net=$(register_pin 0 D)
moved_to=$(register_pin 1 QN)
for net_name in "$net" "$moved_to"; do
  [[ $net_name =~ ^[A-Za-z0-9_]+$ ]] || { echo "eco_cones_swapped: no plain D and QN nets on u_mask_writer.waiting[0] and [1]"; exit 1; }
done
for hop in {1..8}; do
  read -r cell gate < <(driver_of $net) || { echo "eco_cones_swapped: no driver of $net"; exit 1; }
  [[ $cell == BUF* ]] || break
  net=$(instance_block $gate | grep -o '\.A([^)]*)' | sed 's/^\.A(\(.*\))$/\1/')
done
[[ $cell != BUF* && $gate =~ ^[A-Za-z0-9_]+$ ]] || { echo "eco_cones_swapped: no logic gate behind waiting[0]"; exit 1; }
read -r pin input < <(instance_block $gate | grep -o '\.[A-Z][A-Z0-9]*([A-Za-z0-9_]*)' | grep -v '^\.Y(' | head -1 \
  | sed 's/^\.\([A-Z0-9]*\)(\(.*\))$/\1 \2/')

# Copy with that one input moved
sed "/^ [A-Za-z0-9_]* $gate (/,/;/ s/\\.$pin($input)/.$pin($moved_to)/" $netlist > $work/swapped.v
if [[ $(diff $netlist $work/swapped.v | grep -c '^>' || true) -ne 1 ]]; then
  echo "eco_cones_swapped: the copy does not differ in exactly one line"; exit 1
fi

status=0
$python eco/cones.py --before $netlist --after $work/swapped.v --lib $libs --expect 'u_mask_writer.waiting[1]' \
  --report $work/cones.rpt > $work/cones.log 2>&1 || status=$?
if [[ $status -eq 1 ]] \
   && grep -q '^FAIL u_mask_writer\.waiting\[0\]\S* differs and was not expected to' $work/cones.rpt \
   && grep -q '^FAIL u_mask_writer\.waiting\[1\]\S* was expected to differ and is not seen to' $work/cones.rpt \
   && grep -q "^ *$gate $cell [^:]*: .*$pin=$input" $work/cones.rpt; then
  echo "eco_cones_swapped: the comparison named waiting[0] after $gate/$pin moved from $input to $moved_to, as it must"
  exit 0
fi
echo "eco_cones_swapped: the comparison did not name waiting[0] after $gate/$pin moved to $moved_to (exit $status)"
grep -E '^(FAIL|PASS|ERROR|differing)' $work/cones.log || tail -5 $work/cones.log
exit 1
