#!/usr/bin/env bash
# The scan check must fail on a top whose chain passes from clk into axi_clk without its lock-up
# latch. It runs on a copy of the top's netlist in which each lock-up latch is made a buffer, so
# every chain still shifts in zero-delay simulation and only the latch check can catch it.
set -euo pipefail

netlist=${CHECK_NETLIST_parula_tsf:-build/parula_tsf/7_detail_place.v}
chains=${CHECK_CHAINS_parula_tsf:-build/parula_tsf/scan_chains.txt}
work=build/checks/cases/scan_missing_lockup
mkdir -p $work
[[ -f $netlist && -f $chains ]] || { echo "scan_missing_lockup: missing $netlist or $chains"; exit 1; }

# Every DLL cell of the top module becomes a BUFx2 between the same nets
python3 - "$netlist" "$work/no_lockup.v" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("module parula_tsf ")
end = text.index("endmodule", start)
latch = re.compile(r"DLLx\w+_ASAP7_75t_(\w+)\s+(\S+)\s*\((.*?)\)\s*;", re.DOTALL)
def buffer(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    return f"BUFx2_ASAP7_75t_{match.group(1)} {match.group(2)} (.A({pins['D']}), .Y({pins['Q']}));"
body, count = latch.subn(buffer, text[start:end])
if count == 0:
    sys.exit("scan_missing_lockup: the top has no lock-up latch to take out")
open(target, "w").write(text[:start] + body + text[end:])
print(f"scan_missing_lockup: lock-up latches made buffers: {count}")
PYTHON

status=0
make -s --no-print-directory -f scripts/checks.mk check-scan-parula_tsf SCAN_OUT=$work \
  CHECK_NETLIST_parula_tsf=$work/no_lockup.v CHECK_CHAINS_parula_tsf=$chains > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL lockup/parula_tsf/[0-9]*: .*(clk) to .*(axi_clk): no lock-up latch' $work/check.log \
   && grep -q '^FAIL crossings: chain links of parula_tsf between clocks: [1-9][0-9]*, through a lock-up latch: 0$' $work/check.log \
   && ! grep -q '^FAIL chain/' $work/check.log; then
  echo "scan_missing_lockup: the check failed on the crossing without its latch, as it must"
  exit 0
fi
echo "scan_missing_lockup: the check did not catch the crossing without its latch (exit $status)"
grep -E '^(PASS|FAIL)' $work/check.log | grep -v '^PASS chain' || tail -5 $work/check.log
exit 1
