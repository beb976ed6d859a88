# Synthesis of wuppertal_tee

set top $::env(TOP)
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# Read libraries and wire data
# The cell library comes first because it sets the time unit. The SRAM views are the
# kit's, as in the layout.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source $platform_dir/setRC.tcl

# Bar cells
# The plain latch gate has no test enable, so only sg13g2_slgcp_1 may gate clocks.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}
set_thread_count $::env(THREADS)

# Read the design
# Engines stay modules until the flat netlist is written, so that every engine cell
# carries its instance path for the placement regions.
set_keep_hierarchy tee_engine
read_slang -top $top -G NUM_ENGINES=$::env(NUM_ENGINES) {*}$::env(RTL_FILES)

# Set register and gating policy
# Registers stay as written so that the sign-off RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read constraints
set ::synthesis_run 1
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the regional clock gates
# A gate that synthesis could prove always open would be removed without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium -stages $out/stages

# Write results
write_netlist -flat -paths $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
