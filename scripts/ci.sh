#!/usr/bin/env bash
# Checks run at every landing: function of both levels, the lane through global placement, early sign-off of
# both levels, and the floorplan and scan targets. Ends with one line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass: $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL: $name ($((SECONDS - started)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# signoff's verdict is its last line; OPEN and PARTIAL are the passing verdicts of a partial run
signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Fails when the check passes: a check of our own must reject a bad input
must_fail() {
  ! "$@"
}

# The chain check must see a chain that steps between clock trees without its lockup latch
lockup_removed_fails() {
  CASE_IN=build/lane/placed.odb CASE_OUT=$out/lane_no_lockup.odb openroad -no_init -exit tests/cases/lane_lockup_removed.tcl &&
    ! env CHECK_LEVEL=lane CHECK_ODB=$out/lane_no_lockup.odb CHECK_CONFIG=flow/lane/config.mk CHECK_CHAINS=1 \
      openroad -python -exit scripts/check_floorplan.py >"$out/lane_no_lockup.txt" 2>&1 &&
    grep "^FAIL: a lockup latch at every step" "$out/lane_no_lockup.txt"
}

# Function of both levels
step cms-function signoff_step "$out/cms-function.txt" signoff/lucca_cms.toml --only lock,design,bench,mutants,coverage \
  --out "$out/signoff-cms-function" -j 8
# The top as the ECO of eco/ leaves it: the patched RTL and bench
step eco-source make eco-source
step cms-eco-function signoff_step "$out/cms-eco-function.txt" signoff/lucca_cms_eco.toml \
  --only lock,design,bench,mutants,coverage --out "$out/signoff-cms-eco-function" -j 8
step lane-function signoff_step "$out/lane-function.txt" signoff/lucca_lane.toml --only lock,design,bench,mutants,coverage \
  --out "$out/signoff-lane-function" -j 8

# The lane through global placement, then its constraints before routing
step lane-place make lane-place
step lane-early signoff_step "$out/lane-early.txt" signoff/lucca_lane.toml --early build/lane/placed.odb \
  --out "$out/signoff-lane-early"

# The top's synthesized netlist before placement
step cms-synth make cms-synth
step cms-early signoff_step "$out/cms-early.txt" signoff/lucca_cms.toml --early build/cms/synth.v \
  --out "$out/signoff-cms-early"

# Floorplan and scan targets, and the same check on a damaged copy
step lane-floorplan-targets env CHECK_LEVEL=lane CHECK_ODB=build/lane/placed.odb CHECK_CONFIG=flow/lane/config.mk \
  CHECK_CHAINS=1 openroad -python -exit scripts/check_floorplan.py
step lane-floorplan-targets-bad-input must_fail env CHECK_LEVEL=lane CHECK_ODB=build/lane/placed.odb \
  CHECK_CONFIG=tests/cases/bad_lane_config.mk CHECK_CHAINS=1 openroad -python -exit scripts/check_floorplan.py

step lane-lockup-bad-input lockup_removed_fails

# The lane view's input checks as tables over slew, on a small view, and on two bad tables
step view-constraints make view-constraints-cases

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
