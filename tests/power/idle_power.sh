#!/usr/bin/env bash
# Idle against full-load power check
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL idle power: $*"
  exit 1
}

for variable in WORKLOAD_SIM WORKLOAD_ACTIVITY IDLE_ACTIVITY OWN_LAYOUT OWN_DIR FINAL_DEF FINAL_NETLIST KIT_MODELS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in "$FINAL_DEF" "$FINAL_NETLIST" $KIT_MODELS design.json; do
  [ -f "$file" ] || fail "$file is missing"
done
work="$OWN_DIR/power"
mkdir -p "$work"
rm -f "$work/full.saif" "$work/idle.saif"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json names no bench files"
idle_start_ns=12000
idle_end_ns=32000

# Run the workload on the netlist
echo "Running the workload on $FINAL_NETLIST"
$WORKLOAD_SIM +test=workload $KIT_MODELS "$FINAL_NETLIST" $bench tests/power/workload_end.sv > "$work/workload.log" 2>&1
status=$?
grep -E "FIGURE|BENCH" "$work/workload.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/workload.log"; then
  fail "the workload failed on the netlist with status $status (see $work/workload.log)"
fi
start_ns=$(awk '/^FIGURE workload_window_start_ns/ {print $3}' "$work/workload.log")
end_ns=$(awk '/^FIGURE workload_window_end_ns/ {print $3}' "$work/workload.log")
[ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "the workload printed no measurement window"

# Record the activity of the workload window
echo "Recording the workload activity from $start_ns to $end_ns ns"
$WORKLOAD_ACTIVITY "${start_ns}000" +test=workload +window_end_ns="$end_ns" $KIT_MODELS "$FINAL_NETLIST" $bench \
  tests/power/workload_end.sv > "$work/full.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "workload window ends" "$work/full.log" || [ ! -s "$work/full.saif" ]; then
  fail "the workload activity run failed with status $status (see $work/full.log)"
fi

# Record the activity of the idle block
echo "Recording the idle activity from $idle_start_ns to $idle_end_ns ns"
$IDLE_ACTIVITY "${idle_start_ns}000" +idle_start_ns="$idle_start_ns" +idle_end_ns="$idle_end_ns" tests/power/tb_idle.sv \
  $KIT_MODELS "$FINAL_NETLIST" > "$work/idle.log" 2>&1
status=$?
grep -E "^\[" "$work/idle.log"
if [ $status -ne 0 ] || ! grep -q "^PASS idle power run" "$work/idle.log" || [ ! -s "$work/idle.saif" ]; then
  fail "the idle run failed with status $status (see $work/idle.log)"
fi

# Compare the standard-cell power
echo "Computing the power of $FINAL_DEF"
POWER_DEF="$FINAL_DEF" POWER_SPEF="${FINAL_SPEF:-}" POWER_FULL_SAIF="$work/full.saif" POWER_IDLE_SAIF="$work/idle.saif" \
  POWER_REPORT="$work/idle_power.txt" $OWN_LAYOUT tests/power/power.tcl > "$work/power.log" 2>&1
status=$?
grep -E "^Annotating|^  |^Report" "$work/power.log"
[ -f "$work/idle_power.txt" ] && cat "$work/idle_power.txt"
verdict=$(grep -E "^(PASS|FAIL) idle power" "$work/power.log" | tail -1)
[ -n "$verdict" ] || fail "the power analysis ended with status $status (see $work/power.log)"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
