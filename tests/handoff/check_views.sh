#!/usr/bin/env bash
# Hand-off view read-back
set -u
cd "$(dirname "$0")/../.."

for variable in BUILD_DIR PDK_ROOT FLOW_HOME TOP RTL_FILES OPEN_LAYOUT TIMER TIMING_TOLERANCE; do
  if [ -z "${!variable:-}" ]; then
    echo "FAIL hand-off check: $variable is not set"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

views="$BUILD_DIR/views"
work="$BUILD_DIR/handoff_check"
rm -rf "$work"
mkdir -p "$work"
export HANDOFF_WORK="$work"
passed=0
failed=0

judge() {
  local name="$1"
  local status="$2"
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Run one session and show its verdict lines
session() {
  local name="$1"
  shift
  echo "Reading $name"
  env HANDOFF_NAME="$name" "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|NOTE|Crossing|Pins|Supply|Cells|Clocks|Model) " "$work/$name.log" | grep -v "^PASS $name\$"
  if [ $status -eq 0 ] && grep -q "^FAIL" "$work/$name.log"; then
    status=1
  fi

  # A constraint that matches nothing is only a warning in the timer
  if grep -q "^Reading constraints" "$work/$name.log"; then
    local warnings
    warnings=$(sed -n '/^Reading constraints/,/^Constraints read/p' "$work/$name.log" | grep -E "Warning|Error")
    if [ -n "$warnings" ]; then
      echo "$warnings" | head -10
      echo "FAIL $name: $(echo "$warnings" | wc -l) warnings or errors while reading the constraints"
      status=1
    fi
  fi
  if [ $status -eq 0 ] && ! grep -q "^PASS $name\$" "$work/$name.log"; then
    echo "FAIL $name: the session gave no verdict"
    status=1
  fi
  judge "$name" $status
}

# Check that every view is there
echo "Looking for the views of $TOP in $views"
missing=0
for file in "$views/$TOP.lef" "$views/$TOP.v" "$views/${TOP}_power.v" \
  "$views/${TOP}_slow.lib" "$views/${TOP}_fast.lib" "$views/$TOP.spef" \
  "$views/${TOP}_slow.spef" "$views/${TOP}_fast.spef" \
  "$views/${TOP}_func.sdc" "$views/${TOP}_shift.sdc" "$BUILD_DIR/final.def"; do
  if [ ! -s "$file" ]; then
    echo "missing or empty: $file"
    missing=$((missing + 1))
  fi
done
judge files $missing > "$work/files.log"
cat "$work/files.log"

# List the ports of the RTL
echo "Listing the ports of the RTL"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
{
  echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  for lib in "$kit"/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --allow-use-before-declare --ignore-assertions --top $TOP $RTL_FILES"
  echo "splitnets -ports $TOP"
  echo "tee -q -o $work/inputs.txt select -list $TOP/i:*"
  echo "tee -q -o $work/outputs.txt select -list $TOP/o:*"
} > "$work/ports.ys"
yosys -q -s "$work/ports.ys" > "$work/ports.log" 2>&1
status=$?
{
  sed -n "s|^$TOP/|input |p" "$work/inputs.txt"
  sed -n "s|^$TOP/|output |p" "$work/outputs.txt"
} > "$work/rtl_ports.txt" 2>> "$work/ports.log"
count=$(wc -l < "$work/rtl_ports.txt")
echo "Ports of the RTL: $count bits"
[ $status -eq 0 ] && [ "$count" -gt 0 ]
judge ports $?
export HANDOFF_PORTS="$work/rtl_ports.txt"

# Read the abstract as the chip's floorplan does
session abstract env HANDOFF_LEF="$views/$TOP.lef" HANDOFF_DEF="$BUILD_DIR/final.def" \
  $OPEN_LAYOUT tests/handoff/abstract.tcl

# Link both netlists and read each mode's constraints
session netlist env HANDOFF_NETLIST="$views/$TOP.v" $TIMER tests/handoff/netlist.tcl
session netlist_power env HANDOFF_NETLIST="$views/${TOP}_power.v" HANDOFF_SUPPLIES=1 \
  $TIMER tests/handoff/netlist.tcl
for mode in func shift; do
  session "constraints_$mode" env HANDOFF_NETLIST="$views/$TOP.v" HANDOFF_MODE=$mode \
    HANDOFF_SDC="$views/${TOP}_$mode.sdc" $TIMER tests/handoff/netlist.tcl
done

# Compare each corner's model with the routed timing
for corner in slow fast; do
  session "model_$corner" env CORNER=$corner HANDOFF_LIB="$views/${TOP}_$corner.lib" \
    HANDOFF_SDC="$views/${TOP}_func.sdc" $TIMER tests/handoff/model_timing.tcl
  session "routed_$corner" env CORNER=$corner HANDOFF_SPEF="$views/${TOP}_$corner.spef" \
    $OPEN_LAYOUT tests/handoff/routed_timing.tcl
  echo "Comparing the $corner model with the routed timing"
  python3 tests/handoff/compare_timing.py "$work/routed_$corner.log" "$work/model_$corner.log" \
    "$TIMING_TOLERANCE" > "$work/compare_$corner.log" 2>&1
  status=$?
  cat "$work/compare_$corner.log"
  judge "compare_$corner" $status
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
