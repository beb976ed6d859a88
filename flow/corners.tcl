# Slow and fast corners

proc read_corner_libraries {} {
  global tech_lef cell_lef macro_lefs slow_libs fast_libs
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc load_corner_stage {stage} {
  global build_dir func_sdc platform_dir dont_use_cells
  read_corner_libraries
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  run_hook repair_options
  puts "Loaded stage $stage at the slow and fast corners"
}

# Extract the routed wires as sign-off does
# The extraction runs in OpenROAD on a DEF of the layout at hand and reaches the timer
# through a SPEF file. The layout tool's own extraction read the routed setup slack 1.05 ns
# better than sign-off on one layout, and sign-off's SPEF read in its timer gave sign-off's
# figure exactly.
proc extract_routed {name} {
  global build_dir flow_dir
  set def $build_dir/$name.extract.def
  set spef $build_dir/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(EXTRACTOR) $flow_dir/extract.tcl \
    >@ stdout 2>@ stderr
  file delete $def
  read_spef $spef
}
