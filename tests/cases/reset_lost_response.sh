#!/usr/bin/env bash
# The reset check must fail on an RTL copy whose AXI bridge no longer resets its write
# response flag, so that s_axi_bvalid starts unknown.
set -euo pipefail

work=build/checks/cases/reset_lost_response
mkdir -p $work
sed '/if (!bus_rst_n) begin/,/end else begin/ { /write_response <= 1.b0;/d }' rtl/tsf_top_axi.sv > $work/tsf_top_axi.sv
if cmp -s rtl/tsf_top_axi.sv $work/tsf_top_axi.sv; then echo "reset_lost_response: the RTL was not changed"; exit 1; fi

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=${files//rtl\/tsf_top_axi.sv/$work/tsf_top_axi.sv}
status=0
make -s --no-print-directory -f scripts/checks.mk check-reset-rtl RESET_SIM=$work RESET_RTL_FILES="$files" \
  > $work/check.log 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL output/s_axi_bvalid: unknown' $work/check.log; then
  echo "reset_lost_response: the check failed on the lost reset, as it must"
  exit 0
fi
echo "reset_lost_response: the check did not catch the lost reset (exit $status)"
grep -E '^(PASS|FAIL)' $work/check.log || tail -5 $work/check.log
exit 1
