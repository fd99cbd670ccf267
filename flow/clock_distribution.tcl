# =====================================================================
# clock_distribution.tcl   designed clock trunk, ribs and taps
# =====================================================================

# Sourced by cts.tcl with the placed layout and the constraints loaded.
# Builds the buffered trunk from the clock pin, the spine along the
# middle channel, one rib in each vertical channel and band, and the
# taps, then hangs every sink of the clock on its tap. Leaves
# clock_leaf_nets (the nets that the tree builder is to build under) and
# clock_taps (tap name, kind and net).

source $::env(FLOW_DIR)/clock_balance.tcl
set db     [ord::get_db]
set origin [lindex $core_area 0]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ---------------------------------------------------------------------
# Geometry by query
# ---------------------------------------------------------------------

set clock_net [$block findNet $clock_distribution_clock]
set clock_pin [$block findBTerm $clock_distribution_clock]
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
set pin_x [um $pin_x]
set pin_y [um $pin_y]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_partition_master} {
    set box [$inst getBBox]
    set clock_term [$inst findITerm $clock_partition_pin]
    lassign [$clock_term getAvgXY] found term_x term_y
    lappend partitions [list $inst [um [$box xMin]] [um [$box yMin]] \
                          [um [$box xMax]] [um [$box yMax]] [um $term_x] [um $term_y]]
  }
}
if {[llength $partitions] == 0} {
  error "no instance of $clock_partition_master"
}

# Rows and columns of the partitions
set row_floors    [lsort -real -unique [lmap entry $partitions {lindex $entry 2}]]
set column_floors [lsort -real -unique [lmap entry $partitions {lindex $entry 1}]]
if {[llength $row_floors] != 2} {
  error "the clock plan needs two rows of partitions, found [llength $row_floors]"
}
set south_top    [tcl::mathfunc::max {*}[lmap entry $partitions {
  expr {[lindex $entry 2] == [lindex $row_floors 0] ? [lindex $entry 4] : 0}}]]
set north_bottom [lindex $row_floors 1]
set north_top    [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 4}]]
set south_bottom [lindex $row_floors 0]
set west_edge    [lindex $column_floors 0]
set east_edge    [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 3}]]
lassign $die_area die_x0 die_y0 die_x1 die_y1

set spine_y      [expr {($south_top + $north_bottom) / 2.0}]
set north_band_y [expr {($north_top + $die_y1) / 2.0}]
set south_band_y [expr {($die_y0 + $south_bottom) / 2.0}]

# One rib in the west band, one in each channel between columns and one
# in the east band. The channel ribs run at the west edge of the
# column that they serve, where its clock pin is.
set ribs [list [expr {($die_x0 + $west_edge) / 2.0}]]
foreach floor [lrange $column_floors 1 end] {
  set previous_edge [tcl::mathfunc::max {*}[lmap entry $partitions {
    expr {[lindex $entry 3] <= $floor ? [lindex $entry 3] : 0}}]]
  lappend ribs [expr {($previous_edge + $floor) / 2.0}]
}
lappend ribs [expr {($east_edge + $die_x1) / 2.0}]

puts [format "clock plan: pin (%.1f, %.1f), spine y %.1f, bands y %.1f and %.1f" \
  $pin_x $pin_y $spine_y $south_band_y $north_band_y]
puts "clock plan: ribs at x [lmap x $ribs {format %.1f $x}]"

# ---------------------------------------------------------------------
# Buffers and nets
# ---------------------------------------------------------------------

set clock_buffers {}

# A buffer at (x, y), snapped to the site grid; legalization moves it
# by less than a row once the tree is built. Its output net takes the
# buffer's name with _out, since Verilog forbids a net and an instance
# of one name.
proc clock_buffer {name cell x y input} {
  global block db clock_buffers site_width row_height origin
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$origin + round(($x - $origin) / $site_width) * $site_width}]
  set y [expr {[lindex $::core_area 1] + round(($y - [lindex $::core_area 1]) / $row_height) * $row_height}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend clock_buffers $inst
  return $net
}

# A line of buffers from (x0, y0) to (x1, y1): a driver of its own at
# the start, so that no net drives more than one long wire, then buffers
# evenly spaced at most pitch apart, the last at the far end. Returns
# the net that the last one drives.
proc clock_line {prefix cell x0 y0 x1 y1 pitch input {own_driver 1}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $pitch - 0.05)))}]
  set net $input
  if {$own_driver} {
    set net [clock_buffer ${prefix}_0 $cell $x0 $y0 $net]
  }
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [clock_buffer ${prefix}_$i $cell $x $y $net]
  }
  return $net
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# ---------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------

