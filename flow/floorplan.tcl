# =====================================================================
# floorplan.tcl   outline, macros, pins and keep-outs
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out $::env(LEVEL_DIR)

# ---------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lef $block_lefs {
  read_lef $lef
}
foreach lib [concat $kit_libs_ss $block_libs_ss] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Outline, rows and tracks
# ---------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $kit_platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

# Each entry must match exactly one instance of its master, and every
# block instance must be matched, so that a renamed macro stops the run.
set placed_macros {}
foreach entry $macro_places {
  lassign $entry pattern master x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] instances match"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros [$inst getName]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [lsearch -exact $placed_macros [$inst getName]] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# ---------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_width

foreach box $channel_blockages {
  if {$channel_density > 0} {
    create_blockage -region $box -max_density $channel_density
  } else {
    create_blockage -region $box -soft
  }
}

# Fences hold each unit's registers in its own band; their logic follows
foreach fence $fences {
  lassign $fence name patterns box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name holds no instance"
  }
  puts "fence $name: $members instances"
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Pin source and netlist must name the same ports
set design_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend design_ports [$bterm getName]
  }
}
check_pins $pin_source $pin_edges $design_ports

# Track positions (um) of a layer along an edge that keep clear of the
# supply straps planned on that layer; a strap offset is its centre
proc free_tracks {block layer_name from to straps origin clearance} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set dbu   [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set half [expr {[$layer getWidth] / 2.0 / $dbu}]
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set strap {}
  foreach entry $straps {
    if {[lindex $entry 0] eq $layer_name} {
      set strap $entry
    }
  }
  set free {}
  foreach coord $coords {
    set pos [expr {$coord / double($dbu)}]
    if {$pos < $low || $pos > $high} {
      continue
    }
    if {$strap ne {}} {
      lassign $strap name width spacing pitch offset
      set phase [expr {fmod($pos - $origin - $offset + $width / 2.0, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
      set used [expr {2 * $width + $spacing}]
      if {$phase > $pitch - $half - $clearance
          || $phase < $used + $half + $clearance} {
        continue
      }
    }
    lappend free $pos
  }
  if {$from > $to} {
    set free [lreverse $free]
  }
  return $free
}

set die_width  [lindex $die_area 2]
set die_height [lindex $die_area 3]
foreach edge $pin_edges {
  lassign $edge side layer from to ports
  if {$side eq "north" || $side eq "south"} {
    set origin [lindex $core_area 0]
  } else {
    set origin [lindex $core_area 1]
  }
  set slots [free_tracks $block $layer $from $to $straps $origin $pin_clearance]
  set count [llength $ports]
  if {[llength $slots] < 2 * $count} {
    error "$side edge: [llength $slots] free tracks for $count pins"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {$count == 1 ? 0 : round($i * ([llength $slots] - 1.0) / ($count - 1))}]]
    switch $side {
      west  { set location [list [expr {$pin_depth / 2}] $slot]
              set size [list $pin_depth $width] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $slot]
              set size [list $pin_depth $width] }
      north { set location [list $slot [expr {$die_height - $pin_depth / 2}]]
              set size [list $width $pin_depth] }
      south { set location [list $slot [expr {$pin_depth / 2}]]
              set size [list $width $pin_depth] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer \
      -location $location -pin_size $size
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}
      && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin in the floorplan"
  }
}

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------

report_design_area
write_db  $out/1_floorplan.odb
write_def $out/1_floorplan.def
