#!/usr/bin/env bash
# ECO self-test on ORFS's gcd

set -u
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
build=${ECO_SELFTEST_BUILD:-build/eco_selftest}
cases=tests/cases/eco
routed=$build/gcd/results/asap7/gcd/base/5_2_route.odb
mkdir -p "$build"
passed=0
failed=0

# Route gcd once with the stock flow
if [ ! -f "$routed" ]; then
  echo "selftest: routing gcd with ORFS"
  make -C "$flow_home" DESIGN_CONFIG="$flow_home/designs/asap7/gcd/config.mk" WORK_HOME="$(realpath "$build")/gcd" \
    NUM_CORES=4 SKIP_REPORT_METRICS=1 route > "$build/gcd.log" 2>&1 || { tail -20 "$build/gcd.log"; exit 1; }
fi

# Dump the wires of a database: database, dump
dump() {
  WIRES_DB=$1 WIRES_OUT=$2 openroad -no_init -exit -threads 1 $cases/wires.tcl > "$2.log" 2>&1 || \
    { tail -5 "$2.log"; exit 1; }
}

# Compare a result with the input and match the outcome: name, dump, expected line
expect() {
  local name=$1 result=$2 pattern=$3
  echo "selftest: $name"
  $python $cases/compare_wires.py "$build/input.wires" "$result" > "$build/$name.compare" 2>&1
  local status=$?
  cat "$build/$name.compare"
  if { [ "$pattern" = PASS ] && [ $status -eq 0 ]; } || \
     { [ "$pattern" != PASS ] && [ $status -ne 0 ] && grep -q "$pattern" "$build/$name.compare"; }; then
    echo "selftest: $name gives $pattern as it should"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL $name does not give $pattern (exit $status)"
    failed=$((failed + 1))
  fi
}

# Run the ECO with a hold margin that adds buffers: name, margin in ps
run_eco() {
  local name=$1 margin=$2 log=$build/$1/eco.log
  echo "selftest: ECO $name on gcd, hold margin $margin ps"
  mkdir -p "$build/$name"
  local start=$(date +%s)
  if ECO_DRC_REPORT=${ECO_DRC:-} TOP_BUILD=$build/$name ECO_INPUT=$routed ECO_OUTPUT=$build/$name/eco.odb ECO_TIMING=$cases/block_timing.tcl \
     ECO_SDC=$cases/gcd.sdc ECO_HOLD_MARGIN=$margin openroad -no_init -exit -threads 4 flow/top/eco.tcl > "$log" 2>&1; then
    grep -E "^eco(_before)?( |:)" "$log"
    echo "selftest: ECO $name took $(( $(date +%s) - start )) s"
  else
    tail -20 "$log"
    echo "selftest: FAIL ECO $name stopped"
    exit 1
  fi
  if grep -q "cells added: none" "$log"; then
    echo "selftest: FAIL ECO $name added no cells"
    failed=$((failed + 1))
  fi
  dump "$build/$name/eco.odb" "$build/$name.wires"
}

# The ECO keeps the untouched wires, also where the new cells need the
# unchanged ones moved, and the bad results do not
dump "$routed" "$build/input.wires"
run_eco eco 70
expect eco "$build/eco.wires" PASS
run_eco eco_moved 80
if grep -q "legalizing with every cell free" "$build/eco_moved/eco.log"; then
  expect eco_moved "$build/eco_moved.wires" PASS
else
  echo "selftest: FAIL ECO eco_moved legalized with the unchanged cells locked"
  failed=$((failed + 1))
fi

# The hold buffers of the first run are slimmed in a second one, each to the
# fastest cell that keeps 75 ps of hold on every path through it. At 75 ps
# some of them need a hold cell, so the bound is seen to bind.
echo "selftest: ECO eco_slim on the first run's result, every hold buffer a candidate"
mkdir -p "$build/eco_slim"
if ECO_DRC_REPORT= TOP_BUILD=$build/eco_slim ECO_INPUT=$build/eco/eco.odb ECO_OUTPUT=$build/eco_slim/eco.odb \
   ECO_TIMING=$cases/block_timing.tcl ECO_SDC=$cases/gcd.sdc ECO_HOLD_MARGIN=0 ECO_SLIM_SETUP=100000 ECO_SLIM_HOLD=75 \
   openroad -no_init -exit -threads 4 flow/top/eco.tcl > "$build/eco_slim/eco.log" 2>&1; then
  grep -E "^eco(_before|_slimmed)?( |:)" "$build/eco_slim/eco.log"
  log=$build/eco_slim/eco.log
  slimmed=$(grep -c "^eco: slimmed " "$log")
  low=$(awk '/^eco: slimmed / && $NF < 75' "$log" | wc -l)
  graded=$(grep "^eco: slimmed " "$log" | grep -vc ">BUFx2_")
  hold=$(sed -n 's/^eco fast: .*hold WNS \(-\?[0-9.]*\) ps.*/\1/p' "$log")
  if [ "$slimmed" -gt 0 ] && [ "$low" -eq 0 ] && [ "$graded" -gt 0 ] && [ -n "$hold" ] && awk "BEGIN { exit !($hold >= 65) }"; then
    echo "selftest: ECO eco_slim slimmed $slimmed hold buffers, $graded of them to a hold cell, and kept $hold ps of hold at FF, as it should"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL ECO eco_slim slimmed $slimmed hold buffers ($low under 75 ps of hold, $graded to a hold cell), hold at FF ${hold:-not reported} ps"
    failed=$((failed + 1))
  fi
