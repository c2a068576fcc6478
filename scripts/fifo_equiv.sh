#!/usr/bin/env bash
# Queue equivalence against the previous FIFO

set -euo pipefail

usage() {
  echo "usage: $0 [--selftest]"
  exit 2
}

selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1 ;;
    *) usage ;;
  esac
  shift
done

cd "$(dirname "$0")/.."
name=fifo-equiv
[ $selftest -eq 1 ] && name=fifo-equiv-selftest
out=${FIFO_EQUIV_BUILD:-build/fifo_equiv}
seed=${FIFO_EQUIV_SEED:-1}
seconds=${FIFO_EQUIV_SECONDS:-300}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp verilator timeout; do
  command -v "$tool" > /dev/null || { echo "$name: FAIL, $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "$name: FAIL, no cell models at $cells"; exit 1; }

# Cycles per lane of each simulator
# Icarus keeps X apart from 0 and 1 but runs some 2,500 cycles a second with
# five lanes, so it takes the short run. Verilator, which reads every X as 0,
# takes the long one.
declare -A cycles=(
  [icarus]=${FIFO_EQUIV_ICARUS_CYCLES:-40000}
  [verilator]=${FIFO_EQUIV_VERILATOR_CYCLES:-1000000}
)
sources=(tests/fifo_equiv_tb.sv tests/cases/fifo_equiv/fdb_fifo_previous.sv rtl/common/fdb_clock_gate.sv "$cells")

# Compile and run the bench on one copy of the FIFO: case, file, simulator
# Returns 0 on the PASS line, 1 on the FAIL line and 2 where neither was reached.
simulate() {
  local case=$1 rtl=$2 tool=$3
  local work=$out/$case/$tool
  local label="$name: $case: $tool"
  rm -rf "$work"
  mkdir -p "$work"
  if [ ! -f "$rtl" ]; then
    echo "$label: no file $rtl"
    return 2
  fi

  # Compile
  echo "$label: compiling with $rtl"
  local start=$SECONDS
  local status=0
  local -a run
  if [ "$tool" = icarus ]; then
    iverilog -g2012 -s fifo_equiv_tb -o "$work/sim.vvp" "${sources[@]}" "$rtl" \
      > "$work/compile.log" 2>&1 || status=$?
    run=(vvp -n "$work/sim.vvp")
  else
    verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --top-module fifo_equiv_tb \
      -Mdir "$work/obj" -o sim "${sources[@]}" "$rtl" > "$work/compile.log" 2>&1 || status=$?
    run=("$work/obj/sim")
  fi
  if [ $status -ne 0 ] || [ ! -f "${run[-1]}" ]; then
    grep -v "sorry:" "$work/compile.log" | tail -10 || true
    echo "$label: compile error (log in $work/compile.log)"
    return 2
  fi
  echo "$label: compiled in $((SECONDS - start)) s"

  # Run, passing the progress lines through
  start=$SECONDS
  status=0
  timeout "$seconds" "${run[@]}" "+seed=$seed" "+cycles=${cycles[$tool]}" 2>&1 | tee "$work/sim.log" | \
    { grep --line-buffered "fifo-equiv" || true; } | sed -u "s/^fifo-equiv: //; s/^/$label: /" || status=$?
  if [ $status -eq 124 ]; then
    echo "$label: still running after $seconds s"
    return 2
  fi
  echo "$label: simulated in $((SECONDS - start)) s"
  if [ $status -eq 0 ] && grep -q "^PASS fifo-equiv " "$work/sim.log"; then
    return 0
  elif grep -q "^FAIL fifo-equiv [1-9][0-9]* mismatches " "$work/sim.log"; then
    return 1
  fi
  echo "$label: no verdict line, simulator exit $status (log in $work/sim.log)"
  return 2
}

# Break the new FIFO by one edit: case, sed script
mutate() {
  local case=$1 script=$2
  mkdir -p "$out/$case"
  sed "$script" rtl/top/fdb_fifo.sv > "$out/$case/fdb_fifo.sv"
  if cmp -s rtl/top/fdb_fifo.sv "$out/$case/fdb_fifo.sv"; then
    echo "$name: $case: the edit matched no line of rtl/top/fdb_fifo.sv"
    return 1
  fi
}

# Demand a mismatch from every broken copy on both simulators
if [ $selftest -eq 1 ]; then
  declare -A edits=(
    [count_down_reset]="s/count_down <= '1;/count_down <= '0;/"
    [rotate_no_wrap]="s/read_select <= {read_select\[DEPTH-2:0\], read_select\[DEPTH-1\]};/read_select <= {read_select[DEPTH-2:0], 1'b0};/"
    [count_up_stale]="s/count_up   <= count;/count_up   <= count_up;/"
  )
  caught=0
  missed=""
  for case in count_down_reset rotate_no_wrap count_up_stale; do
    made=0
    mutate "$case" "${edits[$case]}" || made=$?
    for tool in icarus verilator; do
      status=2
      if [ $made -eq 0 ]; then
        status=0
        simulate "$case" "$out/$case/fdb_fifo.sv" "$tool" || status=$?
      fi
      if [ $status -eq 1 ]; then
        caught=$((caught + 1))
        echo "$name: $case: $tool: caught"
      else
        missed="$missed $case/$tool"
        echo "$name: $case: $tool: NOT caught"
      fi
    done
  done
  if [ -z "$missed" ]; then
    echo "$name: PASS, all $caught runs of the 3 broken copies fail"
    exit 0
  fi
  echo "$name: FAIL, $caught caught, missed:$missed"
  exit 1
fi

# Compare the new FIFO with the previous one on both simulators
failed=""
for tool in icarus verilator; do
  status=0
  simulate fifo rtl/top/fdb_fifo.sv "$tool" || status=$?
  [ $status -eq 0 ] || failed="$failed $tool"
done
if [ -z "$failed" ]; then
  echo "$name: PASS on icarus and verilator, seed $seed"
  exit 0
fi
echo "$name: FAIL on$failed, seed $seed"
exit 1
