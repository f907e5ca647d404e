#!/bin/bash
# Sequential equivalence of the lane and its mutant 93 at the request indices, with scan off
set -u
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
WORK=$(realpath -m "$BUILD/mutant93")
TIMEOUT=${PROOF_TIMEOUT:-1800}
rm -rf "$WORK"
mkdir -p "$WORK/src"

# The mutant: the hash stage loads at every count but 13
sed -e 's/^module lane_issue$/module lane_issue_mutant93/' -e "s/(rot == 4'd13) \& held_valid/(rot != 4'd13) \& held_valid/" \
  rtl/lane_issue.sv > "$WORK/src/lane_issue_mutant93.sv"
sed -e 's/^module lucca_lane$/module lucca_lane_mutant93/' -e 's/^  lane_issue u_issue (/  lane_issue_mutant93 u_issue (/' \
  rtl/lucca_lane.sv > "$WORK/src/lucca_lane_mutant93.sv"
if cmp -s rtl/lane_issue.sv "$WORK/src/lane_issue_mutant93.sv" || [ "$(diff rtl/lane_issue.sv "$WORK/src/lane_issue_mutant93.sv" | grep -c '^>')" != 2 ] \
  || [ "$(diff rtl/lucca_lane.sv "$WORK/src/lucca_lane_mutant93.sv" | grep -c '^>')" != 2 ]; then
  echo "RESULT FAIL mutant93: the mutant's edits no longer match rtl/lane_issue.sv or rtl/lucca_lane.sv"
  exit 1
fi

RTL=$(python3 -c "import json; print(' '.join(json.load(open('designs/lucca_lane.json'))['files']))")
cat > "$WORK/mutant93.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
read_slang tests/mutant93/cells.v $RTL src/lane_issue_mutant93.sv src/lucca_lane_mutant93.sv
read_verilog -formal -sv tests/mutant93/miter.sv
prep -top mutant93_miter
setundef -zero -init
SBY
# files are named relative to the work folder
sed -i -e "s# rtl/# $(pwd)/rtl/#g" -e "s# tests/# $(pwd)/tests/#g" -e "s# src/# $WORK/src/#g" "$WORK/mutant93.sby"

# A load one count early takes the old key and must fail within a rotation after the hold of core reset,
# so that assumptions which rule out every issue cannot pass the proof
sed -e "s/(rot != 4'd13) \& held_valid/(rot == 4'd12) \& held_valid/" "$WORK/src/lane_issue_mutant93.sv" > "$WORK/src/lane_issue_early.sv"
sed -e 's/^mode prove/mode bmc\ndepth 90/' -e 's/^abc pdr/smtbmc yices/' -e "s#$WORK/src/lane_issue_mutant93.sv#$WORK/src/lane_issue_early.sv#" \
  "$WORK/mutant93.sby" > "$WORK/early.sby"

started=$(date +%s)
timeout "$TIMEOUT" sby -f -d "$WORK/early" "$WORK/early.sby" > "$WORK/early.log" 2>&1
if ! grep -q "DONE (FAIL" "$WORK/early.log"; then
  echo "RESULT FAIL mutant93: a hash stage that loads at count 12 was not told apart in 45 core cycles, log in $WORK/early.log"
  exit 1
fi
timeout "$TIMEOUT" sby -f -d "$WORK/proof" "$WORK/mutant93.sby" > "$WORK/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$WORK/sby.log"; then
  echo "RESULT PASS mutant93: the request indices of the lane and its mutant agree in every reachable state ($seconds s)"
  exit 0
fi
echo "RESULT FAIL mutant93: $(grep -m1 -E 'DONE|ERROR|Assert failed' "$WORK/sby.log" || echo "no verdict within $TIMEOUT s") ($seconds s), log in $WORK/sby.log"
exit 1
