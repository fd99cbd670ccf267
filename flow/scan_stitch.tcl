# =====================================================================
# scan_stitch.tcl   scan chains stitched by location
# =====================================================================

# Sourced by place.tcl after global placement, with the block loaded.

# ---------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------

# Port and edge that clock a net, traced back through buffers,
# inverters and clock gates. Results are kept for each net passed.
proc clock_source {net} {
  global clock_of_net
  set start $net
  set inverted 0
  set seen {}
  while {![info exists clock_of_net([$net getName])]} {
    if {[lsearch -exact $seen $net] >= 0} {
      error "clock net [$start getName] runs in a loop"
    }
    lappend seen $net
    set port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne {}} {
      set clock_of_net([$net getName]) [list $port 0]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    switch -regexp -- $master {
      {^ICG}          { set input CLK }
      {^(BUF|HB)}     { set input A }
      {^INV}          { set input A; set inverted [expr {!$inverted}] }
      default {
        error "clock net [$net getName] is driven by $master ([$driver getName])"
      }
    }
    set net [[$driver findITerm $input] getNet]
  }
  lassign $clock_of_net([$net getName]) port parity
  set result [list $port [expr {$parity ^ $inverted}]]
  set clock_of_net([$start getName]) $result
  return $result
}

# Clock gate that a net hangs from, through buffers and inverters, or
# an empty name where the net comes from a port without a gate
proc clock_gate_of {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set gate {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne {}} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set gate [clock_gate_of [[$driver findITerm A] getNet]]
    }
  }
  set gate_of_net($name) $gate
  return $gate
}

