#!/usr/bin/env bash
# Scan shift check
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

for variable in SCAN_SIM OWN_LAYOUT OWN_DIR FINAL_DEF FINAL_NETLIST KIT_MODELS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in "$FINAL_DEF" "$FINAL_NETLIST" $KIT_MODELS; do
  [ -f "$file" ] || fail "$file is missing"
done
work="$OWN_DIR/scan"
mkdir -p "$work"
rm -f "$work/chains.svh" "$work/chains_size.svh"

# Trace the chains in the layout
echo "Tracing the scan chains in $FINAL_DEF"
if ! SCAN_DEF="$FINAL_DEF" SCAN_DIR="$work" $OWN_LAYOUT tests/scan/chains.tcl > "$work/trace.log" 2>&1; then
  grep -E "^FAIL|^Chain|rror" "$work/trace.log" | tail -20
  fail "the chain trace failed (see $work/trace.log)"
fi
grep -E "^Chain|^Scan" "$work/trace.log"
[ -s "$work/chains.svh" ] || fail "the chain trace wrote no table"

# Shift through the netlist
echo "Shifting every chain of $FINAL_NETLIST"
$SCAN_SIM tests/scan/tb_scan_shift.sv $KIT_MODELS "$FINAL_NETLIST" > "$work/shift.log" 2>&1
status=$?
grep -E "^chain|shifts done|^Shifting" "$work/shift.log"
if [ $status -ne 0 ] || ! grep -q "^PASS scan shift" "$work/shift.log"; then
  grep -E "rror|FAIL" "$work/shift.log" | head -20
  fail "the simulation ended with status $status (see $work/shift.log)"
fi
grep "^PASS scan shift" "$work/shift.log"
