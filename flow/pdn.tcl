# Power grid

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip. The core
# has no Metal5 straps because they run parallel to the rails and block the rail vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the macro grid
# The SRAM supplies are vertical Metal4 stripes, so horizontal Metal5 straps at a short
# pitch cross each of them, also the short VDD! and VSS! stripes at the pin edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every macro supply pin
# A pin counts as connected where a Metal4 to Metal5 via of its net lands on one of its shapes.
set via_boxes [dict create]
foreach net_name [list $power_net $ground_net] {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set layers {}
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$via getBottomLayer] getName]
      }
      if {$bottom eq "Metal4"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set via_boxes $net_name $boxes
}
set missing 0
set checked 0
foreach inst_name $macros {
  set inst [$block findInst $inst_name]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} continue
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "Supply pin $inst_name/[$mterm getName] has no net"
      incr missing
      continue
    }
    set hit 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        foreach via [dict get $via_boxes [$net getName]] {
          lassign $via x1 y1 x2 y2
          if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {!$hit} {
      puts "Supply pin $inst_name/[$mterm getName] reaches no strap"
      incr missing
    }
  }
}
puts "Macro supply pins checked: $checked, unconnected: $missing"

# Check the grid
check_power_grid -net $power_net
check_power_grid -net $ground_net

set report [open $build_dir/reports/pdn.txt w]
puts $report "macro supply pins $checked, unconnected $missing"
close $report
if {$missing} {
  error "$missing macro supply pins are not connected to the grid"
}

save_stage pdn
