# =====================================================================
# reference.tcl   gatesyn reference of one level for eqcheck
# =====================================================================
#
# Run as: gatesyn tools/reference.tcl   with SYNTH_TOP, SYNTH_FILES,
# REFERENCE and KIT_TCL in the environment (tools/tools.mk sets them).

set top       $env(SYNTH_TOP)
set reference $env(REFERENCE)

source $env(KIT_TCL)

foreach lib [concat $kit_cell_libs_SS $kit_macro_libs] {
    read_liberty $lib
}

set sources {}
set list_file [open $env(SYNTH_FILES) r]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file

read_rtl -top $top {*}$sources

# The scan outputs are tied low in the RTL and driven by the chains once
# they are stitched, so neither side compares them.
remove_ports scan_out

write_reference -findings $reference.findings $reference
