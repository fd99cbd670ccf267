# =====================================================================
# abstract.tcl   partition LEF and timing views for the top
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out    $::env(LEVEL_DIR)
set corner $::env(CORNER)
file mkdir $out/abstract

# The views come from the routed layout and its extracted wires once
# they exist, and from the placement before that.
set routed [expr {[file exists $out/final.odb] && [file exists $out/final.spef]}]
set source [expr {$routed ? "$out/final.odb" : "$out/5_dplace.odb"}]

# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

# Every layer that the partition uses is closed over its whole area, so
# the top crosses it on M7 alone and meets it only at its pins.
if {$corner eq {}} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $out/abstract/$::env(LEVEL).lef

# ---------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------

# A session holds one corner only, since with several loaded a view
# takes the slow corner's clock-to-output. The SDC is read without its
# driving cells, which would otherwise be counted into every arc.
} else {
  foreach lib [concat [set kit_libs_[string tolower $corner]] \
                      [set block_libs_[string tolower $corner]]] {
    read_liberty $lib
  }
  read_db $source
  foreach {name value} $sdc_variables {
    set ::$name $value
  }
  set ::PORT_DRIVERS 0
  if {$routed} {
    set ::clock_tree_built 1
  }
  proc set_driving_cell {args} {
    error "the SDC sets a driving cell with PORT_DRIVERS at 0"
  }
  read_sdc $::env(SDC)

  source $kit_platform_dir/setRC.tcl
  if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $out/final.spef
  } else {
    estimate_parasitics -placement
  }

  write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
    $out/abstract/$::env(LEVEL)_$corner.lib
}
