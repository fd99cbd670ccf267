# =====================================================================
# pdn.tcl   power grid of the partition and the top
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out $::env(LEVEL_DIR)

read_db $out/1_floorplan.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset {*}$strap_options($layer)
}
foreach connect $core_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ---------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------

foreach macro_grid $macro_grids {
  lassign $macro_grid name cells halo macro_straps connects
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
    -halo $halo
  foreach strap $macro_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq {}} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

file delete -force $out/2_pdn_failed_vias.rpt
pdngen -failed_via_report $out/2_pdn_failed_vias.rpt

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

check_power_grid -net $power_net  -floorplanning -error_file $out/2_pdn_vdd.rpt
check_power_grid -net $ground_net -floorplanning -error_file $out/2_pdn_vss.rpt

# A signal pin whose track a strap of its own layer covers cannot be
# reached along that track, so every pin is held clear of the straps.
set dbu       [$block getDbUnitsPerMicron]
set clearance [expr {round($pin_clearance * $dbu)}]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set span [list [$box yMin] [$box yMax]]
      } else {
        set span [list [$box xMin] [$box xMax]]
      }
      dict lappend pin_boxes [$layer getName] [list [$bterm getName] {*}$span]
    }
  }
}
set crowded {}
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![dict exists $pin_boxes [[$box getTechLayer] getName]]} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      foreach pin [dict get $pin_boxes [[$box getTechLayer] getName]] {
        lassign $pin name pin_low pin_high
        if {$pin_low < $high + $clearance && $pin_high > $low - $clearance} {
          lappend crowded $name
        }
      }
    }
  }
}
if {$crowded ne {}} {
  error "pins on tracks of supply straps: [lrange [lsort -unique $crowded] 0 9]"
}

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------

write_db  $out/2_pdn.odb
write_def $out/2_pdn.def
