#!/usr/bin/env bash
# Content stamps of the flow
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL content stamps: $*"
  exit 1
}

# Copy the sources without the build
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$work" || fail "cannot copy the sources"
cd "$work" || fail "cannot enter $work"
fake=$work/tests/stamps/fake_stage.sh
steps_run=build/wuppertal_tee/steps_run.txt

# Run the flow with stand-ins and compare the steps that ran with those expected
expect() {
  local what="$1" expected="$2" ran
  shift 2
  rm -f "$steps_run"
  if ! make all THREADS=1 SYNTHESIZE="$fake" LAYOUT="$fake" OPEN_LAYOUT="$fake" GDS_MERGE="$fake" "$@" \
    > make.log 2>&1; then
    tail -20 make.log
    fail "make all failed at the $what"
  fi
  touch "$steps_run"
  ran=$(tr '\n' ' ' < "$steps_run" | sed 's/ $//')
  echo "$what: ran [$ran]"
  [ "$(echo $ran | tr ' ' '\n' | sort)" = "$(echo $expected | tr ' ' '\n' | sort)" ] \
    || fail "$what ran [$ran], expected [$expected]"
}

all_steps="synth floorplan scan pdn place stitch picture trunk cts route eco final gds views_abstract"
all_steps="$all_steps views_netlist views_parasitics views_liberty_slow views_liberty_fast"
all_steps="$all_steps views_constraints_func views_constraints_shift route_picture"
from_cts="cts route eco final gds views_abstract views_netlist views_parasitics views_liberty_slow"
from_cts="$from_cts views_liberty_fast views_constraints_func views_constraints_shift route_picture"

echo "Building the flow with stand-in tools in $work"
expect "first build" "$all_steps"
expect "second build" ""

# Touch every source, then every database
sleep 1
touch rtl/* constraints/* flow/* tools/*
expect "touch on every source" ""
touch build/wuppertal_tee/synth/synth.v build/wuppertal_tee/*.odb build/wuppertal_tee/views/*
expect "touch on every database" ""

# Edit the clock tree script
echo "# edited" >> flow/cts.tcl
expect "edit of the clock tree script" "$from_cts"

# Edit the RTL
echo "// edited" >> rtl/wuppertal_tee.sv
expect "edit of the RTL" "$all_steps"

# Change the engine count
expect "change of NUM_ENGINES" "$all_steps" NUM_ENGINES=8
expect "same NUM_ENGINES again" "" NUM_ENGINES=8

echo "PASS content stamps: a touch rebuilds nothing, an edit rebuilds its stage and every later one"
