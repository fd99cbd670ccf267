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

# ---------------------------------------------------------------------
# Checks before placement
# ---------------------------------------------------------------------

check_setup -verbose
if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
  error "constraints leave registers unclocked or clocks unjoined"
}

# Until a stitch script exists, the ports listed in unstitched_ports may
# stay untimed: the partitions' views give their chain outputs no arc.
check_setup -verbose -unconstrained_endpoints > $out/4_unconstrained.rpt
set waived [expr {[file exists $scan_stitch] ? {} : $unstitched_ports}]
set untimed {}
set report [open $out/4_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    set excused 0
    foreach pattern $waived {
      if {[string match $pattern $endpoint]} {
        set excused 1
      }
    }
    if {!$excused} {
      lappend untimed $endpoint
    }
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
# Global placement
# ---------------------------------------------------------------------

global_placement -timing_driven -density $place_density \
  -random_seed $place_seed

# Scan chains are stitched by location here, once a stitch script exists
if {[file exists $scan_stitch]} {
  source $scan_stitch
}

write_db  $out/4_gplace.odb
write_def $out/4_gplace.def

# ---------------------------------------------------------------------
# Repair at the slow corner
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_design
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

# Functional view: scan_en held low, as the functional mode holds it
set_case_analysis 0 [get_ports scan_en]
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
