#!/usr/bin/env bash
# The scan shift check must fail on a slice whose chain 4 was joined behind chain 3, which
# makes one chain of 762 flops. It runs on a copy of the stitched netlist.
set -euo pipefail

netlist=${CHECK_NETLIST_tsf_slice:-build/tsf_slice/6_stitch.v}
chains=${CHECK_CHAINS_tsf_slice:-build/tsf_slice/scan_chains.txt}
work=build/checks/cases/scan_joined_chains
mkdir -p $work
[[ -f $netlist && -f $chains ]] || { echo "scan_joined_chains: missing $netlist or $chains"; exit 1; }

# Scan input of chain 4's first flop onto the output of chain 3's last flop
last=$(awk '$1 == 3 { name = $2 } END { gsub(/\\/, "", name); print name }' $chains)
first=$(awk '$1 == 4 { gsub(/\\/, "", $2); print $2; exit }' $chains)
python3 - "$netlist" "$work/joined.v" "$last" "$first" <<'PYTHON'
import re, sys
source, target, last, first = sys.argv[1:]
text = open(source).read()
def pins(name):
    start = text.index("\\" + name + " ")
    return start, text.index(");", start)
start, end = pins(last)
output = re.search(r"\.QN\(([^)]+)\)", text[start:end]).group(1)
start, end = pins(first)
body = re.sub(r"\.SI\([^)]+\)", f".SI({output})", text[start:end])
open(target, "w").write(text[:start] + body + text[end:])
PYTHON
if cmp -s $netlist $work/joined.v; then echo "scan_joined_chains: the netlist was not changed"; exit 1; fi

status=0
make -s --no-print-directory -f scripts/checks.mk check-scan-tsf_slice SCAN_OUT=$work \
  CHECK_NETLIST_tsf_slice=$work/joined.v CHECK_CHAINS_tsf_slice=$chains > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL chain/tsf_slice/4: .*first known output after 762 shifts' $work/check.log \
   && grep -q '^FAIL length: longest chain 762 flops' $work/check.log; then
  echo "scan_joined_chains: the check failed on the joined chains, as it must"
  exit 0
fi
echo "scan_joined_chains: the check did not catch the joined chains (exit $status)"
grep -E '^(PASS|FAIL)' $work/check.log | grep -v '^PASS chain' || tail -5 $work/check.log
exit 1
