# =====================================================================
# place.tcl   global placement, repair and detailed placement
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out $::env(LEVEL_DIR)

foreach lib [concat $kit_libs_ss $block_libs_ss] {
  read_liberty $lib
}
read_db $out/3_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# Each object query of the SDC must find something: a pattern that
# matches nothing would drop its constraint with a warning only.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {$found eq {} && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach {name value} $sdc_variables {
  set ::$name $value
}
read_sdc $::env(SDC)
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
if {$unmatched ne {}} {
  error "SDC queries that match nothing: [join $unmatched {; }]"
}

source $kit_platform_dir/setRC.tcl
set_dont_use $layout_dont_use

# Repair settings of the layout tool's own, where it has any
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/repair.tcl
}

# ---------------------------------------------------------------------
# Checks before placement
# ---------------------------------------------------------------------

check_setup -verbose
if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
  error "constraints leave registers unclocked or clocks unjoined"
}

check_setup -verbose -unconstrained_endpoints > $out/4_unconstrained.rpt
set untimed {}
set report [open $out/4_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend untimed $endpoint
  }
}
close $report
if {$untimed ne {}} {
  error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}

# Macros fixed, in the core, on the manufacturing grid, in their
# orientation and clear of each other
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$inst getOrient] ne $macro_orient} {
    error "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0
        && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on its net, and both nets joined into one grid
global_connect
set power  [$block findNet $power_net]
set ground [$block findNet $ground_net]
set loose  {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" && [$iterm getNet] ne $power)
        || ($type eq "GROUND" && [$iterm getNet] ne $ground)} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$loose ne {}} {
  error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
}
check_power_grid -net $power_net  -floorplanning
check_power_grid -net $ground_net -floorplanning

# ---------------------------------------------------------------------
# Port registers at their pins
# ---------------------------------------------------------------------

# The register behind each data port, or ahead of it, is placed next to
# the port's pin and held there through global placement, because the
# placer otherwise pulls it toward its many loads and the wire to the pin
# then takes most of the port's budget. Partition pins listed in the
# settings are treated alike from outside the partition.

# Point at depth from the nearest edge of a box (a negative depth lies
# outside the box)
proc point_from_edge {x y box depth} {
  lassign $box x0 y0 x1 y1
  set edges [list [expr {$x - $x0}] west [expr {$x1 - $x}] east \
                  [expr {$y - $y0}] south [expr {$y1 - $y}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  switch $edge {
    west  { return [list [expr {$x0 + $depth}] $y] }
    east  { return [list [expr {$x1 - $depth}] $y] }
    south { return [list $x [expr {$y0 + $depth}]] }
    north { return [list $x [expr {$y1 - $depth}]] }
  }
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set depth [expr {round($port_register_depth * $dbu)}]
array unset targets
foreach port [get_ports -quiet $port_register_ports] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  if {[llength $pins] > $port_register_limit} {
    continue
  }
  set pin_box [[$block findBTerm $name] getBBox]
  set point [point_from_edge [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $die_box $depth]
  foreach pin $pins {
    lappend targets([sta::sta_to_db_inst [$pin instance]]) $point
  }
}
set core_box [$block getCoreArea]
foreach entry $port_register_pins {
  lassign $entry pattern side
  foreach block_pin [get_pins $pattern] {
    if {[get_property $block_pin direction] eq "output"} {
      set pins [get_fanout -from $block_pin -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $block_pin -startpoints_only -flat]
    }
    if {[llength $pins] > $port_register_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $block_pin]
    set macro [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    switch $side {
      pin {
        set point [point_from_edge $x $y \
                       [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] -$depth]
      }
      north {
        set point [list $x [expr {[$core_box yMax] - $depth}]]
      }
      south {
        set point [list $x [expr {[$core_box yMin] + $depth}]]
      }
      northeast {
        set point [list [expr {[$core_box xMax] - $depth}] [expr {[$core_box yMax] - $depth}]]
      }
      default {
        error "port_register_pins: $side is not pin, north, south or northeast"
      }
    }
    foreach pin $pins {
      lappend targets([sta::sta_to_db_inst [$pin instance]]) $point
    }
  }
}

# Registers of a unit that serves a group of ports, such as the
# register file at the APB pins, go to the middle of that group
foreach {pattern ports} $unit_anchors {
  set count 0
  set x 0
  set y 0
  foreach port [get_ports $ports] {
    set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr count
  }
  set point [point_from_edge [expr {$x / $count}] [expr {$y / $count}] $die_box $depth]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]
        && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend targets($inst) $point
    }
  }
}

# Free spans of each row: the rows less the cells fixed so far
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] \
                     [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_ys {}
array unset taken
for {set index 0} {$index < [llength $rows]} {incr index} {
  set taken($index) {}
  lappend row_ys [lindex $rows $index 0]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y x0 x1 step orient row_top
    if {$row_y < [$box yMax] && $row_top > [$box yMin]} {
      lappend taken($index) [list [$box xMin] [$box xMax]]
    }
  }
}

