# =====================================================================
# power_recovery.tcl   smaller repair buffers where setup has slack
# =====================================================================
#
# The buffers and inverters that setup and design repair put on long
# nets draw most of the top's own power. Each one whose output has more
# setup slack than power_recovery_slack is given the next smaller cell of
# its kind and threshold voltage, all at once; the timer then reads the
# whole design again, and a cell goes back to its size where a path
# through it falls under the setup margin or its pins break a slew or
# capacitance limit. The worst path may then lose up to
# power_recovery_give ps through neighbours whose edges change, but not go
# under zero. Cells of the clock network and hold buffers are left as they
# are.

# Buffer and inverter ladders of the libraries, smallest first, without
# the barred cells
proc recovery_ladders {} {
  global power_recovery_kinds
  set ladders {}
  foreach kind $power_recovery_kinds {
    set cells {}
    foreach cell [get_lib_cells */${kind}x*] {
      if {[get_property $cell dont_use]} {
        continue
      }
      set name [get_name $cell]
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
    }
    foreach vt {R L} {
      set rung {}
      foreach name $cells {
        if {[string match *_$vt $name]} {
          set master [[ord::get_db] findMaster $name]
          lappend rung [list $name [expr {[$master getWidth] * [$master getHeight]}]]
        }
      }
      set rung [lmap entry [lsort -real -index 1 [lsort -dictionary -index 0 $rung]] {lindex $entry 0}]
      dict set ladders ${kind}_$vt $rung
    }
  }
  return $ladders
}

# A new size through the timer, which keeps the net's extracted wires;
# a master swapped in the database alone left nets of run t56 without
# their parasitics, so that hold read 10 ps worse with every cell back
proc resize_cell {name cell} {
  replace_cell $name [lindex [get_lib_cells */$cell] 0]
}

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc limit_violation_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Pins that break a slew or capacitance limit, read off the timer's report
proc limit_violators {} {
  global out
  set path $out/power_recovery_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $path
  set names {}
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  close $report
  return $names
}

proc recover_power_by_size {margin} {
  global power_recovery_slack power_recovery_names power_recovery_give
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set ladders [recovery_ladders]
  set_case_analysis 0 [get_ports scan_en]
  set slack_limit [expr {$power_recovery_slack * 1e-12}]
  set violators_before [limit_violation_count]
  set margin [expr {min($margin, [sta::worst_slack_cmd max] * 1e12)}]

  # All at once, by the slack that each output has now
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $power_recovery_names $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set ladder {}
    dict for {key rung} $ladders {
      if {[lsearch -exact $rung $master] > 0} {
        set ladder $rung
      }
    }
    if {$ladder eq {}} {
      continue
    }
    if {[output_slack $inst] < $slack_limit} {
      continue
    }
    set smaller [lindex $ladder [expr {[lsearch -exact $ladder $master] - 1}]]
    dict set swapped $name $master
    resize_cell $name $smaller
  }
  puts "power recovery: [dict size $swapped] cells one size smaller"

  # Back where a path or a limit breaks
  for {set round 1} {$round <= 8} {incr round} {
    set back {}
    foreach path [find_timing_paths -path_delay max -slack_max [expr {$margin * 1e-12}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst_name [get_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $inst_name]} {
          dict set back $inst_name 1
        }
      }
    }
    if {[limit_violation_count] > $violators_before} {
      set violators [limit_violators]
    } else {
      set violators {}
    }
    if {$violators ne {}} {
      foreach pin_name $violators {
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        if {[dict exists $swapped $inst_name]} {
          dict set back $inst_name 1
        }
        # the driver of a load pin that breaks a slew limit
        set pin [get_pins -quiet $pin_name]
        if {$pin ne {}} {
          foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set driver_inst [get_name [get_cells -of_objects $driver]]
            if {[dict exists $swapped $driver_inst]} {
              dict set back $driver_inst 1
            }
          }
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    foreach inst_name [dict keys $back] {
      resize_cell $inst_name [dict get $swapped $inst_name]
      dict unset swapped $inst_name
    }
    puts "power recovery: round $round, [dict size $back] cells back to their size"
  }
  set setup [sta::worst_slack_cmd max]
  set violators_after [limit_violation_count]
  unset_case_analysis [get_ports scan_en]
  puts [format "power recovery: %d cells smaller, setup %.1f ps, limit violations %d -> %d" \
    [dict size $swapped] [expr {$setup * 1e12}] $violators_before $violators_after]
  # Neighbours that switch with other edges move a path without being on
  # it, so the worst path may lose a little though no smaller cell is on
  # it; up to power_recovery_give ps of that is taken, never below zero.
  set floor [expr {max(0.0, $margin - $power_recovery_give)}]
  if {$setup < $floor * 1e-12 || $violators_after > $violators_before} {
    foreach inst_name [dict keys $swapped] {
      resize_cell $inst_name [dict get $swapped $inst_name]
    }
    puts "power recovery: margin or limits not kept, every cell back to its size"
    return {}
  }
  return [dict keys $swapped]
}
