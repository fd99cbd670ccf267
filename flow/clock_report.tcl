# =====================================================================
# clock_report.tcl   clock arrival and skew across both levels
# =====================================================================

source $::env(KIT_TCL)
source $::env(FLOW_DIR)/dace_top.cfg.tcl
set corner $::env(CORNER)
set top    $::env(TOP_DIR)
set part   $::env(PART_DIR)
set report $::env(REPORT)

foreach lib [concat [set kit_libs_[string tolower $corner]] $kit_macro_libs] {
  read_liberty $lib
}
read_verilog $part/final.v
read_verilog $top/final.v
link_design dace_top

# ---------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------

set ::clock_tree_built 1
set ::MODE             func
set ::SCAN_EN_FREE     0
set ::PORT_DRIVERS     1
read_sdc constraints/dace_top.sdc
set_propagated_clock [all_clocks]

set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

read_spef $top/final.spef
set partitions [get_cells -filter "ref_name == dace_part" *]
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $part/final.spef
}
if {[llength $partitions] != 8} {
  error "the top holds [llength $partitions] partitions, not 8"
}

# ---------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  error "the session does not count time in ps, which the table is in"
}

# The arrival of a pin is taken midway between its early and late
# arrival, as the port budgets take it, so that the derates widen no
# skew. The early and late extremes are kept beside it.
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) >= 1e6} {
      error "[get_full_name $pin]: no $side arrival of the rising clock ($time)"
    }
    lappend times $time
  }
  return $times
}

# Clock pins of the flip-flops of each clock, without SRAMs, latches and
# clock gates
set pins_of {}
foreach clock {clk pclk} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $kit_macros} {
      dict set found [get_full_name $pin] $pin
    }
  }
  dict set pins_of $clock $found
}

# ---------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------

# Registers next to the top's data ports and before the partitions'
# data pins. A port or pin that reaches more registers than the
# placement holds at it has none of its own.
proc register_names {pins} {
  set names {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  return [lsort -unique $names]
}

set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(clk|pclk|rst_n|presetn|scan_\w+)(\[|$)} [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set registers [register_names [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set registers [register_names [get_fanin -to $port -startpoints_only -flat]]
  }
  if {[llength $registers] <= $port_register_limit} {
    lappend port_registers {*}$registers
  }
}

set copies {}
foreach inst $partitions {
  foreach pin [get_pins [get_full_name $inst]/*] {
    set name [regsub {^.*/} [get_full_name $pin] {}]
    if {[get_property $pin direction] ne "input" || [regexp {^(clk|scan_)} $name]} {
      continue
    }
    set registers [register_names [get_fanin -to $pin -startpoints_only -flat]]
    if {[llength $registers] <= $port_register_limit} {
      lappend copies {*}$registers
    }
  }
}

# Sections of each clock; pclk reaches no partition
set sections {}
foreach clock {clk pclk} {
  set all [dict get $pins_of $clock]
  set top_pins {}
  set part_pins {}
  dict for {name pin} $all {
    if {[regexp {^(u_part[0-9]+)/} $name -> inst]} {
      dict lappend part_pins $inst $pin
    } else {
      dict set top_pins [regsub {/[^/]+$} $name {}] $pin
    }
  }
  set ports {}
  foreach name [lsort -unique $port_registers] {
    if {[dict exists $top_pins $name]} {
      lappend ports [dict get $top_pins $name]
    }
  }
  set copied {}
  foreach name [lsort -unique $copies] {
    if {[dict exists $top_pins $name]} {
      lappend copied [dict get $top_pins $name]
    }
  }
  lappend sections $clock top   [dict values $top_pins]
  lappend sections $clock ports $ports
  if {$clock eq "clk"} {
    lappend sections $clock copies $copied
    set every {}
    foreach inst [lsort -dictionary [lmap cell $partitions {get_full_name $cell}]] {
      set inside {}
      if {[dict exists $part_pins $inst]} {
        set inside [dict get $part_pins $inst]
      }
      lappend sections $clock $inst $inside
      lappend every {*}$inside
    }
    lappend sections $clock partitions $every
    lappend sections $clock part_clk \
      [lmap inst $partitions {get_pins [get_full_name $inst]/clk}]
  }
  lappend sections $clock die [dict values $all]
}

# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------

set rows {}
foreach {clock group pins} $sections {
  if {![llength $pins]} {
    error "$clock $group: no clock pin in this section"
  }
  set early {}
  set late {}
  set mid {}
  foreach pin $pins {
    lassign [arrival $pin] min max
    lappend early $min
    lappend late  $max
    lappend mid   [expr {($min + $max) / 2.0}]
  }
  set low  [tcl::mathfunc::min {*}$mid]
  set high [tcl::mathfunc::max {*}$mid]
  set mean [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]
  lappend rows [format "%-5s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    $clock $corner $group [llength $pins] [tcl::mathfunc::min {*}$early] \
    $low $mean $high [tcl::mathfunc::max {*}$late] [expr {$high - $low}]]
}

set channel [open $report w]
foreach row $rows {
  puts $channel $row
}
close $channel
puts [join $rows \n]
