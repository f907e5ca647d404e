#!/bin/bash
# Rotation count and align event at the lane pins, from the top's rotation unit, against the lane assumptions of mutant 93
set -u
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
WORK=$(realpath -m "$BUILD/mutant92")
TIMEOUT=${PROOF_TIMEOUT:-300}
rm -rf "$WORK"
mkdir -p "$WORK/src"

fail() {
  echo "RESULT FAIL mutant92: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Mutant 92 is the lane's mutant 93, in lane 5
if ! sed -n 34p rtl/lane_issue.sv | grep -qF "assign hash_load = (rot == 4'd13) & held_valid;"; then
  fail "line 34 of rtl/lane_issue.sv is no longer the hash stage's load at count 13"
fi

# Top wiring
connections() {
  awk '/^  [a-z_0-9]+ u_[a-z_0-9]+ \($/ { instance = $2; next }
       /^  \);/ { instance = "" }
       instance != "" && /^ *\.[a-z_0-9]+ *\(.*\),?$/ {
         port = $1; sub(/^\./, "", port)
         net = $0; sub(/^[^(]*\(/, "", net); sub(/\),?$/, "", net)
         print instance, port, net
       }' "$1"
}

connections rtl/lucca_cms.sv > "$WORK/top_connections.txt"
connections tests/mutant92/cone.sv > "$WORK/cone_connections.txt"

if ! diff <(grep -E '^u_(clocking|rotation) ' "$WORK/top_connections.txt") "$WORK/cone_connections.txt" > "$WORK/wiring.diff"; then
  fail "the cone's clocking and rotation units are not wired as in rtl/lucca_cms.sv, see $WORK/wiring.diff"
fi

# Every lane takes the same four nets, so one lane port stands for all eight
for lane in 0 1 2 3 4 5 6 7; do
  printf 'u_lane%s %s\n' "$lane" "core_clk root_clk" "$lane" "core_rst core_rst" "$lane" "sync_phase sync_phase_lead" \
    "$lane" "rot_slot rot_lead" "$lane" "test_mode test_mode" "$lane" "scan_en scan_en"
done > "$WORK/lane_expected.txt"
if ! diff <(grep -E '^u_lane[0-9]+ (core_clk|core_rst|sync_phase|rot_slot|test_mode|scan_en) ' "$WORK/top_connections.txt") \
  "$WORK/lane_expected.txt" > "$WORK/lanes.diff"; then
  fail "the lanes' clock, reset, rotation or test pins have changed in rtl/lucca_cms.sv, see $WORK/lanes.diff"
fi
if grep -nE '^\s*assign\s+(root_clk|core_rst|rot_lead|sync_phase_lead)\b' rtl/lucca_cms.sv > "$WORK/drivers.txt"; then
  fail "rtl/lucca_cms.sv drives a lane pin net of its own, see $WORK/drivers.txt"
fi

# Wrong rotation units. One ends a window a cycle early, which puts a jump to 0 after a pulse that agrees
# with the count. The other keeps holding at 3 mod 4 after a misaligned pulse's window has ended.
sed "s/assign load_zero = (window_remaining == 5'd3) \& ~align_now;/assign load_zero = (window_remaining == 5'd4) \& ~align_now;/" \
  rtl/cms_rotation.sv > "$WORK/src/cms_rotation_early.sv"
sed "s/if (stopping \&\& rot_lead\[1:0\] == 2'd3) begin/if ((stopping || holding) \&\& rot_lead[1:0] == 2'd3) begin/" \
  rtl/cms_rotation.sv > "$WORK/src/cms_rotation_stale.sv"
for variant in early stale; do
  if [ "$(diff rtl/cms_rotation.sv "$WORK/src/cms_rotation_$variant.sv" | grep -c '^>')" != 1 ]; then
    fail "the $variant variant's edit no longer matches rtl/cms_rotation.sv"
  fi
done

# Models
RTL="tests/mutant93/cells.v rtl/clock_mux.sv rtl/divider_flop.sv rtl/reset_sync.sv rtl/cms_clocking.sv"

# The start is all zeros, as in the mutants check. From any other power-up state a window can end with a load
# of 0 that a pulse in agreement with the count has displaced, and core reset does not stop it.
write_job() {
  local name=$1 mode=$2 depth=$3 rotation=$4 strengthen=$5
  cat > "$WORK/$name.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang $(for f in $RTL; do echo -n "$(pwd)/$f "; done)$rotation $(pwd)/tests/mutant92/cone.sv --top mutant92_cone
read_verilog -formal -sv $(pwd)/tests/mutant92/cone_clock.sv
chparam -set STRENGTHEN $strengthen mutant92_cone_clock
prep -top mutant92_cone_clock
zinit -all
SBY
}

run_job() {
  timeout "$TIMEOUT" sby -f -d "$WORK/$1" "$WORK/$1.sby" > "$WORK/$1.log" 2>&1
}

started=$(date +%s)

# Wrong variants, by BMC over 45 core cycles without the strengthening
for variant in early stale; do
  write_job "$variant" bmc 90 "$WORK/src/cms_rotation_$variant.sv" 0
  run_job "$variant"
  if ! grep -q "DONE (FAIL" "$WORK/$variant.log"; then
    fail "the $variant rotation unit was not caught in 45 core cycles, $(grep -m1 -E 'DONE|ERROR' "$WORK/$variant.log" || echo "no verdict within $TIMEOUT s"), log in $WORK/$variant.log"
  fi
done

# Rotation unit as written, by k-induction
write_job proof prove 8 "$(pwd)/rtl/cms_rotation.sv" 1
run_job proof
seconds=$(( $(date +%s) - started ))
if ! grep -q "DONE (PASS" "$WORK/proof.log"; then
  fail "$(grep -m1 -E 'DONE|ERROR|failed assertion' "$WORK/proof.log" || echo "no verdict within $TIMEOUT s") ($seconds s), log in $WORK/proof.log"
fi

echo "RESULT PASS mutant92: from a start of zeros, every lane's rot_slot pin (rot_lead) advances by one each core cycle while its sync_phase pin (sync_phase_lead) is low, and core_rst is high in cycle 1, by k-induction; the early and stale rotation units fail ($seconds s)"
exit 0
