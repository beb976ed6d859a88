#!/usr/bin/env bash
# Regional gate probe
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL gate probe: $*"
  exit 1
}

for variable in GATE_PROBE_SIM OWN_DIR KIT_MODELS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in $(cat tb/files.f) $KIT_MODELS; do
  [ -f "$file" ] || fail "$file is missing"
done
grep -q "tb_gate_probe.sv" tb/files.f || fail "tb/files.f does not bind the gate probe"
work="$OWN_DIR/gates"
mkdir -p "$work"

# Run the gate tests with a probe bound into every regional gate
# The probe reaches inside the design, so the sign-off bench runs these tests without it.
for test in idle control; do
  echo "Simulating +test=$test on the RTL with every regional gate probed"
  $GATE_PROBE_SIM $(cat tb/files.f) $KIT_MODELS +test=$test +gates > "$work/$test.log" 2>&1
  status=$?
  grep -E "probe|gates|BENCH" "$work/$test.log" | tail -4
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/$test.log"; then
    fail "+test=$test ended with status $status (see $work/$test.log)"
  fi
done
echo "PASS gate probe: idle and control with every regional gate probed"
