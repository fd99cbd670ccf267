# =====================================================================
# clock_balance.tcl   delay padding of the clock taps to one arrival
# =====================================================================

# Each load of the designed distribution (a tap, or a clock gate on a
# designed net) is timed at the slow corner down to its registers, and
# buffers are put in front of the early ones until every group lands
# near the latest. The tree stage balances on estimated wires, round by
# round; the stage after routing balances again on extracted wires.

set db         [ord::get_db]
set block      [ord::get_db_block]
set clock_net  [$block findNet $clock_distribution_clock]
set pad_master [$db findMaster $clock_pad_cell]
set pad_count  0
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_([0-9]+)$} [$inst getName] -> number] && $number >= $pad_count} {
    set pad_count [expr {$number + 1}]
  }
}

# Late arrival at the slow corner, which the other corners follow
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) >= 1e6} {
    error "[get_full_name $pin]: no arrival of the rising clock ($time)"
  }
  return $time
}

# Mean late arrival at the registers behind one load pin. A partition
# counts as its pin plus its own insertion delay.
proc group_arrival {iterm} {
  global clock_gate_masters clock_gate_output clock_partition_master \
         clock_partition_insertion
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $clock_partition_master} {
    return [expr {[late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                  + $clock_partition_insertion}]
  }
  set output [expr {[regexp $clock_gate_masters $master] ? $clock_gate_output : "Y"}]
  set front [list [[$inst findITerm $output] getNet]]
  set times {}
  while {[llength $front] > 0} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set load [$sink getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $load_master]} {
        lappend front [[$load findITerm Y] getNet]
      } elseif {[regexp $clock_gate_masters $load_master]} {
        lappend front [[$load findITerm $clock_gate_output] getNet]
      } elseif {$load_master eq $clock_partition_master} {
        lappend times [expr {[late_arrival [get_pins [$load getName]/[[$sink getMTerm] getName]]] \
                             + $clock_partition_insertion}]
      } else {
        lappend times [late_arrival [get_pins [$load getName]/[[$sink getMTerm] getName]]]
      }
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Whether a net is driven from an input port through buffers alone
proc from_input_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Whether every register behind a load takes its data from an input
# port: the input port registers, which are clocked early on purpose
proc port_group {iterm} {
  global clock_gate_masters clock_gate_output
  set inst [$iterm getInst]
  set output [expr {[regexp $clock_gate_masters [[$inst getMaster] getName]] ? $clock_gate_output : "Y"}]
  set front [list [[$inst findITerm $output] getNet]]
  set registers 0
  while {[llength $front] > 0} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {[$sink isOutputSignal]} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        return 0
      }
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend front [[$load findITerm Y] getNet]
      } elseif {[regexp $clock_gate_masters $master]} {
        lappend front [[$load findITerm $clock_gate_output] getNet]
      } elseif {[from_input_port [[$load findITerm D] getNet]]} {
        incr registers
      } else {
        return 0
      }
    }
  }
  return [expr {$registers > 0}]
}

# ---------------------------------------------------------------------
# Loads of the distribution
# ---------------------------------------------------------------------

# The input pins of taps, and of clock gates hung on designed nets,
# through any pads already in front of them
proc balance_loads {} {
  global block clock_gate_masters
  set loads {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend loads [$inst findITerm A]
    } elseif {[regexp $clock_gate_masters [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
      set net [$input getNet]
      if {$net ne "NULL" && [regexp {^clock_(trunk|branch|pad)} [$net getName]]} {
        lappend loads $input
      }
    }
  }
  return $loads
}

# The pad that drives a load pin, if any
proc pad_before {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_pad_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return {}
}

proc add_pad {iterm} {
  global block pad_master pad_count
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
  } else {
    lassign [$inst getLocation] x y
  }
  set driver_net [$iterm getNet]
  set pad [odb::dbInst_create $block $pad_master clock_pad_$pad_count]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block clock_pad_${pad_count}_out]
  $pad_net setSigType CLOCK
  $iterm disconnect
  [$pad findITerm A] connect $driver_net
  [$pad findITerm Y] connect $pad_net
  $iterm connect $pad_net
  incr pad_count
}

