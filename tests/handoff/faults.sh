#!/usr/bin/env bash
# ============================================================================
# faults.sh -- hand-off timing checks on broken copies of the lane's set
# ============================================================================
# Each case copies the lane's hand-off set, breaks one thing, and expects the
# session or the comparison to fail with its own message. Run from the
# project's root after 'make handoff-sta'.
set -u

handoff=build/handoff
libs=build/handoff_sta/libs
work=build/handoff_faults
report=build/signoff/match_lane/report.json
failed=0

# $1 case, $2 mode, $3 corner, $4 cell libraries, $5 expected text
run_case() {
  local name=$1 mode=$2 corner=$3 cell_libs=$4 expected=$5
  local dir=$work/$name
  local log=$dir/match_lane_${mode}_${corner}.log
  HANDOFF_LEVEL=match_lane HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
  HANDOFF_DIR=$(realpath $dir) CELL_LIB_DIR=$(realpath $cell_libs) \
    sta -no_init -exit scripts/handoff_sta.tcl > $log 2>&1
  python3 scripts/check_handoff_sta.py $report $log > $dir/check.log 2>&1
  local rc=$?
  if [ $rc -ne 0 ] && grep -q -- "$expected" $log $dir/check.log; then
    echo "caught  $name: $(grep -h -m1 -- "$expected" $log $dir/check.log)"
  else
    echo "MISSED  $name (exit $rc, no '$expected')"
    failed=$((failed + 1))
  fi
}

# $1 case: a fresh copy of the lane's set
copy_set() {
  rm -rf $work/$1 && mkdir -p $work/$1/match_lane
  cp -a $handoff/match_lane/. $work/$1/match_lane/
}

rm -rf $work && mkdir -p $work

copy_set helper
cp constraints/match_lane.func.sdc $work/helper/match_lane/
run_case helper func slow $libs "reads outside the set"

copy_set ideal
grep -v '^set_propagated_clock' $handoff/match_lane/match_lane.func.sdc > $work/ideal/match_lane/match_lane.func.sdc
run_case ideal func slow $libs "ideal clocks"

copy_set unannotated
awk '/^\*D_NET/ { count++ } count <= 2000' $handoff/match_lane/match_lane.spef > $work/unannotated/match_lane/match_lane.spef
run_case unannotated func slow $libs "without parasitics"

copy_set missing
rm $work/missing/match_lane/match_lane.spef
run_case missing func slow $libs "is missing or empty"

copy_set kit_libs
run_case kit_libs shift slow $handoff/../platform/asap7/lib/NLDM "beyond"

copy_set budget
sed 's/-max 760 \[get_ports scan_out\*\]/-max 790 [get_ports scan_out*]/' $handoff/match_lane/match_lane.func.sdc \
  > $work/budget/match_lane/match_lane.func.sdc
run_case budget func slow $libs "beyond"

if [ $failed -eq 0 ]; then
  echo "HANDOFF-FAULTS PASS: every broken set was caught"
else
  echo "HANDOFF-FAULTS FAIL: $failed broken sets passed"
  exit 1
fi
