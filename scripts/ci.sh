#!/usr/bin/env bash
# Landing checks
# Three lanes run side by side, since none reads another's results: the
# function checks, the partitions through placement, and the top through
# placement on budget abstracts. Each lane runs its steps in order and stops
# at none; every step's output goes to its own log, printed at the end.
set -uo pipefail

mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.log

# Run one step of a lane and record its verdict
step() {
  local lane="$1" name="$2"
  shift 2
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "$name passed $((SECONDS - start))" >>"build/ci/$lane.result"
  else
    echo "$name FAILED $((SECONDS - start))" >>"build/ci/$lane.result"
  fi
}

# Require a verdict line from signoff, since it exits 0 on PARTIAL
signoff_verdict() {
  local log="build/ci/$1.log"
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

lane_function() {
  step function function signoff run signoff/crinoid_fdb.toml -j 6 --only lock,design,bench,mutants,coverage,faults --out build/ci/function_run
  step function four_state bash scripts/four_state.sh
  step function handshake_sweep bash scripts/handshake_sweep.sh
  step function handshake_sweep_selftest bash scripts/handshake_sweep.sh --selftest
  step function fifo_equiv make fifo-equiv
  step function fifo_equiv_selftest make fifo-equiv-selftest
  step function bank_bench signoff run signoff/fdb_bank.toml -j 2 --only design,bench --out build/ci/bank_bench_run
  step function tree_bench signoff run signoff/fdb_tree.toml -j 2 --only design,bench --out build/ci/tree_bench_run
  step function fres_valid_cone make fres-valid-cone
  step function fres_valid_cone_selftest make fres-valid-cone-selftest
  step function short_edges_selftest make short-edges-selftest
}

lane_partitions() {
  step partitions bank_place make bank-place
  step partitions bank_targets make bank-check
  step partitions bank_early signoff run signoff/fdb_bank.toml --early build/fdb_bank/3_3_place.odb
  step partitions tree_place make tree-place
  step partitions tree_early signoff run signoff/fdb_tree.toml --early build/fdb_tree/3_3_place.odb
  step partitions bank_spare_bits make bank-spare-bits
  step partitions bank_spare_bits_selftest make bank-spare-bits-selftest
}

lane_top() {
  step top top_place make top-place TOP_PARTITION_VIEWS=budget
  step top top_targets make check-top TOP_PARTITION_VIEWS=budget
  step top top_targets_selftest make check-top-selftest TOP_PARTITION_VIEWS=budget
  step top top_early make top-early TOP_PARTITION_VIEWS=budget
}

echo "ci: lanes function, partitions and top started"
lane_function &
lane_partitions &
lane_top &
wait

# A signoff step passes only with a verdict line in its log
for name in function bank_bench tree_bench bank_early tree_early; do
  for lane in function partitions; do
    result="build/ci/$lane.result"
    [ -f "$result" ] || continue
    if grep -q "^$name passed" "$result" && ! signoff_verdict "$name"; then
      sed -i "s/^$name passed/$name FAILED/" "$result"
      echo "ci: $name printed no SIGNOFF verdict line"
    fi
  done
done

passed=0
failed=0
failures=""
expected="function four_state handshake_sweep handshake_sweep_selftest fifo_equiv fifo_equiv_selftest bank_bench tree_bench fres_valid_cone fres_valid_cone_selftest short_edges_selftest bank_place bank_targets bank_early tree_place tree_early bank_spare_bits bank_spare_bits_selftest top_place top_targets top_targets_selftest top_early"
for name in $expected; do
  log="build/ci/$name.log"
  echo "ci: ===== $name ====="
  [ -f "$log" ] && tail -n 40 "$log"
  line=$(cat build/ci/*.result 2>/dev/null | grep "^$name " || true)
  if [ -z "$line" ]; then
    echo "ci: step $name gave no result"
    failed=$((failed + 1)); failures="$failures $name"
  elif [ "$(echo "$line" | cut -d' ' -f2)" = passed ]; then
    echo "ci: step $name passed in $(echo "$line" | cut -d' ' -f3) s"
    passed=$((passed + 1))
  else
    echo "ci: step $name FAILED after $(echo "$line" | cut -d' ' -f3) s"
    failed=$((failed + 1)); failures="$failures $name"
  fi
done

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
