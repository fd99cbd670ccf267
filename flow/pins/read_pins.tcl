# =====================================================================
# read_pins.tcl   reader of the pin order sources
# =====================================================================

# Groups {edge layer from to bits} of a pin source, one for each span,
# with every port bit named in its order along the edge
proc read_pins {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set groups {}
  set spans  {}
  set listed [dict create]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq {}} {
      continue
    }
    set where "$path:$number"
    if {[llength $line] != 6} {
      error "$where: a row needs edge, layer, from, to, port and bits"
    }
    lassign $line edge layer from to port bits
    if {$edge ni {west east north south}} {
      error "$where: edge $edge is not west, east, north or south"
    }
    if {![string is double -strict $from] || ![string is double -strict $to]} {
      error "$where: span $from to $to is not a pair of numbers"
    }

    # Bits of the row, in the order given
    if {$bits eq "-"} {
      set names [list $port]
    } elseif {[regexp {^([0-9]+)(?::([0-9]+))?$} $bits -> first last]} {
      if {$last eq {}} {
        set last $first
      }
      set step [expr {$last >= $first ? 1 : -1}]
      set names {}
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$port\[$bit\]"
      }
    } else {
      error "$where: bits $bits are neither -, a bit nor first:last"
    }
    foreach name $names {
      if {[dict exists $listed $name]} {
        error "$where: $name is listed twice, first on line [dict get $listed $name]"
      }
      dict set listed $name $number
    }

    # A span is one group, so its rows must stand together
    set span [list $edge $layer $from $to]
    if {$span ne [lrange [lindex $groups end] 0 3]} {
      if {$span in $spans} {
        error "$where: rows of span $span are split by other rows"
      }
      lappend spans $span
      lappend groups [list {*}$span {}]
    }
    lset groups end 4 [concat [lindex $groups end 4] $names]
  }
  if {$groups eq {}} {
    error "$path: no pins"
  }
  return $groups
}

# Every signal port of the design must be listed, and nothing else
proc check_pins {path groups ports} {
  set missing [dict create]
  foreach name $ports {
    dict set missing $name 1
  }
  foreach group $groups {
    foreach name [lindex $group 4] {
      if {![dict exists $missing $name]} {
        error "$path: $name is not a port of the design"
      }
      dict unset missing $name
    }
  }
  set count [dict size $missing]
  if {$count > 0} {
    set names [lsort -dictionary [dict keys $missing]]
    set noun [expr {$count == 1 ? "port" : "$count ports"}]
    error "$path: no row for $noun [lrange $names 0 9][expr {$count > 10 ? { ...} : {}}]"
  }
}