# Each register goes to the nearest free span of the rows around its
# target, on the row's sites
set anchored {}
foreach inst [lsort [array names targets]] {
  set x 0
  set y 0
  foreach point $targets($inst) {
    set x [expr {$x + [lindex $point 0] / double([llength $targets($inst)])}]
    set y [expr {$y + [lindex $point 1] / double([llength $targets($inst)])}]
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set near [lsearch -bisect -integer $row_ys [expr {round($y - $height / 2)}]]
  set best {}
  for {set index [expr {max(0, $near - 12)}]} \
      {$index <= min([llength $rows] - 1, $near + 12)} {incr index} {
    lassign [lindex $rows $index] row_y x0 x1 step orient
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    set start $x0
    foreach span [concat [lsort -integer -index 0 $taken($index)] [list [list $x1 $x1]]] {
      lassign $span span_x0 span_x1
      set gap_x1 [expr {min($span_x0, $x1)}]
      if {$gap_x1 - $start >= $width} {
        set cell_x [expr {max($start, min($gap_x1 - $width, round($x - $width / 2)))}]
        set cell_x [expr {$x0 + int(($cell_x - $x0) / $step) * $step}]
        if {$cell_x < $start} {
          incr cell_x $step
        }
        if {$cell_x + $width <= $gap_x1} {
          set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $index $cell_x $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $span_x1)}]
    }
  }
  if {$best eq {}} {
    error "no free site near the pin of [$inst getName]"
  }
  lassign $best cost index cell_x row_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  lappend taken($index) [list $cell_x [expr {$cell_x + $width}]]
  lappend anchored $inst
}
puts "port registers: [llength $anchored] placed at their pins"

# ---------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------

global_placement -timing_driven -density $place_density \
  -random_seed $place_seed

# The inverter that restores a held register's output polarity is moved
# beside it, where the placer may have pulled it toward the far loads.
foreach inst $anchored {
  $inst setPlacementStatus PLACED
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INV} [[$load getMaster] getName]]} {
      $load setLocation {*}[$inst getLocation]
    }
  }
}

# Scan chains are stitched by location
source $scan_stitch

write_db  $out/4_gplace.odb
write_def $out/4_gplace.def

# ---------------------------------------------------------------------
# Repair at the slow corner
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_design

# Setup is repaired in the functional view. With scan_en free, its paths
# to every scan flop and partition pin, which only the 100 MHz shift mode
# uses, would be the worst ends and would stop the repair early.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

write_db      $out/5_dplace.odb
write_def     $out/5_dplace.def
write_verilog $out/5_dplace.v

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_design_area
report_cell_usage
report_worst_slack -max -digits 1

# Functional view, as repaired
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end > $out/5_dplace_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/5_dplace_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/5_dplace_limits.rpt

# ---------------------------------------------------------------------
# Congestion estimate
# ---------------------------------------------------------------------

# The routes serve the report only and are not kept. Their layers time
# the long wires of the top better than the average wire of placement.
global_route -allow_congestion -verbose \
  -congestion_report_file $out/5_dplace_congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end > $out/5_dplace_grt_endpoints.rpt
