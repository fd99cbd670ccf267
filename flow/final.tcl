# =====================================================================
# final.tcl   fill, final views, parasitics and timing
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
read_db $out/7_eco.odb
set block [ord::get_db_block]

foreach {name value} $sdc_variables {
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_platform_dir/setRC.tcl

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

# Metal fill needs the platform's fill rules, which ASAP7 lacks
set fill_rules $kit_platform_dir/fill.json
if {[file exists $fill_rules]} {
  density_fill -rules $fill_rules
}

global_connect

# The router's own check, with the fill in place
detailed_route -check_only -output_drc $out/final_drc.rpt
set markers 0
set report [open $out/final_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $report
if {$markers > 0} {
  write_db $out/final_failed.odb
  error "$markers violations with the fill in place ($out/final_drc.rpt)"
}

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# The kit has one set of extraction rules for every corner
source $::env(FLOW_DIR)/parasitics.tcl
routed_parasitics final $out/final.def

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

report_design_area
report_cell_usage
foreach corner $kit_corners {
  puts "corner $corner"
  report_clock_latency -corner $corner -include_internal_latency -digits 1
  report_clock_skew -corner $corner -include_internal_latency -digits 1
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst slew at a register clock pin, over every corner
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts [format "clock pin slew %.1f" $clock_slew]

report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/final_hold_paths.rpt
report_check_types -max_slew -max_fanout -max_capacitance -violators \
  > $out/final_limits.rpt
