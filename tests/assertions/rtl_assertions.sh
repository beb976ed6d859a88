#!/usr/bin/env bash
# RTL assertions in the bench runs
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL RTL assertions: $*"
  exit 1
}

for variable in ASSERTION_BUILD ASSERTION_SIM ASSERTION_FAILURE ASSERTION_RUN_SECONDS OWN_DIR KIT_MODELS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
simulator=${ASSERTION_SIM%% *}
command -v "$simulator" > /dev/null || fail "the simulator ($simulator) is not installed"

# Read the bench from the design description
design() {
  python3 -c "import json; design = json.load(open('design.json')); bench = design['bench']; $1"
}
sources=$(design "print(' '.join(['-I ' + d for d in design['inc'] + bench['inc']] + design['files'] + bench['files']))") \
  || fail "design.json gives no bench files"
period=$(design "print(design['clocks'][0]['period_ns'])") || fail "design.json gives no clock period"
plusargs=$(design "print('\\n'.join(bench['plusargs']))") || fail "design.json gives no bench runs"
mapfile -t runs <<< "$plusargs"
[ -n "$plusargs" ] || fail "design.json lists no bench run"
for file in $sources $KIT_MODELS; do
  case "$file" in -I) continue ;; esac
  [ -f "$file" ] || [ -d "$file" ] || fail "$file is missing"
done
work="$OWN_DIR/assertions"
rm -rf "$work"
mkdir -p "$work"
sources="$sources tests/assertions/assertions_after_reset.sv $KIT_MODELS"

# Build the bench once
echo "Building the bench on the RTL with assertions enabled"
timeout "$ASSERTION_RUN_SECONDS" $ASSERTION_BUILD $sources > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -iE "error" "$work/build.log" | head -20
  [ $status -eq 124 ] && fail "the build took more than $ASSERTION_RUN_SECONDS s (see $work/build.log)"
  fail "the bench did not build, status $status (see $work/build.log)"
fi

# Run every bench test with the core clock period
failed=()
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$work/$name.log"
  echo "[$number/${#runs[@]}] Simulating $run +period_ns=$period"
  start=$(date +%s.%N)
  timeout --kill-after=10 "$ASSERTION_RUN_SECONDS" $ASSERTION_SIM $sources $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  assertions=$(grep -cE "$ASSERTION_FAILURE" "$log")
  last=$(tail -n 1 "$log")

  # Judge the run
  reason=""
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    reason="no end within $ASSERTION_RUN_SECONDS s"
  elif [ "$assertions" -gt 0 ]; then
    reason="$assertions failed assertions or errors"
  elif grep -q "BENCH FAIL" "$log"; then
    reason="BENCH FAIL"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="last line is not BENCH PASS"
  elif [ $status -ne 0 ]; then
    reason="status $status"
  fi
  if [ -z "$reason" ]; then
    printf "  BENCH PASS, no failed assertion, %.1f s\n" "$seconds"
  else
    printf "  FAIL: %s, status %d, last line \"%s\", %.1f s\n" "$reason" "$status" "$last" "$seconds"
    grep --no-group-separator -E -A1 "$ASSERTION_FAILURE" "$log" | head -4
    grep "ERROR" "$log" | grep -vE "$ASSERTION_FAILURE" | head -2
    failed+=("$run")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#runs[@]} runs failed: ${failed[*]} (logs in $work)"
fi
echo "PASS RTL assertions: ${#runs[@]} runs, every assertion held"
