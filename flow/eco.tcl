# =====================================================================
# eco.tcl   timing repair on the routed layout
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
read_db $out/7_route.odb
set block [ord::get_db_block]

foreach {name value} $sdc_variables {
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The scan outputs' budget counts from the register nearest the mean
# clock arrival. A session of the top sees its own registers alone, and
# its reference shares more of the clock path with a partition's launch
# than the reference of the flat timing, which is a partition's register:
# on the layout of run t57 the scan outputs of partition 0 read +8.4 ps
# in such a session and -4.1 ps flat. The repair therefore takes their
# budget tighter by the level's margin; the final timing reads the
# constraints as written.
if {[info exists eco_scan_out_margin]} {
  foreach name {core_outside core_scan_budget core_scan_out} {
    if {![info exists ::$name]} {
      error "eco: the constraints set no $name, which the scan outputs' margin needs"
    }
  }
  set_output_delay {*}$::core_outside -max [expr {$::core_scan_budget + $eco_scan_out_margin}] $::core_scan_out
  puts "eco: scan outputs timed $eco_scan_out_margin ps tighter than their budget"
}

source $kit_platform_dir/setRC.tcl
if {[info exists clock_wire_rc]} {
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_dont_use $layout_dont_use

if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/repair.tcl
}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/clock_nets.tcl]} {
  source $::env(LAYOUT_HOOKS)/clock_nets.tcl
} elseif {[info exists clock_route_layers]} {
  error "the designed clock nets need the layout tool's hook that keeps them on $clock_route_layers"
}

# ---------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------

source $::env(FLOW_DIR)/parasitics.tcl
routed_parasitics 7_eco_routed

proc report_slack {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $stage \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
lassign [report_slack routed] setup_slack hold_slack

proc router_markers {path} {
  set markers 0
  if {[file exists $path]} {
    set report [open $path]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^\s*violation type:} $line]} {
        incr markers
      }
    }
    close $report
  }
  return $markers
}

# Hold repair to the margin. The level's hold cells, delay cells that
# the kit's bar on its narrow cells otherwise keeps out, are let in for
# this repair alone, so that setup repair never picks them.
proc repair_hold {} {
  global eco_hold_margin eco_hold_cells layout_dont_use
  if {[info exists eco_hold_cells] && $eco_hold_cells ne {}} {
    unset_dont_use $eco_hold_cells
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[info exists eco_hold_cells] && $eco_hold_cells ne {}} {
    set_dont_use $layout_dont_use
  }
}

# Cell masters and places, to find what a repair changed
proc placed_cells {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placed
}

# Routes again, after a repair inside global_route -start_incremental, the
# nets on cells that were added, sized or moved since PLACED, and NETS
proc eco_reroute {placed nets tag} {
  global out signal_layers
  set block [ord::get_db_block]
  detailed_placement
  if {[info exists ::clock_distribution_clock]} {
    hold_clock_cells
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted $tag"
  global_route -end_incremental -congestion_report_file $out/7_eco_${tag}_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $out/7_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  if {[router_markers $out/7_eco_drc.rpt] > 0} {
    puts "eco: violations after the first call, routing again"
    detailed_route -output_drc $out/7_eco_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
  # What the router leaves is routed once more from new guides, with the
  # wires of the nets that its markers name taken off. A designed clock
  # net among them loses its wide rule: rerouted with it, a tee net of
  # run t52 met itself at 0.160 um on M6 again, and without it routed
  # clean. Sign-off's extraction credits the width nothing.
  for {set round 1} {$round <= 2 && [router_markers $out/7_eco_drc.rpt] > 0} {incr round} {
    set marked [marked_nets $out/7_eco_drc.rpt]
    puts "eco: violations left, [llength $marked] nets routed anew ($round): [lrange $marked 0 9]"
    global_route -start_incremental
    foreach name $marked {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "eco: $name routed without its non-default rule"
      }
    }
    global_route -end_incremental -congestion_report_file $out/7_eco_${tag}_marked_congestion.rpt
    detailed_route -output_drc $out/7_eco_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
}

# Signal nets that the router's markers name
proc marked_nets {path} {
  set nets {}
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $report
  return [lsort -unique $nets]
}

# ---------------------------------------------------------------------
# Clock balance
# ---------------------------------------------------------------------

# A designed distribution is balanced again on the extracted wires, which
# the tree stage could only estimate
set balanced_nets {}
if {[info exists clock_distribution_clock]} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  set balanced_nets [clock_balance_extracted]
  lassign [report_slack "clock balanced"] setup_slack hold_slack
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Cells keep their place unless the repair sizes or adds them, so only
# the nets on those cells and on cells that legalization moves lose
# their wires.
set placed [placed_cells]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $balanced_nets ne {}} {
  global_route -start_incremental

  # Setup with scan_en low, as in the route stage; hold with it free.
  # Hold is repaired only where it misses its margin, since the repair
  # also pads ends that meet it and so gives back the setup just won.
  # Where the layout comes without hold repair, hold goes first, so that
  # the setup repair sees the hold buffers, and is checked once more.
  if {$hold_slack < 0} {
    repair_hold
    lassign [report_slack "hold repaired"] setup_slack hold_slack
  }
  if {$setup_slack < $eco_setup_margin} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_case_analysis [get_ports scan_en]
  }
  lassign [report_slack "setup repaired"] setup_slack hold_slack

  if {$hold_slack < $eco_hold_margin} {
    repair_hold
  }
  eco_reroute $placed $balanced_nets repaired
} else {
  puts "eco: slack within the margins, nothing to repair"
}

