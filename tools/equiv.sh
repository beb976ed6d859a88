#!/usr/bin/env bash
# Equivalence of the last netlist
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL equivalence: $*"
  exit 1
}

for variable in TOP NUM_ENGINES RTL_FILES MACROS NETLIST STAGES EQUIV_DIR THREADS WALL_S PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in "$NETLIST" $RTL_FILES; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -f "$STAGES/hints.lec" ] || fail "the synthesis stages in $STAGES are missing"
command -v gatesyn >/dev/null 2>&1 || fail "gatesyn is not installed"
command -v eqcheck >/dev/null 2>&1 || fail "eqcheck is not installed"

# Pick the slow-corner libraries as synthesis does
platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
libraries="$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $MACROS; do
  if [ -f "$FLOW_HOME/platforms/ihp-sg13g2/lef/$macro.lef" ]; then
    libraries="$libraries $platform_lib/${macro}_slow_1p08V_125C.lib"
  else
    libraries="$libraries $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
  fi
done
for file in $libraries; do
  [ -f "$file" ] || fail "$file is missing"
done

# Work in the real folder with the inputs one level below
# eqcheck refuses a path through a symbolic link and inputs in its working folder.
mkdir -p "$EQUIV_DIR/inputs"
work=$(realpath "$EQUIV_DIR")
netlist=$(realpath "$NETLIST")
stages=$(realpath "$STAGES")
cd "$work" || fail "cannot enter $work"
rm -rf inputs/* job.yaml reference.log eqcheck.out eqcheck.log report.json verdict.txt

# Write the reference without the scan outputs
echo "Writing the reference of $TOP from the RTL"
lib_options=""
for file in $libraries; do
  lib_options="$lib_options --lib $file"
done
if ! gatesyn ref --top "$TOP" -G NUM_ENGINES="$NUM_ENGINES" $lib_options --remove-port scan_out \
  --threads "$THREADS" --findings inputs/findings.txt -o inputs/ref.v $RTL_FILES > reference.log 2>&1; then
  grep -E "rror|stop" reference.log | head -20
  fail "the reference was not written (see $work/reference.log)"
fi

# Copy the netlist without the scan outputs
# The chains are stitched in the layout and the RTL ties scan_out low, so the port
# becomes an inner wire of the copy. Fill and antenna cells stay, because eqcheck
# drops cells without outputs and lets off cells that only load a net.
echo "Copying $netlist without its scan outputs"
sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
  -e 's/^\( *\)scan_in,$/\1scan_in);/' -e '/^ *scan_out);$/d' "$netlist" > inputs/net.v
[ "$(grep -c '^ *wire \[15:0\] scan_out;' inputs/net.v)" -eq 1 ] || fail "no scan_out port in $netlist"
grep -q '^ *scan_in);' inputs/net.v || fail "the port list of $netlist does not end in scan_in, scan_out"
cp -r "$stages" inputs/stages

# Write the job
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
  # Every power-up of the netlist must act as one of the RTL, which has no reset values to hold it to.
  echo "mode: replace"
  echo "golden_x: free"
  # The reference is written in word-level cells.
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'aclk', 'rx0_clk', 'rx1_clk']"
  # Four clocks need the control rule off.
  echo "control_rule: off"
  # Only the functional mode is compared.
  echo "constants: {scan_en: 0, scan_mode: 0}"
  # Synthesis turns the register enables into clock gates.
  echo "clock_gates: as_enables"
  echo "hints: ['inputs/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $THREADS"
  echo "budget_wall_s: $WALL_S"
} > job.yaml

# Prove the netlist equal to the reference
# With the control rule off, glitches on clocks and resets are not judged here.
echo "Proving $netlist against the RTL on $THREADS threads, at most $WALL_S s"
start=$SECONDS
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -E "Found difference|suspect:|Verdict:" eqcheck.out | sed 's/^.*\[eqcheck\] //'
grep "Verdict:" eqcheck.out | sed 's/^.*\[eqcheck\] //' > verdict.txt
echo "eqcheck ended with exit $status after $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  [ -s verdict.txt ] || tail -20 eqcheck.out
  fail "exit $status, where only 0 passes (see $work/eqcheck.out)"
fi
grep -q "^Verdict: EQUIVALENT (exit 0)" verdict.txt || fail "no verdict of equivalence in $work/eqcheck.out"
echo "PASS equivalence: $(basename "$netlist") equals the RTL"