proc remove_pad {iterm pad} {
  set input_net  [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

proc pad_depth {iterm} {
  set depth 0
  set pin $iterm
  while {[set pad [pad_before $pin]] ne {}} {
    incr depth
    set pin [$pad findITerm A]
  }
  return $depth
}


# Every buffer, inverter and gate of the clock network
proc clock_cells {} {
  global clock_net clock_gate_masters clock_gate_output
  set cells {}
  set front [list $clock_net]
  while {[llength $front] > 0} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend front [[$inst findITerm Y] getNet]
      } elseif {[regexp $clock_gate_masters $master]} {
        lappend front [[$inst findITerm $clock_gate_output] getNet]
      } else {
        continue
      }
      lappend cells $inst
    }
  }
  return $cells
}

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

proc report_clock_nodes {} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|branch|tap)} [$inst getName]]} {
      set pin [get_pins [$inst getName]/Y]
      puts [format "clock node: %-40s %-22s %7.1f ps, slew %5.1f ps" [$inst getName] \
        [[$inst getMaster] getName] [late_arrival $pin] [get_property $pin slew_max_rise]]
    }
  }
}

# Each load with its arrival, pads and lead on the aim: the input port
# registers' groups lead by the port offset
proc timed_loads {} {
  global clock_port_offset
  set loads {}
  foreach iterm [balance_loads] {
    set arrival [group_arrival $iterm]
    if {$arrival ne {}} {
      set lead [expr {[port_group $iterm] ? $clock_port_offset : 0.0}]
      lappend loads [list $iterm $arrival [pad_depth $iterm] $lead]
    }
  }
  return $loads
}

# The latest group without pads, counted with its lead, sets the aim
proc balance_aim {loads} {
  set natural [lmap load $loads {
    expr {[lindex $load 2] == 0 ? [lindex $load 1] + [lindex $load 3] : 0}}]
  return [tcl::mathfunc::max {*}$natural]
}

proc hold_clock_cells {} {
  foreach inst [clock_cells] {
    $inst setPlacementStatus FIRM
  }
}

proc pad_total {} {
  set pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      incr pads
    }
  }
  return $pads
}

# ---------------------------------------------------------------------
# Balance on estimated wires
# ---------------------------------------------------------------------

# How late a group with this many pads may stand for the trim to take it
# back: the pad nearest the load gives up to the first figure, and each
# of the next two the second, when sized down from the whole pad.
proc trim_reach {depth} {
  global clock_trim_reach clock_trim_depth
  if {$depth == 0} {
    return 0.0
  }
  lassign $clock_trim_reach first next
  return [expr {$first + $next * (min($depth, $clock_trim_depth) - 1)}]
}

# Whole pads that a group early by EARLY and holding PADS takes: enough
# to leave it no more than the threshold early, and two where it has
# none and is early by more than the pair floor, since a pair of pads
# can be sized in steps of a few ps and one pad alone in 13 to 15 ps. A
# group later than the trim can take back loses pads. Negative counts
# are pads to take off.
proc pads_wanted {early pads} {
  global clock_pad_step clock_pad_threshold clock_pad_pair_floor clock_pad_limit
  if {$early > $clock_pad_threshold} {
    set count [expr {int(ceil(($early - $clock_pad_threshold) / double($clock_pad_step)))}]
    if {$pads == 0 && $early > $clock_pad_pair_floor} {
      set count [expr {max($count, 2)}]
    }
    return [expr {min($count, $clock_pad_limit)}]
  }
  set late [expr {-$early}]
  if {$late > [trim_reach $pads]} {
    return [expr {-min($pads, int(ceil(($late - [trim_reach $pads]) / double($clock_pad_step))))}]
  }
  return 0
}

