# =====================================================================
# eqcheck_prepare.tcl   working folder and job file of an eqcheck run
# =====================================================================
#
# Usage: tclsh tools/eqcheck_prepare.tcl KIT_TCL TOP REFERENCE STAGES
#                                         NETLIST WORK_DIR THREADS WALL_S
#
# eqcheck refuses inputs in its working folder and paths through a
# symbolic link, so everything is copied one folder below the real
# working folder.

lassign $argv kit_tcl top reference stages netlist work_dir threads wall_seconds
source $kit_tcl

set work_dir [file normalize $work_dir]
file delete -force $work_dir
file mkdir [file join $work_dir in]

file copy $reference [file join $work_dir in ref.v]
file copy $reference.boxes [file join $work_dir in ref.v.boxes]
file copy $stages [file join $work_dir in stages]

# Netlist copy without the scan outputs, which the reference lacks too
set in [open $netlist r]
set text [read $in]
close $in
regsub {(module\s+\S+\s*\([^;]*?)\mscan_out\M\s*,\s*} $text {\1} text
regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text
set out [open [file join $work_dir in net.v] w]
puts -nonewline $out $text
close $out

set libs {}
foreach lib [concat $kit_cell_libs_SS $kit_macro_libs] {
    lappend libs '[file normalize $lib]'
}

set template [open [file join [file dirname [info script]] eqcheck_job.yaml] r]
set job [read $template]
close $template
set job [string map [list @TOP@ $top @LIBS@ [join $libs ", "] @CLOCKS@ 'clk' \
                         @THREADS@ $threads @WALL@ $wall_seconds] $job]
set out [open [file join $work_dir job.yaml] w]
puts -nonewline $out $job
close $out
