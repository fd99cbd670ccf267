# =====================================================================
# handoff_libraries.tcl   ASAP7 RVT and LVT libraries for timing
# =====================================================================
#
# Source from the timer with these variables set beforehand:
#   handoff_corners  SS, TT or FF, or a list of them (default SS TT FF)
#   handoff_dir      hand-off folder, to read the partition's view too
#
# The files are read where the kit installs them. With several corners
# each is defined and read with -corner.

if {[info exists ::env(FLOW_HOME)]} {
  set handoff_kit $::env(FLOW_HOME)/platforms/asap7
} else {
  set handoff_kit /opt/orfs/flow/platforms/asap7
}
if {![info exists handoff_corners]} {
  set handoff_corners {SS TT FF}
}

# Library group and release tag of the kit's NLDM files
set handoff_groups {
  AO      211120
  INVBUF  220122
  OA      211120
  SIMPLE  211120
  SEQ     220123
}

# The SRAM views are typical only, so the same file serves every corner
set handoff_macros {fakeram_256x128 fakeram7_64x256}

if {[llength $handoff_corners] > 1} {
  define_corners {*}$handoff_corners
}

set handoff_libraries {}
foreach corner $handoff_corners {
  if {$corner ni {SS TT FF}} {
    error "handoff_libraries.tcl: corner $corner is not SS, TT or FF"
  }
  set files {}
  foreach flavour {RVT LVT} {
    foreach {group release} $handoff_groups {
      set path $handoff_kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib
      if {![file exists $path]} {
        set path $path.gz
      }
      lappend files $path
    }
  }
  foreach macro $handoff_macros {
    lappend files $handoff_kit/lib/NLDM/$macro.lib
  }
  if {[info exists handoff_dir]} {
    lappend files $handoff_dir/dace_part/dace_part_$corner.lib
  }

  foreach path $files {
    if {![file exists $path]} {
      error "handoff_libraries.tcl: missing $path"
    }
    if {[llength $handoff_corners] > 1} {
      read_liberty -corner $corner $path
    } else {
      read_liberty $path
    }
    lappend handoff_libraries $path
  }
}