# Each round gives each group the whole pads that pads_wanted asks for,
# one at a time and timed again after each, and ends with a legalization
# of the new cells alone. The trim then sizes the last pads to the aim.
proc clock_balance_estimated {} {
  global clock_balance_rounds clock_pad_limit clock_pad_threshold
  estimate_parasitics -placement
  report_clock_nodes
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set loads  [timed_loads]
    set target [balance_aim $loads]
    set changed 0
    foreach load $loads {
      lassign $load iterm arrival pads lead
      set aim [expr {$target - $lead}]
      set start $arrival
      set added 0
      set count [pads_wanted [expr {$aim - $arrival}] $pads]
      while {$count > 0 && $added < $clock_pad_limit} {
        add_pad $iterm
        incr added
        incr changed
        estimate_parasitics -placement
        set arrival [group_arrival $iterm]
        # the pair of a group that had none is kept whatever its lead
        set count [expr {$pads == 0 && $added == 1 && $count == 2 ? 1 :
                         [pads_wanted [expr {$aim - $arrival}] [expr {$pads + $added}]]}]
      }
      while {$count < 0 && [set pad [pad_before $iterm]] ne {}} {
        remove_pad $iterm $pad
        incr added -1
        incr changed
        estimate_parasitics -placement
        set arrival [group_arrival $iterm]
        # A pad whose removal leaves the group early by more than the
        # threshold goes back, for the trim to size: taken off, it would
        # be added again in the next round.
        if {$aim - $arrival > $clock_pad_threshold} {
          add_pad $iterm
          incr added
          incr changed
          estimate_parasitics -placement
          set arrival [group_arrival $iterm]
          break
        }
        set count [expr {min(0, [pads_wanted [expr {$aim - $arrival}] [expr {$pads + $added}]])}]
      }
      if {$round == 1 || $added != 0} {
        puts [format "clock balance %d: %-48s %7.1f -> %7.1f ps, %+3d pads, lead %4.1f" $round \
          [[$iterm getInst] getName] $start $arrival $added $lead]
      }
    }
    global_connect
    detailed_placement
    hold_clock_cells
    puts [format "clock balance %d: aim %.1f ps, %d pads changed" $round $target $changed]
    if {$changed == 0} {
      break
    }
  }
  # Whole pads leave a group up to half a pad from its aim, which the
  # tree stage's repairs would read as skew; the last pads of each group
  # are sized to the aim on the same estimates.
  estimate_parasitics -placement
  set loads  [timed_loads]
  set target [balance_aim $loads]
  set resized 0
  foreach load $loads {
    lassign $load iterm arrival pads lead
    lassign [trim_pads $iterm [expr {$target - $lead}]] after changed
    incr resized [llength $changed]
    puts [format "clock balance trim: %-48s %7.1f -> %7.1f ps, %d pads resized" \
      [[$iterm getInst] getName] $arrival $after [llength $changed]]
  }
  detailed_placement
  hold_clock_cells
  puts [format "clock balance trim: aim %.1f ps, %d pads resized" $target $resized]
  puts "clock balance: [pad_total] pad buffers, [llength [clock_cells]] cells of the tree held in place"
}

# ---------------------------------------------------------------------
# Balance on extracted wires
# ---------------------------------------------------------------------

# A new size through the timer, which keeps the wires of the pad's nets;
# a master swapped in the database alone leaves them without parasitics
# in the timer (record Top clock distribution, section 8)
proc resize_pad {pad size} {
  replace_cell [$pad getName] [lindex [get_lib_cells */$size] 0]
}

# Sizes the last pads of a group to bring it nearest its aim: the two
# nearest the load together, every pair of sizes, and then the third
# alone. A pad's sizes differ by 13 to 15 ps at the least, and pairs of
# them by a few ps. A new size changes no net, so the extracted wires
# time it exactly. Returns the arrival and the pads that changed.
proc trim_pads {iterm aim} {
  global clock_pad_sizes clock_trim_depth
  set pads {}
  set pin $iterm
  while {[llength $pads] < $clock_trim_depth && [set pad [pad_before $pin]] ne {}} {
    lappend pads $pad
    set pin [$pad findITerm A]
  }
  set starts  [lmap pad $pads {[$pad getMaster] getName}]
  set arrival [group_arrival $iterm]
  if {[llength $pads] == 0} {
    return [list $arrival {}]
  }
  set best [list [expr {abs($aim - $arrival)}] $starts $arrival]
  set pair [lrange $pads 0 1]
  set rest [lrange $starts 2 end]
  if {[llength $pair] == 2} {
    set combinations {}
    foreach first $clock_pad_sizes {
      foreach second $clock_pad_sizes {
        lappend combinations [list $first $second]
      }
    }
  } else {
    set combinations [lmap size $clock_pad_sizes {list $size}]
  }
  foreach sizes $combinations {
    foreach pad $pair size $sizes {
      resize_pad $pad $size
    }
    set trial [group_arrival $iterm]
    if {abs($aim - $trial) < [lindex $best 0]} {
      set best [list [expr {abs($aim - $trial)}] [concat $sizes $rest] $trial]
    }
  }
  foreach pad $pair size [lrange [lindex $best 1] 0 [llength $pair]-1] {
    resize_pad $pad $size
  }
  if {[llength $pads] > 2} {
    set third [lindex $pads 2]
    foreach size $clock_pad_sizes {
      resize_pad $third $size
      set trial [group_arrival $iterm]
      if {abs($aim - $trial) < [lindex $best 0]} {
        set best [list [expr {abs($aim - $trial)}] [lreplace [lindex $best 1] 2 2 $size] $trial]
      }
    }
    resize_pad $third [lindex $best 1 2]
  }
  set changed {}
  foreach pad $pads start $starts size [lindex $best 1] {
    if {$size ne $start} {
      $pad setPlacementStatus PLACED
      lappend changed $pad
    }
  }
  return [list [lindex $best 2] $changed]
}

