# =====================================================================
# abstract.tcl   partition LEF and timing views for the top
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out    $::env(LEVEL_DIR)
set corner $::env(CORNER)
file mkdir $out/abstract

# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

# Every layer that the partition uses is closed over its whole area, so
# the top crosses it on M7 alone and meets it only at its pins.
if {$corner eq {}} {
  read_db $out/5_dplace.odb
  write_abstract_lef -bloat_occupied_layers $out/abstract/$::env(LEVEL).lef

# ---------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------

# A session holds one corner only. The SDC is read without its driving
# cells, which would otherwise be counted into every arc of the view.
} else {
  foreach lib [set kit_libs_[string tolower $corner]] {
    read_liberty $lib
  }
  read_db $out/5_dplace.odb
  foreach {name value} $sdc_variables {
    set ::$name $value
  }
  set ::PORT_DRIVERS 0
  read_sdc $::env(SDC)
  source $kit_platform_dir/setRC.tcl
  estimate_parasitics -placement

  write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
    $out/abstract/$::env(LEVEL)_$corner.lib
}
