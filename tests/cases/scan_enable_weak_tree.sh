#!/usr/bin/env bash
# The clock tree stage's second slew repair of the scan enable must mend a tree whose buffers
# were all swapped for the weakest one. On a copy of the top's database after its clock tree
# stage, the scan enable's worst slew with the case lifted must first be over the 320 ps limit,
# and after the stage's own repair procedure (flow/top/scan_enable.tcl) under it, with scan_en
# held at 0 again. A case that cannot run, or whose figures are not found, fails.
set -uo pipefail
source <(make -s --no-print-directory print-tools)

name=scan_enable_weak_tree
database=${CTS_DB:-build/parula_tsf/8_cts.odb}
views="build/parula_tsf/views/tsf_slice build/parula_tsf/views/tsf_aligner"
work=build/checks/cases/$name
rm -rf $work
mkdir -p $work
for file in $database build/lib/.done build/parula_tsf/views/tsf_slice/tsf_slice.lef build/parula_tsf/views/tsf_aligner/tsf_aligner.lef; do
  [[ -f $file ]] || { echo "$name: missing $file"; exit 1; }
done

status=0
LEVEL=parula_tsf BUILD_DIR=$work LIB_DIR=build/lib THREADS=$THREADS PARTITION_VIEWS="$views" FAST_CORNER=FF \
  CTS_DB=$database $PNR tests/cases/$name.tcl > $work/case.log 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  echo "$name: the router stopped (exit $status), log $work/case.log"; tail -5 $work/case.log; exit 1
fi

# worst slew in ps of one SLEW line, or nothing
slew() { sed -nE "s/^SLEW $1 ([0-9.]+) ps at .*/\\1/p" $work/case.log | tail -1; }
weak=$(slew weak)
repaired=$(slew repaired)
if [[ -z $weak || -z $repaired ]] || ! grep -q '^WEAK ' $work/case.log || ! grep -q '^CASE ' $work/case.log; then
  echo "$name: the figures were not found in $work/case.log"; grep -E '^(SLEW|WEAK|CASE)' $work/case.log; exit 1
fi
grep -E '^(SLEW|WEAK|CASE)' $work/case.log | sed "s/^/$name: /"

failed=0
if ! awk -v s=$weak 'BEGIN { exit !(s > 320.0) }'; then
  echo "$name: the weak tree stayed under 320 ps ($weak ps), so the case shows nothing"; failed=1
fi
if ! awk -v s=$repaired 'BEGIN { exit !(s < 320.0) }'; then
  echo "$name: the stage's second slew repair left the scan enable at $repaired ps, over 320 ps"; failed=1
fi
if ! grep -q '^CASE after the repair: scan_en 0 case=0' $work/case.log; then
  echo "$name: scan_en is not held at 0 by case analysis after the repair"; failed=1
fi
if [[ $failed -eq 0 ]]; then
  echo "$name: the stage's second slew repair took the weak tree from $weak ps to $repaired ps, under 320 ps, and set scan_en's case back, as it must"
fi
exit $failed
