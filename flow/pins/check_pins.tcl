#!/usr/bin/env tclsh
# =====================================================================
# check_pins.tcl   pin source against the ports of a netlist
# =====================================================================

source [file join [file dirname [info script]] read_pins.tcl]

# Port bits of a module, from its declarations in a netlist
proc netlist_ports {path module} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -indices "\\mmodule\\s+$module\\M" $text found]} {
    error "$path: no module $module"
  }
  set text [string range $text [lindex $found 1] end]
  set text [string range $text 0 [string first endmodule $text]]

  set ports {}
  foreach {-> first last names} [regexp -all -inline \
      {\m(?:input|output|inout)\s+(?:(?:wire|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);} $text] {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$first eq {}} {
        lappend ports $name
      } else {
        for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    }
  }
  if {$ports eq {}} {
    error "$path: module $module has no ports"
  }
  return $ports
}

if {[llength $argv] != 3} {
  puts stderr "usage: check_pins.tcl PIN_SOURCE NETLIST MODULE"
  exit 1
}
lassign $argv pin_source netlist module
if {[catch {
  set groups [read_pins $pin_source]
  set ports  [netlist_ports $netlist $module]
  check_pins $pin_source $groups $ports
} message]} {
  puts stderr "FAIL $message"
  exit 1
}
set count 0
foreach group $groups {
  incr count [llength [lindex $group 4]]
}
puts "PASS $pin_source: $count pins in [llength $groups] spans, one for each port bit of $module"
