#!/usr/bin/env bash
# Targets that sign-off does not measure, at every level, on the databases of the stages given
# (7_detail_place, 9_final), judged together against the pending list
set -uo pipefail
: "${PNR:?}" "${VIEW_BATCH:?}" "${THREADS:?}" "${FLOW_HOME:?}"
stages=("$@")
[[ ${#stages[@]} -gt 0 ]] || { echo "usage: $0 STAGE.."; exit 2; }
if [[ ${PLACED_ONLY:-0} != 1 || " ${stages[*]} " == *" 9_final "* ]]; then
  : "${RELEASE_TOP:?the folder of the released top}" "${RELEASE_SIGNOFF:?the sign-off configuration of the released top}"
fi

# The top's final database is the released one, its placed database the base top's.
top_folder() {
  if [[ $1 == 9_final ]]; then echo $RELEASE_TOP; else echo build/parula_tsf; fi
}

work=${CHECK_LOG:-build/checks}
budget_dir=$work/budgets
mkdir -p $work $budget_dir
partition_lefs="build/tsf_slice/views/tsf_slice.lef build/tsf_aligner/views/tsf_aligner.lef"
platform_lef=$FLOW_HOME/platforms/asap7/lef
limit=${CHECK_TIMEOUT:-900}
logs=()

# One check to its log; a missing input or a time-out leaves a log without a closing line
run() {
  local log=$1
  shift
  echo "  $log"
  timeout $limit "$@" > $log 2>&1
  local status=$?
  [[ $status -eq 124 ]] && echo "FAIL time-out: stopped after $limit s" >> $log
  return 0
}
missing() {
  local log=$1
  shift
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      { echo "FAIL input: not run, missing $file"; echo "FAILED for want of $file"; } > $log
      echo "  $log (missing $file)"
      return 0
    fi
  done
  return 1
}

python3 scripts/budget_table.py doc/integration.rst > $budget_dir/budgets.txt || {
  echo "FAIL budget table: $(tail -1 $budget_dir/budgets.txt)"; exit 1; }

for stage in "${stages[@]}"; do
  out=$work/$stage
  mkdir -p $out
  top=$(top_folder $stage)
  echo "checks on $stage"

  # floorplan, pins, layers and chains of each level
  for level in tsf_slice tsf_aligner parula_tsf; do
    log=$out/targets_$level.log
    logs+=("targets/$level/$stage=$log")
    if [[ $level == parula_tsf ]]; then
      missing $log $top/$stage.def $partition_lefs || \
        run $log env LEVEL=$level PLACED_DEF=$top/$stage.def PARTITION_LEFS="$partition_lefs" \
          USED_SPARES="$(cat $top/reports/spares_used.txt 2>/dev/null)" $VIEW_BATCH flow/checks/targets.tcl
    else
      missing $log build/$level/$stage.def build/$level/2_floorplan.def || \
        run $log env LEVEL=$level FLOORPLAN_DEF=build/$level/2_floorplan.def PLACED_DEF=build/$level/$stage.def \
          $VIEW_BATCH flow/checks/targets.tcl
    fi
  done

  # SLVT share of each level's own cells
  for level in tsf_slice tsf_aligner parula_tsf; do
    log=$out/slvt_$level.log
    logs+=("=$log")
    netlist=build/$level/$stage.v
    [[ $level == parula_tsf ]] && netlist=$top/$stage.v
    missing $log $netlist || run $log python3 scripts/vt_share.py $netlist --label $level/$stage
  done

  # map and mask latencies
  log=$out/latency.log
  logs+=("latency/$stage=$log")
  missing $log build/tsf_slice/$stage.v build/tsf_aligner/$stage.v $top/$stage.v $partition_lefs || \
    run $log python3 scripts/latency.py --slice build/tsf_slice/$stage.v --aligner build/tsf_aligner/$stage.v \
      --top $top/$stage.v --lef "$platform_lef/asap7sc7p5t_28_*_1x_220121a.lef" \
      --lef $platform_lef/fakeram_256x128.lef --lef $platform_lef/fakeregfile_64x64.lef \
      --lef build/tsf_slice/views/tsf_slice.lef --lef build/tsf_aligner/views/tsf_aligner.lef

  # partition budgets in every placed context, from the top's timing with the partitions' views
  timing_env=()
  timing_inputs=($top/$stage.odb)
  if [[ $stage == 9_final ]]; then
    timing_env=(CLOCK_TREE_BUILT=1 SPEF=$top/9_final.spef)
    timing_inputs+=($top/9_final.spef)
  fi
  # The minimums bind at FF, where the top's part is shortest, so each mode is judged at both corners.
  for mode in func shift; do
    for corner in SS FF; do
      log=$out/budgets_$mode$([[ $corner == SS ]] || echo _$corner).log
      logs+=("$stage=$log")
      missing $log "${timing_inputs[@]}" build/tsf_slice/views/tsf_slice_$corner.lib build/tsf_aligner/views/tsf_aligner_$corner.lib || \
        run $log env LEVEL=parula_tsf BUILD_DIR=$top LIB_DIR=build/lib THREADS=$THREADS CORNER=$corner \
          PARTITION_VIEWS="build/tsf_slice/views build/tsf_aligner/views" DATABASE=$stage MODE=$mode \
          BUDGETS=$budget_dir/budgets.txt "${timing_env[@]}" $PNR flow/checks/budgets.tcl
    done
  done
done

# Clock insertion and IR drop need the clock trees and the sign-off runs, which a run on the
# placed databases alone leaves out
if [[ ${PLACED_ONLY:-0} == 1 ]]; then
  echo "clock insertion and IR drop are not run on the placed databases"
else

# Clock insertion across levels, on each level's latest database with a clock tree, the top's
# in the released top's folder
echo "clock insertion"
clock_args=()
for level in tsf_slice tsf_aligner parula_tsf; do
  log=$work/clocks_$level.log
  folder=build/$level
  [[ $level == parula_tsf ]] && folder=$RELEASE_TOP
  database=""
  for stage in 9_final 8_cts; do
    [[ -f $folder/$stage.odb ]] && { database=$stage; break; }
  done
  if [[ -z $database ]]; then
    echo "CLOCK fault: not run, no clock tree database of $level (missing $folder/9_final.odb and $folder/8_cts.odb)" > $log
    echo "  $log (no clock tree database in $folder)"
  else
    timing_env=()
    [[ $database == 9_final && -f $folder/9_final.spef ]] && timing_env=(SPEF=$folder/9_final.spef)
    run $log env LEVEL=$level BUILD_DIR=$folder LIB_DIR=build/lib THREADS=$THREADS \
      PARTITION_VIEWS="build/tsf_slice/views build/tsf_aligner/views" DATABASE=$database "${timing_env[@]}" \
      $PNR flow/checks/clocks.tcl
    echo "CLOCK database $level $database" >> $log
  fi
  [[ $level != parula_tsf ]] && clock_args+=(--level $level=$log)
done
run $work/clocks.log python3 scripts/clock_levels.py --top $work/clocks_parula_tsf.log "${clock_args[@]}"
logs+=("=$work/clocks.log")

# Static IR drop of each level against its share, from the sign-off reports
echo "IR drop"
run $work/ir.log python3 scripts/ir_split.py --reports build --config $RELEASE_SIGNOFF
logs+=("=$work/ir.log")
fi

# Every verdict, then the gate
echo
for entry in "${logs[@]}"; do
  log=${entry#*=}
  echo "== ${entry%%=*} ${log}"
  grep -E '^(PASS|FAIL|SKIP|clock/|  )' $log || tail -3 $log
done
echo
python3 scripts/pending_gate.py "${logs[@]}"
