#!/usr/bin/env bash
# Stall counter wrap
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL stall counter wrap: $*"
  exit 1
}

for variable in STALLS_WRAP_SIM OWN_DIR KIT_MODELS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
simulator=${STALLS_WRAP_SIM%% *}
command -v "$simulator" > /dev/null || fail "the simulator ($simulator) is not installed"

# Read the bench from the design description
sources=$(python3 -c "import json; design = json.load(open('design.json')); print(' '.join(design['files'] + design['bench']['files']))") \
  || fail "design.json gives no bench files"
for file in $sources tests/stalls/tb_stalls_wrap.sv $KIT_MODELS; do
  [ -f "$file" ] || fail "$file is missing"
done
work="$OWN_DIR/stalls"
mkdir -p "$work"
log="$work/wrap.log"

# Run the stall test with the counter set just below 2^32
# The preset module reaches inside the design, so the sign-off bench runs +test=stalls without it.
echo "Simulating +test=stalls +wrap on the RTL with the stall counter preset"
timeout --kill-after=10 120 $STALLS_WRAP_SIM $sources tests/stalls/tb_stalls_wrap.sv $KIT_MODELS +test=stalls +wrap > "$log" 2>&1
status=$?
grep -E "counter set|wrap:|ERROR" "$log" | head -4

# Judge the run
last=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "ERROR" "$log"; then
  fail "+test=stalls +wrap ended with status $status, last line \"$last\" (see $log)"
fi
grep -q "stall counter set" "$log" || fail "the preset module did not set the counter (see $log)"
echo "PASS stall counter wrap: OUT_STALLS counted through 2^32"
