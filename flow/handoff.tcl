# =====================================================================
# handoff.tcl   hand-off views of one level from its final layout
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set level  $::env(LEVEL)
set source $::env(SOURCE_DIR)
set out    $::env(OUT_DIR)
set view   $::env(VIEW)
set corner $::env(CORNER)
file mkdir $out

# ---------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------

# The hand-off's own library set-up is used, and must load exactly the
# cell libraries that the layout was built with.
if {$view in {spef lib sdc}} {
  set handoff_corners $corner
  if {$level eq "dace_top"} {
    set handoff_dir [file dirname $out]
  }
  source $::env(HANDOFF_LIBRARIES)

  set loaded {}
  foreach path $handoff_libraries {
    if {![string match */dace_part_*.lib $path]} {
      lappend loaded [file tail [regsub {\.gz$} $path {}]]
    }
  }
  set expected [lmap path [set kit_libs_[string tolower $corner]] {file tail $path}]
  set missing {}
  foreach name $expected {
    if {$name ni $loaded} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $loaded {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "hand-off libraries of $corner differ from the layout's:\
           missing {$missing}, extra {$extra}"
  }
}

read_db $source/final.odb

# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

# Supply metal above the last signal layer (M8 at the top) is added to
# the supply pins, and the supply wires are then dropped from the
# session, so that the abstract closes M1 up to the last signal layer
# only and leaves the upper grid to the pins.
if {$view eq "lef"} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set last_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [lindex [$net getBTerms] 0]
    set pinned {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pinned [[$box getTechLayer] getName]
      }
    }

    set upper {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [$sbox getTechLayer]
        if {[$layer getRoutingLevel] > $last_signal} {
          lappend upper $sbox
        }
      }
    }
    if {[llength $upper] == 0} continue

    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach sbox $upper {
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni $pinned} {
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

# ---------------------------------------------------------------------
# Parasitics of one corner
# ---------------------------------------------------------------------

# The kit's rules hold one model for every corner, yet the result moves
# slightly with the libraries loaded, so each corner is extracted with
# its own alone. The layout's final.spef, extracted with all three
# loaded (last FF), equals the FF file.
#
# A level whose routed layout is extracted by OpenRCX (routed_extraction)
# hands off that extraction, which is sign-off's, of its final DEF: one
# model for every corner, so each corner's file is the same extraction.
} elseif {$view eq "spef"} {
  if {[info exists routed_extraction] && $routed_extraction eq "openrcx"} {
    set ::env(EXTRACT_DEF)  $source/final.def
    set ::env(EXTRACT_SPEF) $out/${level}_$corner.spef
    set log $out/${level}_$corner.extract.log
    if {[catch {exec openroad -no_init -threads 1 -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} message]} {
      file delete -force $out/${level}_$corner.spef
      error "handoff.tcl: OpenRCX failed on $source/final.def, see $log: $message"
    }
    file delete -force $log
  } else {
    source $kit_platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $kit_platform_dir/rcx_patterns.rules
    write_spef $out/${level}_$corner.spef
  }

# ---------------------------------------------------------------------
# Timing model of one corner
# ---------------------------------------------------------------------

# One corner a session, since with several loaded the fast model takes
# the slow clock-to-output. The SDC is read without its driving cells,
# which would otherwise be counted into every arc.
} elseif {$view eq "lib"} {
  foreach {name value} $sdc_variables {
    set ::$name $value
  }
  set ::PORT_DRIVERS     0
  set ::clock_tree_built 1
  proc set_driving_cell {args} {
    error "the SDC sets a driving cell with PORT_DRIVERS at 0"
  }
  read_sdc constraints/$level.sdc
  source $kit_platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $out/${level}_$corner.spef

  write_timing_model -library_name ${level}_$corner -cell_name $level \
    $out/${level}_$corner.lib

# ---------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------

# Fill, decap and tap cells are the masters with supply pins alone
} elseif {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $out/${level}_physical.v
  write_verilog -remove_cells $physical $out/$level.v

# ---------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------

# Written with the SDC's own defaults, scan_en held for the mode and the
# inputs driven. The port budgets' reference pins are picked at SS.
} elseif {$view eq "sdc"} {
  set ::MODE             $::env(MODE)
  set ::SCAN_EN_FREE     0
  set ::PORT_DRIVERS     1
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  source $kit_platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $out/${level}_$corner.spef

  write_sdc $out/$level.$::env(MODE).sdc

} else {
  error "handoff.tcl: VIEW is lef, spef, lib, netlist or sdc, not $view"
}
