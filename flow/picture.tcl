# Layout picture

source [file dirname [info script]]/settings.tcl

set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Show cells and macros without rows and signal wires
set options {}
foreach {control value} {
  Nets/Signal false
  Nets/Clock false
  Nets/Power false
  Nets/Ground false
  Layers/Metal1 false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1400 {*}$options $build_dir/$stage.png
puts "Wrote $build_dir/$stage.png"
