#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

out=build/four_state
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "FAIL four-state: no cell models at $cells"; exit 1; }

# Compile the RTL with the project's SRAM models and the kit's cell models
echo "four-state: compiling with Icarus"
iverilog -g2012 -o "$out/sim.vvp" -s fdb_four_state_tb \
  rtl/common/*.sv rtl/bank/*.sv rtl/tree/*.sv rtl/top/*.sv \
  model/sram/*.sv "$cells" tests/fdb_four_state_tb.sv 2>&1 | tee "$out/compile.log"

# Run and demand the closing PASS line
echo "four-state: running"
vvp -n "$out/sim.vvp" | tee "$out/run.log"
grep -q "^PASS four-state reset" "$out/run.log" || { echo "FAIL four-state: no PASS line"; exit 1; }

# Show that the reset release check fails when core_ready is forced high
# across the release
echo "four-state: self-test with core_ready forced high at the release"
vvp -n "$out/sim.vvp" +break_release > "$out/selftest.log" || true
if grep -q "^FAIL reset release" "$out/selftest.log" && ! grep -q "^PASS four-state reset" "$out/selftest.log"; then
  echo "four-state: self-test failed as it should"
else
  echo "FAIL four-state: the reset release check passed a forced core_ready"; exit 1
fi
