#!/usr/bin/env bash
# Reset X check
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL X check: $*"
  exit 1
}

for variable in XCHECK_SIM OWN_DIR FINAL_NETLIST KIT_MODELS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in "$FINAL_NETLIST" $KIT_MODELS; do
  [ -f "$file" ] || fail "$file is missing"
done
work="$OWN_DIR/xcheck"
mkdir -p "$work"

# Simulate from an all-unknown start
echo "Simulating $FINAL_NETLIST from an unknown state through the resets"
$XCHECK_SIM tests/xcheck/tb_xcheck.sv $KIT_MODELS "$FINAL_NETLIST" > "$work/xcheck.log" 2>&1
status=$?
grep -E "^\[|: (known|unknown)|at the end" "$work/xcheck.log"
if [ $status -ne 0 ] || ! grep -q "^PASS X check" "$work/xcheck.log"; then
  grep -E "rror|FAIL" "$work/xcheck.log" | head -20
  fail "the simulation ended with status $status (see $work/xcheck.log)"
fi
grep "^PASS X check" "$work/xcheck.log"
