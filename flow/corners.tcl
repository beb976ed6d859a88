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
  puts "Loaded stage $stage at the slow and fast corners"
}
