#!/usr/bin/env bash
# Equivalence of a placed netlist with scan against the RTL, by eqcheck
# Words: LEVEL NETLIST WORK_DIR RTL_FILES...
set -euo pipefail
level=$1 netlist=$2 work=$3
shift 3
rtl=("$@")
platform=$FLOW_HOME/platforms/asap7
macros=(fakeram_256x128 fakeregfile_64x64)

# eqcheck refuses links in its paths and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

libs=()
for lib in "$LIB_DIR"/asap7sc7p5t_*_SS_*.lib; do libs+=("$(realpath "$lib")"); done
for macro in "${macros[@]}"; do libs+=("$platform/lib/NLDM/$macro.lib"); done

# Reference: the RTL as word-level cells, without the scan outputs that only the layout drives
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out --threads "${THREADS:-4}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy without the scan outputs, and without the cells that have no function: taps, fill
# and decap, and the spare cells with their ties, whose outputs are open
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r"\bscan_out,\s*", "", header)
header = re.sub(r",\s*scan_out\)", ")", header)
text = header + ";" + body
text = re.sub(r"\n\s*output \[\d+:0\] scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
text = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ \S+ \(\);", "", text)
text = re.sub(r"\n\s*\w+ spare_\w+ \([^;]*\);", "", text)
text = re.sub(r"\n\s*wire spare_\w+;", "", text)
open(sys.argv[2], "w").write(text)
PY

# Hints from synthesis
cp -r "$(dirname "$netlist")/synth/stages" "$work/in/stages"

list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY_FILES@|[${list%, }]|" -e "s|@THREADS@|${THREADS:-4}|" "$(dirname "$0")/equiv/$level.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
