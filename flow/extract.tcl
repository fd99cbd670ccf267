# =====================================================================
# extract.tcl   routed parasitics by OpenRCX, from a DEF
# =====================================================================
#
# Run by openroad, not by the layout tool: openroad -exit flow/extract.tcl
# with EXTRACT_DEF and EXTRACT_SPEF set. The layout tool's own extraction
# reads a wide wire at its drawn width, while OpenRCX takes the kit's
# rules, which hold one width a layer, for every wire: on the top's
# designed clock nets (0.160 um on M6 and M7) the two differ threefold in
# resistance (record Top clock distribution, section 8). Timing that
# decides the clock balance and hold repair is read on this extraction.

source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances of the kit's RC settings; its rules file has none
set tech [ord::get_db_tech]
set rc_file [open $kit_platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "extract.tcl: no cut layer $via in the technology LEF"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract.tcl: no cut resistance in $kit_platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $cuts cut resistances, [file size $::env(EXTRACT_SPEF)] bytes of SPEF"