# With the routed parasitics read, whole pads are added or taken off by
# the pad's delay at the slow corner, since a new net has no extracted
# wire to time, and groups that keep their pads are trimmed. Returns the
# nets whose wires must be routed again.
proc clock_balance_extracted {} {
  report_clock_nodes
  set loads  [timed_loads]
  set target [balance_aim $loads]
  set nets {}
  set added_total 0
  set resized 0
  foreach load $loads {
    lassign $load iterm arrival pads lead
    set aim   [expr {$target - $lead}]
    set inst  [$iterm getInst]
    # Whole pads where pads_wanted asks for them, for the trim after the
    # route to size; otherwise the group is trimmed here.
    set count [pads_wanted [expr {$aim - $arrival}] $pads]
    set after $arrival
    if {$count > 0} {
      for {set i 0} {$i < $count} {incr i} {
        lappend nets [[$iterm getNet] getName]
        add_pad $iterm
        lappend nets [[$iterm getNet] getName]
      }
    } elseif {$count < 0} {
      for {set i 0} {$i < -$count && [set pad [pad_before $iterm]] ne {}} {incr i} {
        remove_pad $iterm $pad
        lappend nets [[$iterm getNet] getName]
      }
    }
    # Every group is sized to its aim at once, new pads too: a whole pad
    # leaves a group up to a pad late, which the repairs below would read
    # as skew (run t63: setup -66.7 ps after the balance). A new pad's
    # nets have no extracted wire yet; the pad stands beside its load, and
    # the trim after the route sizes it again on its extraction.
    lassign [trim_pads $iterm $aim] after changed
    foreach pad $changed {
      incr resized
      lappend nets [[[$pad findITerm A] getNet] getName] [[[$pad findITerm Y] getNet] getName]
    }
    incr added_total $count
    puts [format "clock balance: %-48s %7.1f -> %7.1f ps, %+3d pads, lead %4.1f" [$inst getName] \
      $arrival $after $count $lead]
  }
  global_connect
  puts [format "clock balance: aim %.1f ps, %+d pads, %d pads resized, %d pad buffers" \
    $target $added_total $resized [pad_total]]
  return [lsort -unique $nets]
}

# After the route, on its extraction: every padded group is trimmed
# once more, and the residual of each group is reported. A group that
# its smallest pads still leave later than the aim by more than the
# threshold loses the pad nearest its load, and the rest are trimmed
# again: on a trial layout after run t68 the soft-symbol port gate of
# carrier 1 ended 18.6 ps late behind two pads of the smallest size.
# Returns the pads that changed size and the nets whose wires a removed
# pad changed.
proc clock_trim_extracted {} {
  global clock_pad_threshold
  set loads  [timed_loads]
  set target [balance_aim $loads]
  set changed {}
  set nets {}
  set removed 0
  set worst 0.0
  foreach load $loads {
    lassign $load iterm arrival pads lead
    set aim [expr {$target - $lead}]
    lassign [trim_pads $iterm $aim] after pads_changed
    set taken 0
    while {$after - $aim > $clock_pad_threshold && [set pad [pad_before $iterm]] ne {}} {
      set pads_changed [lsearch -all -inline -not -exact $pads_changed $pad]
      remove_pad $iterm $pad
      lappend nets [[$iterm getNet] getName]
      incr taken
      lassign [trim_pads $iterm $aim] after more
      lappend pads_changed {*}$more
    }
    incr removed $taken
    lappend changed {*}$pads_changed
    set worst [expr {max($worst, abs($aim - $after))}]
    puts [format "clock trim: %-48s %7.1f -> %7.1f ps, aim %7.1f, %d pads resized, %d taken off" \
      [[$iterm getInst] getName] $arrival $after $aim [llength $pads_changed] $taken]
  }
  puts [format "clock trim: aim %.1f ps, %d pads resized, %d taken off, worst group %.1f ps from its aim" \
    $target [llength $changed] $removed $worst]
  return [list $changed [lsort -unique $nets]]
}
