#!/usr/bin/env bash
# Stand-in for the flow's tools
set -u

# Name the step by its log, as the Makefile writes it
step=synth
while [ $# -gt 0 ]; do
  case "$1" in
    -log) step=$(basename "$2" .log); shift ;;
    flow/gds.py) step=gds ;;
  esac
  shift
done

# Write the output of the step from the hash of its stamp
top=$(basename "$BUILD_DIR")
views=$BUILD_DIR/views
case "$step" in
  synth) output=$OUT_DIR/synth.v ;;
  picture) output=$BUILD_DIR/stitch.png ;;
  route_picture) output=$BUILD_DIR/final.png ;;
  gds) output=$BUILD_DIR/final.gds ;;
  views_abstract) output=$views/$top.lef ;;
  views_netlist) output=$views/$top.v ;;
  views_parasitics) output=$views/$top.spef ;;
  views_liberty_*) output=$views/${top}_${step#views_liberty_}.lib ;;
  views_constraints_*) output=$views/${top}_${step#views_constraints_}.sdc ;;
  check_floorplan | clock_report) exit 0 ;;
  *) output=$BUILD_DIR/$step.odb ;;
esac

# Without a stamp, as under date rules, the output changes on every run.
stamp=$BUILD_DIR/stamps/$step.sha256
mkdir -p "$(dirname "$output")"
if [ -f "$stamp" ]; then
  sha256sum < "$stamp" > "$output"
else
  echo "$step $(date +%s%N)" > "$output"
fi
# The extraction also writes a copy for each corner
if [ "$step" = views_parasitics ]; then
  for corner in slow fast; do
    { cat "$output"; echo "$corner"; } > "$views/${top}_$corner.spef"
  done
fi
echo "$step" >> "$BUILD_DIR/steps_run.txt"