# ---------------------------------------------------------------------
# Clock trim
# ---------------------------------------------------------------------

# The pads added above had no extracted wire when they were chosen, so
# the new route is extracted once more and the padded groups are sized
# to their aim, a group that stays late losing a pad. Only the resized
# pads, the nets of removed ones and the cells that legalization moves
# around them are routed again.
if {[info exists clock_distribution_clock]} {
  routed_parasitics 7_eco_trim
  lassign [report_slack "before the clock trim"] setup_slack hold_slack
  set placed [placed_cells]
  lassign [clock_trim_extracted] trimmed trim_nets
  if {$trimmed ne {} || $trim_nets ne {}} {
    global_route -start_incremental
    eco_reroute $placed $trim_nets trimmed
  }
}

# ---------------------------------------------------------------------
# Threshold-voltage recovery
# ---------------------------------------------------------------------

# The repairs pick the faster flavour wherever it gains a few ps, also on
# paths that end with far more slack than they need. Each such cell of
# the data paths is given its twin in the slower flavour, whose outline
# and pins are the same, so no cell moves and no wire changes; the timer
# keeps the extracted wires of a cell that it replaces. Cells are taken
# in steps of the setup slack at their outputs (for a register, at its
# data input too), from the most, with scan_en held low as in the setup
# repair; a cell is swapped where the step's slack is still there after
# the steps before, and every swap that leaves less than the level's
# floor is taken back, round by round. Cells on clock nets keep their
# flavour. The hold check below extracts the layout again and repairs
# what the swaps leave short. On a trial layout after run t68, 18,455 of
# 23,223 cells were swapped, setup stayed at +10.9 ps, and the top's own
# power fell from 40.09 to 39.51 mW (the timer on the trial's netlist
# and extraction, with the activity of run t68's sign-off).

