#!/bin/bash
# Lane clocking and mutant 109 give equal outputs behind the top's rotation unit, by k-induction from zeros and from ones
set -u
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
WORK=$(realpath -m "$BUILD/mutant109")
TIMEOUT=${PROOF_TIMEOUT:-300}
rm -rf "$WORK"
mkdir -p "$WORK/src"

fail() {
  echo "RESULT FAIL mutant109: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# The mutant: rot_slot[1] stuck at 1 in the arming term
sed -e 's/^module lane_clocking ($/module lane_clocking_mutant109 (/' \
  -e "s/(divider_armed | (rot_slot\[1\] \& rot_slot\[0\]))/(divider_armed | (1'b1 \& rot_slot[0]))/" \
  rtl/lane_clocking.sv > "$WORK/src/lane_clocking_mutant109.sv"
if [ "$(diff rtl/lane_clocking.sv "$WORK/src/lane_clocking_mutant109.sv" | grep -c '^>')" != 2 ]; then
  fail "the mutant's edits no longer match rtl/lane_clocking.sv"
fi

# An arming flop that is always set, as top mutant 6 makes it with its D pin stuck. The bench's sync_align
# run catches that one after scan shift, so the cone must tell it apart as well.
sed -e "s/^  assign divider_arm_level = .*;$/  assign divider_arm_level = 1'b1;/" \
  "$WORK/src/lane_clocking_mutant109.sv" > "$WORK/src/lane_clocking_armed.sv"
if [ "$(diff "$WORK/src/lane_clocking_mutant109.sv" "$WORK/src/lane_clocking_armed.sv" | grep -c '^>')" != 1 ]; then
  fail "the always-armed variant's edit no longer matches rtl/lane_clocking.sv"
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
connections rtl/lucca_lane.sv | sed 's/^/lucca_lane./' > "$WORK/lane_connections.txt"
connections tests/mutant109/cone.sv > "$WORK/cone_connections.txt"

if ! diff <(grep '^u_rotation ' "$WORK/top_connections.txt") <(grep '^u_rotation ' "$WORK/cone_connections.txt") \
  > "$WORK/rotation.diff"; then
  fail "the cone's rotation unit is not wired as in rtl/lucca_cms.sv, see $WORK/rotation.diff"
fi

# Every lane takes the cone's nets at its clocking pins, and the lane hands them straight to u_clocking
for instance in u_design u_mutant u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7; do
  for pair in "core_clk root_clk" "rot_slot rot_lead" "sync_phase sync_phase_lead" "test_mode test_mode" "scan_en scan_en"; do
    echo "$instance $pair"
  done
done > "$WORK/pins_expected.txt"
for pin in core_clk rot_slot sync_phase test_mode scan_en; do
  echo "lucca_lane.u_clocking $pin $pin"
done >> "$WORK/pins_expected.txt"
pattern="^(u_design|u_mutant|u_lane[0-7]|lucca_lane\.u_clocking) (core_clk|rot_slot|sync_phase|test_mode|scan_en) "
if ! diff <(cat "$WORK/cone_connections.txt" "$WORK/top_connections.txt" "$WORK/lane_connections.txt" | grep -E "$pattern" | sort) \
  <(sort "$WORK/pins_expected.txt") > "$WORK/pins.diff"; then
  fail "the lanes' clocking pins are not wired as in the cone, see $WORK/pins.diff"
fi
if grep -nE '^\s*assign\s+(root_clk|rot_lead|sync_phase_lead)\b' rtl/lucca_cms.sv > "$WORK/drivers.txt"; then
  fail "rtl/lucca_cms.sv drives a lane pin net of its own, see $WORK/drivers.txt"
fi

# Models
RTL="tests/mutant93/cells.v rtl/clock_mux.sv rtl/divider_flop.sv rtl/lane_clocking.sv rtl/cms_rotation.sv"

# Every register of the cone is on root_clk, so a solver step is one core cycle and no multiclock is needed
write_job() {
  local name=$1 mode=$2 depth=$3 mutant=$4 start=$5 strengthen=$6
  local initial="zinit -all"
  if [ "$start" = ones ]; then
    initial="setundef -one -init"
  fi
  cat > "$WORK/$name.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_slang $(for f in $RTL; do echo -n "$(pwd)/$f "; done)$WORK/src/$mutant.sv $(pwd)/tests/mutant109/cone.sv --top mutant109_cone -G STRENGTHEN=$strengthen
prep -top mutant109_cone
$initial
SBY
}

run_job() {
  timeout "$TIMEOUT" sby -f -d "$WORK/$1" "$WORK/$1.sby" > "$WORK/$1.log" 2>&1
}

started=$(date +%s)

# Wrong variant, by BMC over 12 core cycles without the strengthening
write_job armed bmc 12 lane_clocking_armed zeros 0
run_job armed
if ! grep -q "DONE (FAIL" "$WORK/armed.log"; then
  fail "the always-armed arming flop was not told apart in 12 core cycles, $(grep -m1 -E 'DONE|ERROR' "$WORK/armed.log" || echo "no verdict within $TIMEOUT s"), log in $WORK/armed.log"
fi

# Mutant, by k-induction from each start. Scan insertion is not in the RTL, so the rotation registers never
# take shifted values here. From a state that shift or power-up can leave in them (a window's load of 0 due
# at count 1), the mutant's pclk differs at the third edge, so the proof holds only from these two starts.
for start in zeros ones; do
  write_job "proof_$start" prove 24 lane_clocking_mutant109 "$start" 1
  run_job "proof_$start"
  if ! grep -q "DONE (PASS" "$WORK/proof_$start.log"; then
    seconds=$(( $(date +%s) - started ))
    fail "start of $start, $(grep -m1 -E 'DONE|ERROR|failed assertion' "$WORK/proof_$start.log" || echo "no verdict within $TIMEOUT s") ($seconds s), log in $WORK/proof_$start.log"
  fi
done

seconds=$(( $(date +%s) - started ))
echo "RESULT PASS mutant109: pclk, rot and align_phase of the lane clocking and mutant 109 agree behind the top's rotation unit with sync, core_rst, test_mode and scan_en free, from a start of zeros and of ones (no shifted state), by k-induction; the always-armed arming flop fails ($seconds s)"
exit 0