# Each gate moves to the middle of the box of the registers that it
# drives, so that the tree behind it is as shallow as the spread of its
# registers allows. Its enable path has most of a period to spare. A gate
# with a thousand registers or more drives its tree's root at the larger
# size: on run t68 the tree behind carrier 1's accumulator gate (1,160
# registers) reached them about 10 ps sooner at SS, with the same tree.
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {[$iterm isOutputSignal] || ![regexp $clock_gate_masters [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm $clock_gate_output] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $gate setLocation $x $y
  if {[llength $xs] >= $clock_gate_large_sinks} {
    replace_cell [$gate getName] [lindex [get_lib_cells */$clock_gate_large_cell] 0]
  }
}

# ---------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------

# Every sink of the clock net is taken off it here and hung on a tap
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm [[$inst getMaster] getName] [um $x] [um $y]]
  $iterm disconnect
}

# ---------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------

# The root stands just inside the pin, which faces the channel between
# the rows. The trunk runs east along that channel to the east band,
# with a buffer at each rib, so a rib is reached as soon as the wire
# gets there.
set root_x   [expr {$pin_x + 2.0}]
set root_net [clock_buffer clock_trunk_0 $clock_trunk_cell $root_x $spine_y $clock_net]
if {abs($pin_y - $spine_y) > $clock_trunk_pitch / 4.0} {
  error "the clock pin at y $pin_y is not in the channel between the rows ($spine_y)"
}

set clock_taps {}
proc clock_tap {name kind cell x y input} {
  global clock_taps
  set net [clock_buffer clock_tap_$name $cell $x $y $input]
  lappend clock_taps [list clock_tap_$name $kind $net $x $y]
  return $net
}

set rib_heads [dict create]
set net $root_net
set x_last $root_x
set rib_index 0
foreach x $ribs {
  if {$x - $x_last > 1.0} {
    set net [clock_line clock_trunk_$rib_index $clock_trunk_cell $x_last $spine_y \
               $x $spine_y $clock_trunk_pitch $net 0]
  }
  dict set rib_heads $x $net
  set x_last $x
  incr rib_index
}

# ---------------------------------------------------------------------
# Ribs
# ---------------------------------------------------------------------

# Each rib has its own driver on the trunk and runs north and south past
# the clock pins of its column, where it ends in a tap for each pin and
# one for the registers of the channel there, and on to both bands. The
# ribs in the west and east bands, which hold port registers along
# their whole height, have a tap at every buffer.
set pin_rows {}
foreach entry $partitions {
  lappend pin_rows [lindex $entry 6]
}
set pin_rows [lsort -real -unique $pin_rows]
set last_rib [expr {[llength $ribs] - 1}]
set north_nodes {}

set rib_index 0
foreach x $ribs {
  set head     [dict get $rib_heads $x]
  set band_rib [expr {$rib_index in [list 0 $last_rib]}]
  foreach {direction band_y} [list north $north_band_y south $south_band_y] {
    set net [clock_buffer clock_branch_rib${rib_index}_${direction}_0 $clock_rib_cell \
               $x $spine_y $head]
    set y_last $spine_y
    set stops {}
    foreach row_y [expr {$direction eq "north" ? $pin_rows : [lreverse $pin_rows]}] {
      if {($direction eq "north") == ($row_y > $spine_y)} {
        lappend stops [list row $row_y]
      }
    }
    lappend stops [list band $band_y]
    foreach stop $stops {
      lassign $stop kind stop_y
      set length [expr {abs($stop_y - $y_last)}]
      set count  [expr {max(1, int(ceil($length / $clock_rib_pitch - 0.05)))}]
      for {set i 1} {$i <= $count} {incr i} {
        set y [expr {$y_last + ($stop_y - $y_last) * $i / double($count)}]
        set net [clock_buffer clock_branch_rib${rib_index}_${direction}_${kind}_$i \
                   $clock_rib_cell $x $y $net]
        if {($i == $count || $band_rib) && !($kind eq "band" && $direction eq "north" && $i == $count)} {
          clock_tap rib${rib_index}_${direction}_${kind}_$i channel $clock_tap_cell $x $y $net
        }
      }
      if {$kind eq "row"} {
        foreach entry $partitions {
          lassign $entry inst px0 py0 px1 py1 term_x term_y
          if {$term_y == $stop_y && abs($term_x - $x) < 0.5 * ($px1 - $px0)} {
            clock_tap [$inst getName] partition $clock_tap_cell $x $term_y $net
          }
        }
      }
      set y_last $stop_y
    }

    # In the north band each rib ends in a tee, with a tap at its
    # middle and at both ends, halfway to the next rib. The clock gates
    # hang on the tee's nets.
    if {$direction eq "north"} {
      lappend north_nodes [list $x $net]
      clock_tap rib${rib_index}_north_band band $clock_tap_cell $x $band_y $net
      set reach [expr {$clock_band_pitch / 2.0}]
      foreach {side sign} {west -1 east 1} {
        set end_x [expr {$x + $sign * $reach}]
        if {$end_x < $die_x0 + 2.0 || $end_x > $die_x1 - 2.0} {
          continue
        }
        set tee_net [clock_line clock_branch_rib${rib_index}_tee_$side $clock_rib_cell \
                       $x $band_y $end_x $band_y $reach $net]
        lappend north_nodes [list $end_x $tee_net]
        clock_tap rib${rib_index}_tee_$side band $clock_tap_cell $end_x $band_y $tee_net
      }
    }
  }
  incr rib_index
}

