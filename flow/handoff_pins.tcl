# =====================================================================
# handoff_pins.tcl   pin table of one level from its DEF
# =====================================================================
#
# Usage: tclsh flow/handoff_pins.tcl DEF CSV

lassign $argv def_file csv_file
if {$csv_file eq {}} {
  error "usage: tclsh flow/handoff_pins.tcl DEF CSV"
}

# ---------------------------------------------------------------------
# Die and pin statements
# ---------------------------------------------------------------------

set units {}
set die {}
set statements {}
set inside 0
set statement {}
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  if {!$inside} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
           $line -> x1 y1 x2 y2]} {
      set die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
      set inside 1
    }
    continue
  }
  if {[regexp {^\s*END\s+PINS} $line]} break
  append statement " $line"
  if {[string match {*;} [string trim $line]]} {
    lappend statements $statement
    set statement {}
  }
}
close $channel
if {$units eq {} || $die eq {} || ![llength $statements]} {
  error "$def_file: no units, die area or pins"
}
lassign $die die_x1 die_y1 die_x2 die_y2

# ---------------------------------------------------------------------
# One row a signal pin
# ---------------------------------------------------------------------

# The first shape of each pin, turned by the pin's orientation
set rows {}
foreach statement $statements {
  set words [regexp -all -inline {\S+} $statement]
  set name [lindex $words [lsearch -exact $words -]+1]
  set direction {}
  set use SIGNAL
  set layer {}
  set place {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      DIRECTION { set direction [lindex $words $index+1] }
      USE       { set use [lindex $words $index+1] }
      LAYER {
        if {$layer eq {}} {
          set layer [lindex $words $index+1]
          set shape [lmap offset {3 4 7 8} {lindex $words $index+$offset}]
        }
      }
      PLACED - FIXED - COVER {
        set place [lmap offset {2 3 5} {lindex $words $index+$offset}]
      }
    }
  }
  if {$use in {POWER GROUND}} continue
  if {$layer eq {} || $place eq {}} {
    error "$def_file: pin $name has no shape or place"
  }

  lassign $shape x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2.0}]
  set cy [expr {($y1 + $y2) / 2.0}]
  lassign $place px py orient
  switch -- $orient {
    N  { set dx $cx;          set dy $cy }
    S  { set dx [expr {-$cx}]; set dy [expr {-$cy}] }
    W  { set dx [expr {-$cy}]; set dy $cx }
    E  { set dx $cy;          set dy [expr {-$cx}] }
    FN { set dx [expr {-$cx}]; set dy $cy }
    FS { set dx $cx;          set dy [expr {-$cy}] }
    FW { set dx $cy;          set dy $cx }
    FE { set dx [expr {-$cy}]; set dy [expr {-$cx}] }
    default { error "$def_file: pin $name has orientation $orient" }
  }
  set x [expr {($px + $dx) / double($units)}]
  set y [expr {($py + $dy) / double($units)}]

  set gaps [list \
    west  [expr {$px + $dx - $die_x1}] \
    east  [expr {$die_x2 - $px - $dx}] \
    south [expr {$py + $dy - $die_y1}] \
    north [expr {$die_y2 - $py - $dy}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

  # Order along the edge: west and east north to south, north and
  # south west to east
  set along [dict get [list west [expr {-$y}] east [expr {-$y}] north $x south $x] $edge]
  lappend rows [list [lsearch {west north east south} $edge] $along \
                     $name $direction $edge $layer $x $y]
}

# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------

set channel [open $csv_file.partial w]
puts $channel "port,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank along name direction edge layer x y
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $channel
file rename -force $csv_file.partial $csv_file
puts "[llength $rows] pins in $csv_file"
