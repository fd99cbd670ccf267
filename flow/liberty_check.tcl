# =====================================================================
# liberty_check.tcl   partition pin slack, Liberty view against flat
# =====================================================================

# One session holds one view and one corner. The macro view links the
# top against the partition's hand-off Liberty, the flat view against
# its hand-off netlist and parasitics.
set view   $::env(VIEW)
set corner $::env(CORNER)
set views  $::env(HANDOFF_DIR)
set report $::env(REPORT)

# ---------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------

set handoff_corners $corner
if {$view eq "macro"} {
  set handoff_dir $views
} elseif {$view ne "flat"} {
  error "liberty_check.tcl: VIEW is macro or flat, not $view"
}
source $::env(HANDOFF_LIBRARIES)

if {$view eq "flat"} {
  read_verilog $views/dace_part/dace_part.v
}
read_verilog $views/dace_top/dace_top.v
link_design dace_top

set parts [get_cells -filter "ref_name == dace_part" *]
if {[llength $parts] != 8} {
  error "the top holds [llength $parts] partitions, not 8"
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The hand-off's func constraints, resolved, serve both views. The
# project SDC would take the port budgets from the mean clock arrival of
# every register, which flat timing counts over the partitions' registers
# too, and that moves the budgets of the scan ports by some 20 ps.
read_sdc $views/dace_top/dace_top.func.sdc

# Flat, the SRAMs take the derate of the partition's own constraints,
# which its Liberty view already holds.
if {$view eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

read_spef $views/dace_top/dace_top_$corner.spef
if {$view eq "flat"} {
  foreach part $parts {
    read_spef -path [get_full_name $part] $views/dace_part/dace_part_$corner.spef
  }
}

# ---------------------------------------------------------------------
# Worst path through each group of partition pins
# ---------------------------------------------------------------------

# Setup at SS and hold at FF. scan_en is held at 0 and has no paths.
set path_delay [dict get {SS max TT max FF min} $corner]
set groups {
  grid_in   {grid_in_*}
  soft_in   {soft_in_*}
  bcast     {bcast_*}
  cfg       {cfg_*}
  rst_n     {rst_n}
  grid_out  {grid_out_*}
  est_out   {est_out_*}
  scan      {scan_in* scan_out*}
}

check_setup -verbose
set channel [open $report.partial w]
puts $channel "view $view corner $corner path_delay $path_delay"
foreach {group patterns} $groups {
  set pins [get_pins [lmap pattern $patterns {format {u_part*/%s} $pattern}]]
  set worst {}
  foreach path_end [find_timing_paths -through $pins -path_delay $path_delay \
                      -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                             [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$worst eq {}} {
    puts $channel [format "%-9s %5d %10s" $group [llength $pins] none]
  } else {
    lassign $worst slack from to
    puts $channel [format "%-9s %5d %10.1f %s %s" $group [llength $pins] $slack $from $to]
  }
}
close $channel
file rename -force $report.partial $report

report_checks -path_delay $path_delay -through [get_pins u_part*/*] -group_path_count 5 \
  -format end
