#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each, then our own checks and simulations.
# Both sign-off runs write their figures to runs/signoff.csv. Ends with one line of counts. Outside CI: about six hours on one machine, most of it the top's routes.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-all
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
    tail -n 20 "$out/$name.log"
  fi
}

# Layout of both levels
# The top reads the lane's views only once they exist, so each level is its own make run. The lane's sign-off runs
# beside the top's build, and ends before the top's sign-off, whose levels check reads it.
step lane-build make lane-views
step lane-signoff signoff run signoff/lucca_lane.toml -j 4 --record >"$out/lane-signoff.step" &
lane_signoff=$!
step cms-build make cms-final
# The functional ECO of eco/ on the top's final database, which is the top that is signed off and handed over
step eco-build make eco-synth eco-final
wait $lane_signoff
cat "$out/lane-signoff.step"
if grep -q '^pass: lane-signoff' "$out/lane-signoff.step"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=(lane-signoff)
fi

step cms-signoff signoff run signoff/lucca_cms_eco.toml -j 8 --record

# Own checks of the targets that signoff does not measure, then each on its bad input, on the ECO's top
top=build/eco
step checks make checks VT_STAGE=final LAYERS_STAGE=final PHY_REGISTERS_STAGE=final CHECKS_CMS_BUILD=$top \
  BLOOM_NETLIST=$top/final.v
# The bloom loop's bad inputs are edits of the synthesized netlist, whose flops the seds name
step checks-bad make checks-bad VT_STAGE=final LAYERS_STAGE=final PHY_REGISTERS_STAGE=final CHECKS_CMS_BUILD=$top
# The lane's utilization target holds at placement, ahead of the tree and the hold buffers, which the routed lane has
step lane-floorplan-targets env CHECK_LEVEL=lane CHECK_ODB=build/lane/placed.odb CHECK_CONFIG=flow/lane/config.mk \
  CHECK_CHAINS=1 openroad -python -exit scripts/check_floorplan.py
step cms-floorplan-targets env CHECK_LEVEL=cms CHECK_ODB=$top/final.odb CHECK_CONFIG=flow/cms/config.mk \
  CHECK_CHAINS=1 openroad -python -exit scripts/check_floorplan.py

# Clock trees, flat timing and the cross-ratio table
step clock-report-lane make clock-report-lane CLOCK_STAGE=final
step clock-report-cms make clock-report-cms CLOCK_STAGE=final CLOCK_CMS_DB=$top/final.odb
step clock-report-bad make clock-report-bad CLOCK_STAGE=final CLOCK_CMS_DB=$top/final.odb
step flat-timing make flat-timing
step flat-spef-bad make flat-spef-bad
step cross-ratio-table make cross-ratio-table
step cross-ratio-table-bad make cross-ratio-table-bad

# Netlist simulations, the top's on the ECO's netlist and RTL
top_sim=(CMS_NETLIST=$top/final.v CMS_DESIGN=lucca_cms_eco)
step sim-scan-lane make sim-scan-lane
step sim-scan-cms make sim-scan-cms "${top_sim[@]}"
step sim-scan-bad make sim-scan-bad "${top_sim[@]}"
step sim-dividers make sim-dividers "${top_sim[@]}"
step sim-dividers-bad make sim-dividers-bad "${top_sim[@]}"
step sim-four-state make sim-four-state "${top_sim[@]}"
step sim-four-state-netlist make sim-four-state-netlist "${top_sim[@]}"
step sim-four-state-bad make sim-four-state-bad "${top_sim[@]}"

# Views for chip integration
step handoff make handoff HANDOFF_CMS_BUILD=$top HANDOFF_CMS_CONFIG=signoff/lucca_cms_eco.toml

for level in lucca_lane lucca_cms; do
  echo "$level: $(tail -n 1 "$out/${level#lucca_}-signoff.log")"
done
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
