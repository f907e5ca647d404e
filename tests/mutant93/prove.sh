#!/bin/bash
# Sequential equivalence of the lane's request outputs and mutant 93, on the cone of the issue stage, with scan off
set -u
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
WORK=$(realpath -m "$BUILD/mutant93")
TIMEOUT=${PROOF_TIMEOUT:-1200}
rm -rf "$WORK"
mkdir -p "$WORK/src"

# The mutant: the hash stage loads at every count but 13
sed -e 's/^module lane_issue$/module lane_issue_mutant93/' -e "s/(rot == 4'd13) \& held_valid/(rot != 4'd13) \& held_valid/" \
  rtl/lane_issue.sv > "$WORK/src/lane_issue_mutant93.sv"
if [ "$(diff rtl/lane_issue.sv "$WORK/src/lane_issue_mutant93.sv" | grep -c '^>')" != 2 ]; then
  echo "RESULT FAIL mutant93: the mutant's edits no longer match rtl/lane_issue.sv"
  exit 1
fi

# A load one count early takes the old key when the key arrives at count 12. It must be told apart at the
# request outputs, so that assumptions which rule out every issue cannot pass the proof.
sed -e "s/(rot != 4'd13) \& held_valid/(rot == 4'd12) \& held_valid/" "$WORK/src/lane_issue_mutant93.sv" > "$WORK/src/lane_issue_early.sv"

# Models
RTL="rtl/lucca_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/divider_flop.sv rtl/reset_sync.sv rtl/lane_clocking.sv
     rtl/key_ingress.sv rtl/flow_hash.sv rtl/lane_issue.sv"

write_job() {
  local name=$1 mode=$2 depth=$3 issue=$4 hash=$5 bit=$6 strengthen=$7
  cat > "$WORK/$name.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang $(pwd)/tests/mutant93/cells.v $(for f in $RTL; do echo -n "$(pwd)/$f "; done)$WORK/src/$issue.sv $(pwd)/tests/mutant93/cone.sv --top mutant93_cone
read_verilog -formal -sv $(pwd)/tests/mutant93/cone_clock.sv
chparam -set CHOSEN_HASH $hash -set CHOSEN_BIT $bit -set STRENGTHEN $strengthen mutant93_cone_clock
prep -top mutant93_cone_clock
SBY
}

run_job() {
  timeout "$TIMEOUT" sby -f -d "$WORK/$1" "$WORK/$1.sby" > "$WORK/$1.log" 2>&1
}

started=$(date +%s)

# Wrong variant, by BMC over 45 core cycles without the strengthening
write_job early bmc 90 lane_issue_early 2 7 0
run_job early
if ! grep -q "DONE (FAIL" "$WORK/early.log"; then
  echo "RESULT FAIL mutant93: a hash stage that loads at count 12 was not told apart in 45 core cycles, log in $WORK/early.log"
  exit 1
fi

# Mutant, by k-induction on one request index bit per job. With all bits compared at once, or with the bit
# left to the solver, yices gave no verdict in 20 minutes, since it has to match many XOR trees of the hash
# across cycles. A job runs its base case and its induction at the same time, so jobs run one at a time.
bits=0
for hash in 0 1 2 3 4 5; do
  width=17
  if [ "$hash" -ge 4 ]; then
    width=21
  fi
  for (( bit = 0; bit < width; bit++ )); do
    name=proof_${hash}_${bit}
    write_job "$name" prove 12 lane_issue_mutant93 "$hash" "$bit" 1
    run_job "$name"
    if ! grep -q "DONE (PASS" "$WORK/$name.log"; then
      seconds=$(( $(date +%s) - started ))
      echo "RESULT FAIL mutant93: hash $hash bit $bit, $(grep -m1 -E 'DONE|ERROR|failed assertion' "$WORK/$name.log" || echo "no verdict within $TIMEOUT s") ($seconds s), log in $WORK/$name.log"
      exit 1
    fi
    bits=$(( bits + 1 ))
  done
done

seconds=$(( $(date +%s) - started ))
echo "RESULT PASS mutant93: the request outputs of the issue stage and its mutant agree in every reachable state, all $bits index bits by k-induction, and the early load fails ($seconds s)"
exit 0
