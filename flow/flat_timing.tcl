# =====================================================================
# flat_timing.tcl   timing of the top with the partitions flattened
# =====================================================================

# One session holds one mode and one corner, so that no corner takes
# another's delays.
source $::env(KIT_TCL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set top    $::env(TOP_DIR)
set part   $::env(PART_DIR)
set report $::env(REPORT)

foreach lib [concat [set kit_libs_[string tolower $corner]] $kit_macro_libs] {
  read_liberty $lib
}
read_verilog $part/final.v
read_verilog $top/final.v
link_design dace_top

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# The wires are read before the constraints, as sign-off reads them: the
# port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Chosen on unwired
# arrivals, the reference of run t57 was a register 70 ps earlier than
# sign-off's, and the scan outputs read -2.9 ps where sign-off read
# +69.3 ps.

read_spef $top/final.spef
foreach inst [get_cells -filter "ref_name == dace_part" *] {
  read_spef -path [get_full_name $inst] $part/final.spef
}
if {[llength [get_cells -filter "ref_name == dace_part" *]] != 8} {
  error "the top holds [llength [get_cells -filter {ref_name == dace_part} *]] partitions, not 8"
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The top's constraints after the tree: the port budgets count from the
# mean arrival of the propagated clocks, which now include the
# partitions' own trees.
set ::clock_tree_built 1
set ::MODE             $mode
set ::SCAN_EN_FREE     0
set ::PORT_DRIVERS     1
read_sdc constraints/dace_top.sdc

# The SRAMs have a typical view alone, so they take the wider derate that
# the partition's own constraints give them.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

check_setup -verbose
# The timer's figures are in seconds
set channel [open $report w]
puts $channel "mode $mode corner $corner"
puts $channel [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $channel [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $channel

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
