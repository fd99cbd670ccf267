# =====================================================================
# cts.tcl   clock tree, port buffers and timing repair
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
read_db $out/5_dplace.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {name value} $sdc_variables {
  set ::$name $value
}
read_sdc $::env(SDC)

source $kit_platform_dir/setRC.tcl
if {[info exists clock_wire_rc]} {
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_dont_use $layout_dont_use

# Repair settings of the layout tool's own, where it has any
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/repair.tcl
}

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------

# Sign-off wants every data port to meet a buffer and nothing else.
# Clock ports get theirs from the tree.
buffer_ports -inputs -outputs -buffer_cell [lindex $kit_port_driver 0]

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off
# before the tree and given a leaf buffer of their own after it, fed
# like the leaf of the nearest register on the same clock net.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp $sram_masters [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm $sram_clock_pin]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest {}
  foreach iterm [$net getITerms] {
    set register [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $register]
    }
  }
  if {$nearest eq {}} {
    puts "[$inst getName]: no register shares its clock net, so it stays on the tree"
    continue
  }
  $clock_pin disconnect
  lappend sram_clocks [list $clock_pin [lindex $nearest 1] $pin_x $pin_y]
}

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# Where the level has a designed distribution, the tree builder builds
# only the level under its taps and behind the clock gates. The trees
# behind the gates are built in a call of their own: built in one call
# with the taps' trees, the tree behind carrier 1's accumulator gate of
# run t68 took five levels and 189 ps at SS from the gate's output, and
# on its own three levels and 151 ps. That group, the latest without a
# pad, sets the balance's aim for every other group.
proc build_trees {nets} {
  global cts_buffers cts_root_buffer cts_max_skew cts_max_slew cts_useful_skew \
         cts_cluster_size cts_cluster_diameter
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew \
    -useful_skew $cts_useful_skew -may_skew $cts_useful_skew \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$nets
}
if {[info exists clock_distribution_clock]} {
  source $::env(FLOW_DIR)/clock_distribution.tcl
  build_trees [list -clk_nets [concat $clock_leaf_nets $clock_other_nets]]
  if {[llength $clock_gated_nets] > 0} {
    build_trees [list -clk_nets $clock_gated_nets]
  }
} else {
  build_trees {}
}
if {[info exists clock_distribution_clock]} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  clock_balance_estimated
}

set sram_index 0
foreach entry $sram_clocks {
  lassign $entry clock_pin register pin_x pin_y
  set leaf_driver {}
  foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq {} || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    error "the clock of [$register getName] comes from no tree buffer"
  }
  set feed [[$leaf_driver findITerm A] getNet]
  $clock_pin connect $feed
  set sram [$clock_pin getInst]
  insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins "[$sram getName]/$sram_clock_pin"] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
  incr sram_index
  puts "[$sram getName]: leaf buffer fed from [$feed getName], as the leaf of [$register getName]"
}

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------

repair_design

# scan_en and the other large nets must end with a buffer tree
set slew_misses        [sta::max_slew_violation_count]
set fanout_misses      [sta::max_fanout_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_fanout -max_capacitance -violators \
  > $out/6_cts_limits.rpt
if {$slew_misses || $fanout_misses || $capacitance_misses} {
  error "after repair_design: $slew_misses slew, $fanout_misses fanout and\
         $capacitance_misses capacitance misses ($out/6_cts_limits.rpt)"
}

# ---------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------

# Setup is repaired with scan_en held low, since its shift paths would
# stop the repair early; hold is repaired with it free, so that the shift
# paths get their hold buffers too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
if {![info exists tree_hold_repair] || $tree_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------

estimate_parasitics -placement
write_db  $out/6_cts.odb
write_def $out/6_cts.def

# ---------------------------------------------------------------------
# Reports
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
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $out/6_cts_hold_paths.rpt