# A serpentine of L lanes over a band W wide and H long runs about
# L * H along the lanes and n * W / 3L across them. That is least at
# L = sqrt(n * W / 3H), rounded here to an even count, so that the
# serpentine ends on the side where it starts.
proc serpentine {members along_index out_index outward} {
  set members [lsort -real -index $along_index $members]
  set width [expr {[lindex $members end $along_index] - [lindex $members 0 $along_index]}]
  set outs  [lsort -real [lmap entry $members {lindex $entry $out_index}]]
  set span  [expr {max([lindex $outs end] - [lindex $outs 0], 1.0)}]
  set lanes [expr {2 * max(1, round(sqrt([llength $members] * $width / (3.0 * $span)) / 2))}]
  set order {}
  set lane_first 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_last [expr {($lane + 1) * [llength $members] / $lanes}]
    set lane_members [lrange $members $lane_first [expr {$lane_last - 1}]]
    set lane_first $lane_last
    set direction [expr {$lane % 2 ? ($outward eq "-increasing" ? "-decreasing" : "-increasing") : $outward}]
    lappend order {*}[lsort -real $direction -index $out_index $lane_members]
  }
  return $order
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set kept 0
  foreach pattern $keep_flops {
    if {[regexp $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  if {![dict exists $scan_chain_clocks $port]} {
    error "scan flop [$inst getName] is clocked from $port, which no chain takes"
  }
  # Falling-edge flops lead their chain, so that no bit passes two
  # flops in one cycle.
  set falling [expr {($edge eq "L") ^ $inverted}]
  set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
  dict lappend scan_flops $port [list $inst $falling $gate]
}

# ---------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------

# Each clock's flops are cut into one band for each of its chains,
# across the edge that holds the scan ports. A chain runs out from
# that edge and back along an even number of lanes, so both of its
# ends lie near the ports.
set listed [concat {*}[dict values $scan_chain_clocks]]
if {[lsort -integer $listed] ne [lsort -integer -unique $listed]
    || [llength $listed] != $scan_chain_count} {
  error "scan_chain_clocks lists chains $listed for $scan_chain_count chains"
}

set die        [$block getDieArea]
set chain_list {}
set gate_crossings 0
dict for {port flops} $scan_flops {
  set chains [dict get $scan_chain_clocks $port]
  set count  [llength $chains]

  set port_x 0.0
  set port_y 0.0
  set pin_along {}
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set port_x [expr {$port_x + $x / $count}]
    set port_y [expr {$port_y + $y / $count}]
    lappend pin_along [list $chain $x $y]
  }
  set gaps [list \
    west  [expr {$port_x - [$die xMin]}] \
    east  [expr {[$die xMax] - $port_x}] \
    south [expr {$port_y - [$die yMin]}] \
    north [expr {[$die yMax] - $port_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  if {$edge in {west east}} {
    set along_index 2
    set out_index   1
  } else {
    set along_index 1
    set out_index   2
  }
  set outward [expr {$edge in {west south} ? "-increasing" : "-decreasing"}]

  # Entries of {inst x y falling}, in microns
  set entries {}
  foreach flop $flops {
    lassign $flop inst falling gate
    lassign [$inst getLocation] x y
    lappend entries [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $falling $gate]
  }
  set entries [lsort -real -index $along_index $entries]
  set chains  [lmap pin [lsort -real -index $along_index $pin_along] {lindex $pin 0}]

  set total [llength $entries]
  set first 0
  for {set band 0} {$band < $count} {incr band} {
    set last    [expr {($band + 1) * $total / $count}]
    set members [lrange $entries $first [expr {$last - 1}]]
    set first   $last
    if {[llength $members] > $scan_chain_limit} {
      error "chain [lindex $chains $band] would hold [llength $members] flops, over $scan_chain_limit"
    }
    if {$members eq {}} {
      error "chain [lindex $chains $band] of $port has no flops"
    }

    # With scan_chain_by_gate, the flops of one clock gate follow each
    # other in the chain, each gate's flops in a serpentine of their own
    # and the gates in order along the band. A shift from a flop under
    # one gate into a flop under another crosses the gates' tree
    # branches, whose common path ends above the gates, and needs hold
    # buffers that a shift within one branch does not.
    set groups {}
    foreach entry $members {
      set group_key [expr {$scan_chain_by_gate ? [lindex $entry 4] : {}}]
      dict lappend groups $group_key $entry
    }
    set placed_groups {}
    dict for {gate group} $groups {
      set along 0.0
      foreach entry $group {
        set along [expr {$along + [lindex $entry $along_index] / [llength $group]}]
      }
      lappend placed_groups [list $along $group]
    }
    set order {}
    foreach placed [lsort -real -index 0 $placed_groups] {
      lappend order {*}[serpentine [lindex $placed 1] $along_index $out_index $outward]
    }
    set order [concat [lsearch -all -inline -index 3 $order 1] \
                      [lsearch -all -inline -index 3 $order 0]]

    # A synchronizer's first stage may not drive scan_out, since its
    # value can be metastable: the last flop of the chain that is no such
    # stage moves to its end.
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0} {
      set is_first_stage 0
      foreach pattern $sync_first_stages {
        if {[regexp $pattern [[lindex $order $index 0] getName]]} {
          set is_first_stage 1
        }
      }
      if {!$is_first_stage} {
        break
      }
      incr index -1
    }
    if {$index < 0} {
      error "chain [lindex $chains $band] holds synchronizer stages only"
    }
    if {$index != $last} {
      set kept  [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $kept
    }

    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[lindex $order $index 4] ne [lindex $order [expr {$index - 1}] 4]} {
        incr gate_crossings
      }
    }
    lappend chain_list [list [lindex $chains $band] $port [lmap entry $order {lindex $entry 0}]]
  }
}
puts "scan chains: $gate_crossings links join flops of different clock gates"

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

set tie_nets {}
set port_buffer [lindex $kit_port_driver 0]
foreach entry $chain_list {
  lassign $entry chain port insts

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The netlist ties each scan_out low through a buffer. The buffer now
  # takes the chain's last output, and the tie goes if nothing else uses it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  set driver   {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    error "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[regexp {^BUF} $driver_master]} {
    set buffer_input [$driver_inst findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$old_net ne "NULL"} {
      lappend tie_nets $old_net
    }
  } elseif {[regexp {^TIE} $driver_master]} {
    if {[llength [$out_net getITerms]] > 1} {
      error "scan_out\[$chain\] shares its tie with other loads"
    }
    $driver disconnect
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set box [$scan_out getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    error "scan_out\[$chain\] is driven by $driver_master ([$driver_inst getName]), not a tied buffer"
  }

  set length 0.0
  lassign [[lindex $insts 0] getLocation] last_x last_y
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    set last_x $x
    set last_y $y
  }
  puts [format "scan chain %3d: %-5s %4d flops, %6.0f um from %s to %s" $chain $port \
    [llength $insts] $length [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Ties left with no load
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------
# Checks and chain list
# ---------------------------------------------------------------------

set stitched {}
foreach entry $chain_list {
  lappend stitched [lindex $entry 0]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain ni $stitched} {
    error "scan chain $chain was not stitched"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set shift_in [[$inst findITerm SI] getNet]
    if {$shift_in eq [[$inst findITerm QN] getNet]} {
      error "scan flop [$inst getName] still shifts its own output"
    }
  }
}

# Every flop inverts in shift (SDFH and SDFL have QN only), so a chain
# inverts once for each flop.
set chain_file [open $out/scan_chains.txt w]
puts $chain_file [format "%-6s %-6s %-7s %s" chain clock length inversions]
foreach entry [lsort -integer -index 0 $chain_list] {
  lassign $entry chain port insts
  puts $chain_file [format "%-6d %-6s %-7d %d" $chain $port [llength $insts] [llength $insts]]
}
close $chain_file
