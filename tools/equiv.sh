#!/usr/bin/env bash
# Equivalence of the last netlist
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL equivalence: $*"
  exit 1
}

for variable in TOP NUM_ENGINES RTL_FILES MACROS STITCHED NETLIST STAGES EQUIV_DIR EQUIV_JOBS THREADS WALL_S PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for job in $EQUIV_JOBS; do
  case "$job" in
    rtl | layout | final) ;;
    *) fail "unknown job $job (rtl, layout, final)" ;;
  esac
done
needed="$STITCHED"
case " $EQUIV_JOBS " in *" rtl "* | *" final "*) needed="$needed $RTL_FILES $STAGES/hints.lec" ;; esac
case " $EQUIV_JOBS " in *" layout "*) needed="$needed $NETLIST" ;; esac
for file in $needed; do
  [ -f "$file" ] || fail "$file is missing"
done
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

# Work in real folders with the inputs one level below
# eqcheck refuses a path through a symbolic link and inputs in its working folder.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
stitched=$(realpath "$STITCHED")
cd "$work" || fail "cannot enter $work"
rm -rf inputs job.yaml eqcheck.out eqcheck.log report.json reference.log verdict.txt
liberty_list="[$(printf "'%s', " $libraries | sed 's/, $//')]"

# Run one job and keep its verdict
prove() {
  local name="$1"
  local what="$2"
  local start=$SECONDS
  local status
  echo "Proving $what on $THREADS threads, at most $WALL_S s"
  (cd "$work/$name" && eqcheck --config job.yaml > eqcheck.out 2>&1)
  status=$?
  grep -E "Found difference|suspect:|Verdict:" "$work/$name/eqcheck.out" | sed 's/^.*\[eqcheck\] //'
  grep "Verdict:" "$work/$name/eqcheck.out" | sed 's/^.*\[eqcheck\] //' > "$work/$name/verdict.txt"
  echo "eqcheck ended with exit $status after $((SECONDS - start)) s"
  if [ $status -ne 0 ]; then
    [ -s "$work/$name/verdict.txt" ] || tail -20 "$work/$name/eqcheck.out"
    fail "$name: exit $status, where only 0 passes (see $work/$name/eqcheck.out)"
  fi
  grep -q "^Verdict: EQUIVALENT (exit 0)" "$work/$name/verdict.txt" || fail "$name: no verdict of equivalence in $work/$name/eqcheck.out"
}

# Prove the stitched netlist equal to the RTL, then the last netlist equal to the stitched one
# With the control rule off, glitches on clocks and resets are not judged here.
for job in $EQUIV_JOBS; do
  rm -rf "$job"
  mkdir -p "$job/inputs"
  if [ "$job" = rtl ] || [ "$job" = final ]; then
    # The final job proves the last netlist itself against the RTL, as after an ECO
    source_netlist=$stitched
    [ "$job" = final ] && source_netlist=$(realpath "$NETLIST")
    # Write the reference without the scan outputs
    echo "Writing the reference of $TOP from the RTL"
    lib_options=""
    for file in $libraries; do
      lib_options="$lib_options --lib $file"
    done
    if ! gatesyn ref --top "$TOP" -G NUM_ENGINES="$NUM_ENGINES" $lib_options --remove-port scan_out \
      --threads "$THREADS" --findings $job/inputs/findings.txt -o $job/inputs/ref.v $RTL_FILES > $job/reference.log 2>&1; then
      grep -E "rror|stop" $job/reference.log | head -20
      fail "the reference was not written (see $work/$job/reference.log)"
    fi

    # Copy the stitched netlist without the scan outputs
    # The chains are stitched in the layout and the RTL ties scan_out low, so the port
    # becomes an inner wire of the copy.
    echo "Copying $source_netlist without its scan outputs"
    sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
      -e 's/^\( *\)scan_in,$/\1scan_in);/' -e '/^ *scan_out);$/d' "$source_netlist" > $job/inputs/net.v
    [ "$(grep -c '^ *wire \[15:0\] scan_out;' $job/inputs/net.v)" -eq 1 ] || fail "no scan_out port in $source_netlist"
    grep -q '^ *scan_in);' $job/inputs/net.v || fail "the port list of $source_netlist does not end in scan_in, scan_out"
    cp -r "$(realpath "$STAGES")" $job/inputs/stages

    # Write the job of the RTL against the stitched netlist
    {
      echo "input_paths:"
      echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
      echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
      echo "verilog_design1_top: '$TOP'"
      echo "verilog_design2_top: '$TOP'"
      echo "liberty_files: $liberty_list"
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
      # The clock trunk copies clock gates for their sinks.
      [ "$job" = final ] && echo "cloned_gates: allow"
      echo "report_json: 'report.json'"
      echo "log_file: 'eqcheck.log'"
      echo "threads: $THREADS"
      echo "budget_wall_s: $WALL_S"
    } > $job/job.yaml
    prove $job "$(basename "$source_netlist") against the RTL"
  else
    # Write the job of the stitched netlist against the last one
    # Fill and antenna cells stay in the last netlist, because eqcheck drops cells without
    # outputs and lets off cells that only load a net.
    cp "$stitched" layout/inputs/stitched.v
    cp "$(realpath "$NETLIST")" layout/inputs/net.v
    if [ "${HOLD_SCAN:-0}" = 1 ]; then
      # With scan held off the scan outputs are not compared: they become inner wires of
      # both copies, as the first job does with the netlist.
      for copy in layout/inputs/stitched.v layout/inputs/net.v; do
        sed -i -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
          -e 's/^\( *\)scan_in,$/\1scan_in);/' -e '/^ *scan_out);$/d' $copy
        [ "$(grep -c '^ *wire \[15:0\] scan_out;' $copy)" -eq 1 ] || fail "no scan_out port in $copy"
      done
    fi
    {
      echo "input_paths: ['inputs/stitched.v', 'inputs/net.v']"
      echo "verilog_design1_top: '$TOP'"
      echo "verilog_design2_top: '$TOP'"
      echo "liberty_files: $liberty_list"
      # The layout keeps every register and its name, so registers pair one to one.
      echo "registers: paired"
      # The clock trunk copies clock gates for their sinks.
      echo "cloned_gates: allow"
      echo "clock_gates: as_enables"
      echo "clock: ['core_clk', 'aclk', 'rx0_clk', 'rx1_clk']"
      echo "control_rule: off"
      # An ECO's proof compares the functional mode alone (HOLD_SCAN=1).
      [ "${HOLD_SCAN:-0}" = 1 ] && echo "constants: {scan_en: 0, scan_mode: 0}"
      echo "report_json: 'report.json'"
      echo "log_file: 'eqcheck.log'"
      echo "threads: $THREADS"
      echo "budget_wall_s: $WALL_S"
    } > layout/job.yaml
    prove layout "$(basename "$NETLIST") against $(basename "$stitched"), register by register"
  fi
done
case "$EQUIV_JOBS" in
  final) echo "PASS equivalence: $(basename "$NETLIST") equals the RTL" ;;
  *rtl*layout*) echo "PASS equivalence: $(basename "$NETLIST") equals $(basename "$stitched"), which equals the RTL" ;;
  *rtl*) echo "PASS equivalence: $(basename "$stitched") equals the RTL" ;;
  *) echo "PASS equivalence: $(basename "$NETLIST") equals $(basename "$stitched")" ;;
esac
