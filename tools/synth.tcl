# =====================================================================
# synth.tcl   gatesyn synthesis of one level at the SS corner
# =====================================================================
#
# Run as: gatesyn tools/synth.tcl   with the settings below in the
# environment (tools/tools.mk sets them).

set top        $env(SYNTH_TOP)
set file_list  $env(SYNTH_FILES)
set sdc_file   $env(SYNTH_SDC)
set netlist    $env(SYNTH_NETLIST)
set report_dir $env(SYNTH_REPORTS)
set stages_dir $env(SYNTH_STAGES)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set extra_libs [expr {[info exists env(SYNTH_EXTRA_LIBS)] ? $env(SYNTH_EXTRA_LIBS) : ""}]

source $env(KIT_TCL)
set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# Cells first, since the first file sets the units (ps, fF); macro
# views last.
foreach lib $kit_cell_libs_SS {
    read_liberty $lib
}
foreach lib [concat $extra_libs $kit_macro_libs] {
    read_liberty $lib
}
set_dont_use $kit_dont_use

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

set sources {}
set list_file [open $file_list r]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file

set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names, polarity and count, so that the RTL check
# of sign-off and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design $top

# Clock gates stay as instantiated, also those held open in some mode
set gate_cells [get_cells -quiet -hierarchical *u_icg]
if {[llength $gate_cells]} {
    set_dont_touch $gate_cells
}

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------
# Build and reports
# ---------------------------------------------------------------------

file mkdir $report_dir
synthesize -stages $stages_dir

report_results               > [file join $report_dir results.txt]
report_cell_usage            > [file join $report_dir cell_usage.txt]
report_checks -path_count 20 > [file join $report_dir checks.txt]
report_estimate              > [file join $report_dir estimate.txt]

write_netlist $netlist

# ---------------------------------------------------------------------
# Cells figure
# ---------------------------------------------------------------------

# Logic cells as sign-off counts them: macros, partitions, buffers,
# delay cells and ties aside, inverters counted
set logic_cells 0
set registers 0
set usage [open [file join $report_dir cell_usage.txt] r]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)_ASAP7_75t_[RL]\s*$} $line -> number cell]} {
        continue
    }
    if {![regexp {^(BUF|HB|TIE)} $cell]} {
        incr logic_cells $number
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        incr registers $number
    }
}
close $usage

set figures [open [file join $report_dir cells.txt] w]
puts $figures "top        $top"
puts $figures "cells      $logic_cells"
puts $figures "registers  $registers"
close $figures
puts "cells figure of $top: $logic_cells logic cells, $registers registers"