# ---------------------------------------------------------------------
# Sinks to taps
# ---------------------------------------------------------------------

# A partition's pin goes to its own tap, and a clock gate to the north
# band net nearest to it. The east end of one rib's tee and the west end
# of the next rib's stand about 1 um apart; a gate between them goes to
# the rib nearer the pin, which the trunk reaches one trunk stage
# earlier, unless the other end is nearer by more than the tie distance
# (on run t68 four gates of the broadcast queue went to the later rib by
# 1.2 um, and their groups came 50 to 63 ps later). Every other sink goes
# to the nearest channel or band tap, and an input port register to a
# second tap beside it, which the balance clocks early by the port offset.
set tap_loads {}
set port_taps {}
foreach sink $sinks {
  lassign $sink iterm master x y
  set best {}
  if {[regexp $clock_gate_masters $master]} {
    foreach node $north_nodes {
      lassign $node node_x node_net
      set distance [expr {abs($x - $node_x)}]
      if {$best eq {} || $distance < [lindex $best 0] - $clock_gate_tie} {
        set best [list $distance [list [$node_net getName] gate $node_net]]
      }
    }
  }
  foreach tap $clock_taps {
    if {$best ne {} && [lindex $best 1 1] eq "gate"} {
      break
    }
    lassign $tap name kind net tap_x tap_y
    if {$master eq $clock_partition_master} {
      if {$kind eq "partition" && $name eq "clock_tap_[[$iterm getInst] getName]"} {
        set best [list 0 $tap]
      }
      continue
    }
    if {$kind in {partition port}} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $tap]
    }
  }
  if {$best eq {}} {
    error "no tap for [[$iterm getInst] getName]"
  }
  set tap [lindex $best 1]
  if {$clock_port_offset > 0 && [lindex $tap 1] ne "gate" && [regexp {^(SDF|DFF)} $master]
      && [from_input_port [[[$iterm getInst] findITerm D] getNet]]} {
    set name [lindex $tap 0]
    if {![dict exists $port_taps $name]} {
      # One rib stage upstream of its twin, so that it starts early
      set input  [[[$block findInst $name] findITerm A] getNet]
      set driver [[$input getFirstOutput] getInst]
      if {[regexp {^clock_branch} [$driver getName]]} {
        set input [[$driver findITerm A] getNet]
      }
      clock_tap [string range ${name}_port 10 end] port $clock_tap_cell \
        [lindex $tap 3] [lindex $tap 4] $input
      dict set port_taps $name [lindex $clock_taps end]
    }
    set tap [dict get $port_taps $name]
  }
  $iterm connect [lindex $tap 2]
  dict incr tap_loads [lindex $tap 0]
}
foreach tap $clock_taps {
  set name [lindex $tap 0]
  set loads [expr {[dict exists $tap_loads $name] ? [dict get $tap_loads $name] : 0}]
  puts [format "clock tap %-32s %-9s (%.1f, %.1f) %5d sinks" $name [lindex $tap 1] \
    [lindex $tap 3] [lindex $tap 4] $loads]
}

# Nets for the tree builder: the taps that drive registers and gates,
# and apart from them the nets behind the clock gates that they drive
set clock_leaf_nets {}
foreach tap $clock_taps {
  lassign $tap name kind net
  if {$kind ne "partition" && [dict exists $tap_loads $name]} {
    lappend clock_leaf_nets [$net getName]
  }
}
set clock_gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp $clock_gate_masters [[$inst getMaster] getName]]} {
    set input [[$inst findITerm $clock_gate_input] getNet]
    if {$input ne "NULL" && [string match clock_* [$input getName]]} {
      lappend clock_gated_nets [[[$inst findITerm $clock_gate_output] getNet] getName]
    }
  }
}
# ---------------------------------------------------------------------
# Routing rule
# ---------------------------------------------------------------------

# The trunk, ribs and tees are routed at twice the width and spacing
create_ndr -name clock_double -width $clock_ndr_width -spacing $clock_ndr_spacing
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|branch)} [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

global_connect
puts "clock plan: [llength $clock_buffers] buffers, [llength $clock_taps] taps,\
      [llength $clock_leaf_nets] tap nets and [llength $clock_gated_nets] gated nets left to the\
      tree builder"