# The least setup slack at the named pins, in ps
proc worst_output {pins} {
  set worst 1e9
  foreach name $pins {
    set slack [get_property [get_pins $name] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Takes swaps back from CELLS (name, master, twin, pins) where their
# pins have less than FLOOR ps. The cells of a path that ends short share
# its slack, so every other one of them goes back in a round, until none
# is short. Returns the cells kept and those taken back.
proc take_back {cells floor step} {
  set back {}
  set now $cells
  for {set round 1} {$round <= 30} {incr round} {
    set short {}
    set kept {}
    foreach c $now {
      if {[worst_output [lindex $c 3]] < $floor} {
        lappend short $c
      } else {
        lappend kept $c
      }
    }
    if {$short eq {}} {
      return [list $now $back]
    }
    set index 0
    foreach c $short {
      if {$index % 2 == 0 || [llength $short] == 1} {
        replace_cell [lindex $c 0] [lindex [get_lib_cells */[lindex $c 1]] 0]
        lappend back $c
      } else {
        lappend kept $c
      }
      incr index
    }
    set now $kept
  }
  error "vt recovery: swaps still short of $floor ps after 30 rounds (step $step)"
}

# Swaps to the flavour TO each data-path cell whose master ends in FROM,
# by the STEPS of slack, keeping FLOOR ps; returns the swapped cells
proc vt_recovery {from to steps floor} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_en]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regsub $from $master $to twin]
        || [regexp {^(ICG|HB|DECAP|TAPCELL|FILLER)} $master]} {
      continue
    }
    # A cell is timed at its outputs and at the drivers of its inputs, a
    # register at its data input too; any other cell on a clock net
    # stays as it is.
    set register [regexp {^(DFF|SDF)} $master]
    set clock 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set type [$net getSigType]
      set pin [[$iterm getMTerm] getName]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {$type ne "SIGNAL"} {
        if {$register && $pin eq "CLK"} {
          continue
        }
        set clock 1
        break
      }
      if {[$iterm isOutputSignal] || ($register && $pin eq "D")} {
        lappend outputs [$inst getName]/$pin
      }
      # a new input capacitance moves the paths through its driver too
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend outputs [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
      }
    }
    if {$clock || $outputs eq {}} {
      continue
    }
    lappend candidates [list [$inst getName] $master $twin $outputs]
  }
  set swapped {}
  set rest $candidates
  foreach step $steps {
    set now {}
    set left {}
    foreach c $rest {
      if {[worst_output [lindex $c 3]] >= $step} {
        lappend now $c
      } else {
        lappend left $c
      }
    }
    foreach c $now {
      replace_cell [lindex $c 0] [lindex [get_lib_cells */[lindex $c 2]] 0]
    }
    lassign [take_back $now $floor $step] now back
    lappend swapped {*}$now
    set rest [concat $left $back]
    puts "vt recovery: step $step ps, [llength $now] swapped, [llength $back] taken back"
  }
  lassign [take_back $swapped $floor last] swapped back
  puts "vt recovery: [llength $back] more taken back after the last step"
  puts [format "vt recovery: %d of %d cells swapped, worst setup %.1f ps" [llength $swapped] \
    [llength $candidates] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  unset_case_analysis [get_ports scan_en]
  return [lmap c $swapped {lindex $c 0}]
}

if {[info exists eco_vt_steps]} {
  set recovered [vt_recovery $eco_vt_from $eco_vt_to $eco_vt_steps $eco_vt_floor]
  lassign [report_slack "after the threshold-voltage recovery"] setup_slack hold_slack
}

# ---------------------------------------------------------------------
# Hold check
# ---------------------------------------------------------------------

# The last route is extracted once more. Where its hold is under the
# floor, or a pin breaks a slew or capacitance limit on this extraction,
# hold is repaired to the margin and the limits by the design repair, and
# the changed nets are routed again, at most eco_hold_rounds times; what
# then remains stops the stage.
#
# The clock trim moves the groups' arrivals after the setup repair, so the
# first check also repairs setup where it is short. On the top of run t67
# the trim left an input port register at -14.3 ps behind three hold
# cells, with 76 ps of hold slack at FF; sizing them down met both.
if {[info exists eco_hold_floor]} {
  for {set round 1} {1} {incr round} {
    routed_parasitics 7_eco_check
    lassign [report_slack "checked ($round)"] setup_slack hold_slack
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $limits slew and capacitance violations ($round)"
    set setup_short [expr {$round == 1 && $setup_slack < 0}]
    if {$hold_slack >= $eco_hold_floor && $limits == 0 && !$setup_short} {
      break
    }
    if {$round > $eco_hold_rounds} {
      error [format "eco: hold %.1f ps and %d limit violations after %d rounds, against a floor of %.1f ps" \
        $hold_slack $limits $eco_hold_rounds $eco_hold_floor]
    }
    set placed [placed_cells]
    global_route -start_incremental
    if {$setup_short} {
      set_case_analysis 0 [get_ports scan_en]
      repair_timing -setup -setup_margin $eco_setup_margin
      unset_case_analysis [get_ports scan_en]
      lassign [report_slack "setup repaired ($round)"] setup_slack hold_slack
    }
    if {$limits > 0} {
      report_check_types -max_slew -max_capacitance -violators
      repair_design
    }
    if {$hold_slack < $eco_hold_floor} {
      repair_hold
    }
    lassign [report_slack "repaired ($round)"] setup_slack hold_slack
    eco_reroute $placed {} check_$round
  }
}

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

set markers [router_markers $out/7_eco_drc.rpt]
puts "eco: $markers violations left by the router"

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------

if {$markers > 0} {
  write_db $out/7_eco_failed.odb
  error "$markers routing violations after the ECO ($out/7_eco_drc.rpt)"
}
write_db  $out/7_eco.odb
write_def $out/7_eco.def
