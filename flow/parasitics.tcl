# =====================================================================
# parasitics.tcl   routed parasitics for the timer
# =====================================================================
#
# routed_parasitics NAME extracts the routed layout into OUT/NAME.spef
# and reads it for every corner. With routed_extraction set to openrcx
# in the level's settings, the layout goes to OpenRCX (flow/extract.tcl,
# run by openroad) as OUT/NAME.def, since the layout tool's own
# extraction reads wide wires at their drawn width and OpenRCX, with the
# kit's rules, at the width of the rules (record Top clock distribution,
# section 8). Otherwise the layout tool extracts with the same rules.

proc routed_parasitics {name {def {}}} {
  global kit_platform_dir routed_extraction out
  set spef $out/$name.spef
  if {[info exists routed_extraction] && $routed_extraction eq "openrcx"} {
    if {$def eq {}} {
      set def $out/$name.def
      write_def $def
    }
    set log $out/$name.extract.log
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec openroad -no_init -threads 1 -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} message]} {
      error "routed_parasitics: OpenRCX failed on $def, see $log: $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
      error "routed_parasitics: OpenRCX wrote no SPEF for $def, see $log"
    }
    puts "parasitics: $name by OpenRCX ([file size $spef] bytes)"
  } elseif {![info exists routed_extraction] || $routed_extraction eq "layout"} {
    extract_parasitics -ext_model_file $kit_platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "parasitics: $name by the layout tool"
  } else {
    error "routed_parasitics: routed_extraction is openrcx or layout, not $routed_extraction"
  }
  read_spef $spef
}