else
  tail -20 "$build/eco_slim/eco.log"
  echo "selftest: FAIL ECO eco_slim stopped"
  failed=$((failed + 1))
fi

# A net named at a route marker is routed again, and a marker naming no net
# of the database stops the stage
ECO_DRC=$cases/markers.rpt run_eco eco_markers 70
if grep -q "^eco: 1 signal nets at the route's markers" "$build/eco_markers/eco.log"; then
  expect eco_markers "$build/eco_markers.wires" PASS
else
  echo "selftest: FAIL ECO eco_markers did not take the marked net"
  failed=$((failed + 1))
fi
echo "selftest: ECO with a marker on a net that does not exist"
mkdir -p "$build/eco_bad_marker"
if ECO_DRC_REPORT=$cases/markers_bad.rpt TOP_BUILD=$build/eco_bad_marker ECO_INPUT=$routed \
   ECO_OUTPUT=$build/eco_bad_marker/eco.odb ECO_TIMING=$cases/block_timing.tcl ECO_SDC=$cases/gcd.sdc \
   ECO_HOLD_MARGIN=70 openroad -no_init -exit -threads 4 flow/top/eco.tcl > "$build/eco_bad_marker/eco.log" 2>&1; then
  echo "selftest: FAIL ECO went on past a marker on a missing net"
  failed=$((failed + 1))
elif grep -q "net no_such_net of .* is not in the database" "$build/eco_bad_marker/eco.log"; then
  echo "selftest: ECO stopped at the missing net as it should"
  passed=$((passed + 1))
else
  tail -5 "$build/eco_bad_marker/eco.log"
  echo "selftest: FAIL ECO stopped for another reason"
  failed=$((failed + 1))
fi

# A hand edit on a cell that gcd does not have stops the stage before it
# changes anything
echo "selftest: ECO with a hand edit on a missing cell"
mkdir -p "$build/eco_bad_edit"
if ECO_EDIT=$cases/bad_edit.tcl TOP_BUILD=$build/eco_bad_edit ECO_INPUT=$routed \
   ECO_OUTPUT=$build/eco_bad_edit/eco.odb ECO_TIMING=$cases/block_timing.tcl ECO_SDC=$cases/gcd.sdc \
   ECO_HOLD_MARGIN=70 openroad -no_init -exit -threads 4 flow/top/eco.tcl > "$build/eco_bad_edit/eco.log" 2>&1; then
  echo "selftest: FAIL ECO went on past an edit on a missing cell"
  failed=$((failed + 1))
elif grep -q "eco edit: no instance u_egress.cnt_res_out" "$build/eco_bad_edit/eco.log" && [ ! -f "$build/eco_bad_edit/eco.odb" ]; then
  echo "selftest: ECO stopped at the missing cell as it should"
  passed=$((passed + 1))
else
  tail -5 "$build/eco_bad_edit/eco.log"
  echo "selftest: FAIL ECO stopped for another reason"
  failed=$((failed + 1))
fi

echo "selftest: routing every net of gcd again"
BAD_INPUT=$routed BAD_OUTPUT=$build/reroute_all.odb openroad -no_init -exit -threads 4 $cases/reroute_all.tcl \
  > "$build/reroute_all.log" 2>&1 || { tail -5 "$build/reroute_all.log"; exit 1; }
dump "$build/reroute_all.odb" "$build/reroute_all.wires"
expect reroute_all "$build/reroute_all.wires" "FAIL, .* kept their wires"

BAD_INPUT=$build/eco/eco.odb BAD_OUTPUT=$build/unwired.odb openroad -no_init -exit -threads 1 $cases/unwired.tcl \
  > "$build/unwired.log" 2>&1 || { tail -5 "$build/unwired.log"; exit 1; }
dump "$build/unwired.odb" "$build/unwired.wires"
expect unwired "$build/unwired.wires" "FAIL, untouched nets without wires"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
