#!/bin/bash
# Rotation rule at the lane pins from any power-up state, with core reset high at the first edge
set -u
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
WORK=$(realpath -m "$BUILD/rotation_power_up")
TIMEOUT=${PROOF_TIMEOUT:-300}
rm -rf "$WORK"
mkdir -p "$WORK"

fail() {
  echo "RESULT FAIL rotation power-up: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# The cone of tests/mutant92 with reset taken as given at the first edge instead of proved from zeros
sed -e 's/^      assert (lane_core_rst);$/      assume (lane_core_rst);/' -e 's/if (lane_edges == 2.d1) begin/if (lane_edges == 2'"'"'d0) begin/' \
  tests/mutant92/cone.sv > "$WORK/cone.sv"
if [ "$(diff tests/mutant92/cone.sv "$WORK/cone.sv" | grep -c '^>')" != 2 ]; then
  fail "the edits no longer match tests/mutant92/cone.sv"
fi

RTL="tests/mutant93/cells.v rtl/clock_mux.sv rtl/divider_flop.sv rtl/reset_sync.sv rtl/cms_clocking.sv rtl/cms_rotation.sv"

# No zinit, so every register starts free; 100 solver steps are 50 core cycles
cat > "$WORK/power_up.sby" <<SBY
[options]
mode bmc
depth 100
multiclock on

[engines]
smtbmc yices

[script]
read_slang $(for f in $RTL; do echo -n "$(pwd)/$f "; done)$WORK/cone.sv --top mutant92_cone
read_verilog -formal -sv $(pwd)/tests/mutant92/cone_clock.sv
chparam -set STRENGTHEN 0 mutant92_cone_clock
prep -top mutant92_cone_clock
SBY

started=$(date +%s)
timeout "$TIMEOUT" sby -f -d "$WORK/power_up" "$WORK/power_up.sby" > "$WORK/power_up.log" 2>&1
seconds=$(( $(date +%s) - started ))
if grep -q "DONE (PASS" "$WORK/power_up.log"; then
  echo "RESULT PASS rotation power-up: no state reached in 50 core cycles breaks the rule at the lane pins ($seconds s)"
  exit 0
fi
if grep -q "DONE (FAIL" "$WORK/power_up.log"; then
  fail "$(grep -m1 -o 'failed assertion .* step [0-9]*' "$WORK/power_up.log") ($seconds s), trace in $WORK/power_up"
fi
fail "$(grep -m1 -E 'DONE|ERROR' "$WORK/power_up.log" || echo "no verdict within $TIMEOUT s") ($seconds s), log in $WORK/power_up.log"
