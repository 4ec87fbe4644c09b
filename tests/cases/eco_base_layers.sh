#!/usr/bin/env bash
# The ECO base comparison must pass a copy of a routed layout with one more M3 shape, and fail one
# with a poly shape added, one with a buffer swapped to another master in its DEF and GDS, and an
# unreadable GDS. It runs on the routed slice, which every build that runs the cases has.
set -euo pipefail

layout=${ECO_CASE_LAYOUT:-build/tsf_slice/9_final}
python=${PYTHON_EXE:-python3}
work=build/checks/cases/eco_base_layers
rm -rf $work
mkdir -p $work
for file in $layout.def $layout.gds; do
  [[ -f $file ]] || { echo "eco_base_layers: missing $file"; exit 1; }
done

# The first BUFx2 of the DEF, swapped to a BUFx3 in a copy of the DEF
read -r swapped x y < <(awk '/^UNITS DISTANCE MICRONS/ { units = $4 }
  $1 == "-" && $3 == "BUFx2_ASAP7_75t_R" {
    for (i = 4; i < NF - 3; i++) if ($i == "PLACED" || $i == "FIXED") { print $2, $(i + 2) / units, $(i + 3) / units; exit }
  }' $layout.def)
[[ -n ${swapped:-} ]] || { echo "eco_base_layers: no BUFx2 in $layout.def"; exit 1; }
awk -v name=$swapped '$1 == "-" && $2 == name && $3 == "BUFx2_ASAP7_75t_R" { sub(/BUFx2_ASAP7_75t_R/, "BUFx3_ASAP7_75t_R") } { print }' \
  $layout.def > $work/swapped.def
if cmp -s $layout.def $work/swapped.def; then echo "eco_base_layers: no buffer was swapped"; exit 1; fi

# Copies of the GDS with one M3 box, with one poly box, and with the same buffer swapped
$python - $layout.gds $work $x $y <<'SCRIPT'
import sys
import klayout.db as db

source, work = sys.argv[1], sys.argv[2]
corner = db.DPoint(float(sys.argv[3]), float(sys.argv[4]))
for name, layer in (("metal", (30, 0)), ("poly", (7, 0)), ("swapped", None)):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if layer:
        centre = top.bbox().center()
        top.shapes(layout.layer(*layer)).insert(db.Box(centre.x, centre.y, centre.x + 100, centre.y + 400))
    else:
        bigger = layout.cell("BUFx3_ASAP7_75t_R").cell_index()
        # the drawn cell may reach past its placement box, so the nearest one is taken
        found = sorted([(instance.dbbox().p1.distance(corner), instance) for instance in top.each_inst()
                        if instance.cell.name == "BUFx2_ASAP7_75t_R"], key=lambda item: item[0])
        if not found or found[0][0] > 0.2:
            sys.exit(f"no BUFx2 cell at {corner} in {source}")
        found[0][1].cell_index = bigger
    layout.write(f"{work}/{name}.gds")
SCRIPT
head -c 100000 $layout.gds > $work/truncated.gds

compare() {
  local name=$1 def=$2 gds=$3
  local status=0
  $python scripts/eco_base_compare.py --before-def $layout.def --after-def $def \
    --before-gds $layout.gds --after-gds $gds > $work/$name.log 2>&1 || status=$?
  echo $status
}

failed=0
status=$(compare metal $layout.def $work/metal.gds)
if [[ $status -eq 0 ]] && grep -q '^METAL M3 30/0: 0 shapes only before, 1 only after' $work/metal.log \
   && grep -q '^PASSED' $work/metal.log; then
  echo "eco_base_layers: the added M3 shape passed and was reported"
else
  echo "eco_base_layers: the added M3 shape was not passed as metal (exit $status)"; cat $work/metal.log; failed=1
fi

status=$(compare poly $layout.def $work/poly.gds)
if [[ $status -eq 1 ]] && grep -q '^FAIL gds: base layer GATE 7/0 in cell .*: 1 shapes only in the layout after' $work/poly.log; then
  echo "eco_base_layers: the added poly shape failed the comparison, as it must"
else
  echo "eco_base_layers: the added poly shape was not caught (exit $status)"; cat $work/poly.log; failed=1
fi

status=$(compare swapped $work/swapped.def $work/swapped.gds)
if [[ $status -eq 1 ]] && grep -q "^FAIL instances: $swapped: BUFx2_ASAP7_75t_R .* became BUFx3_ASAP7_75t_R" $work/swapped.log \
   && grep -q '^FAIL gds: cell .*: a placement of BUFx2_ASAP7_75t_R at .* only in the layout before' $work/swapped.log \
   && grep -q '^FAIL gds: cell .*: a placement of BUFx3_ASAP7_75t_R at .* only in the layout after' $work/swapped.log; then
  echo "eco_base_layers: the buffer $swapped swapped to a BUFx3 failed the comparison, as it must"
else
  echo "eco_base_layers: the swapped buffer $swapped was not caught (exit $status)"; cat $work/swapped.log; failed=1
fi

status=$(compare truncated $layout.def $work/truncated.gds)
if [[ $status -eq 2 ]] && grep -q '^ERROR cannot read .*truncated.gds' $work/truncated.log; then
  echo "eco_base_layers: the truncated GDS stopped the comparison, as it must"
else
  echo "eco_base_layers: the truncated GDS was not refused (exit $status)"; cat $work/truncated.log; failed=1
fi
exit $failed
