# =====================================================================
# eco.tcl   timing repair on the routed layout
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out $::env(LEVEL_DIR)

# ---------------------------------------------------------------------
# Libraries, layout and constraints
# ---------------------------------------------------------------------

define_corners {*}$kit_corners
foreach corner $kit_corners {
  set tag [string tolower $corner]
  foreach lib [concat [set kit_libs_$tag] [set block_libs_$tag]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/7_route.odb
set block [ord::get_db_block]

foreach {name value} $sdc_variables {
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $kit_platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use

if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/repair.tcl
}

# ---------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_platform_dir/rcx_patterns.rules
write_spef $out/7_eco_routed.spef
read_spef $out/7_eco_routed.spef

proc report_slack {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $stage \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
lassign [report_slack routed] setup_slack hold_slack

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Cells keep their place unless the repair sizes or adds them, so only
# the nets on those cells and on cells that legalization moves lose
# their wires.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  global_route -start_incremental

  # Setup with scan_en low, as in the route stage; hold with it free.
  # Hold is repaired only where it misses its margin, since the repair
  # also pads ends that meet it and so gives back the setup just won.
  if {$setup_slack < $eco_setup_margin} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_case_analysis [get_ports scan_en]
  }
  lassign [report_slack "setup repaired"] setup_slack hold_slack
  if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $out/7_eco_congestion.rpt

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $out/7_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
} else {
  puts "eco: slack within the margins, nothing to repair"
}

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

set markers 0
if {[file exists $out/7_eco_drc.rpt]} {
  set report [open $out/7_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $report
}
puts "eco: $markers violations left by the router"

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------

if {$markers > 0} {
  write_db $out/7_eco_failed.odb
  error "$markers routing violations after the ECO ($out/7_eco_drc.rpt)"
}
write_db  $out/7_eco.odb
write_def $out/7_eco.def
