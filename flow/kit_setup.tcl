# =====================================================================
# kit_setup.tcl   RVT and LVT library lists from the ASAP7 kit
# =====================================================================
#
# Usage: tclsh flow/kit_setup.tcl [OUTPUT_DIR]   (default build/kit)
#
# Writes kit.tcl and kit.mk into OUTPUT_DIR, with unzipped Liberty copies
# under OUTPUT_DIR/lib. The SLVT flavour is never listed.

set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize [expr {$argc > 0 ? [lindex $argv 0] : [file join $root build kit]}]]

if {[info exists env(FLOW_HOME)]} {
    set platform_dir [file join $env(FLOW_HOME) platforms asap7]
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set gds_dir [file join $platform_dir gds]

file mkdir [file join $out_dir lib]

# ---------------------------------------------------------------------
# Flavours, corners and library groups
# ---------------------------------------------------------------------

# Flavour name in the Liberty files, and its tag in the cell names
set flavours {RVT R LVT L}
set corners  {SS TT FF}

# Library group and release tag of the kit's NLDM files
set groups {
    AO      211120
    INVBUF  220122
    OA      211120
    SIMPLE  211120
    SEQ     220123
}

set macros {fakeram_256x128 fakeram7_64x256}

# ---------------------------------------------------------------------
# Liberty per corner
# ---------------------------------------------------------------------

proc plain_copy {source out_dir} {
    if {[file extension $source] ne ".gz"} {
        return $source
    }
    set target [file join $out_dir lib [file rootname [file tail $source]]]
    if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
        set in [open $source rb]
        zlib push gunzip $in
        set partial $target.partial
        set copy [open $partial wb]
        fcopy $in $copy
        close $in
        close $copy
        file rename -force $partial $target
    }
    return $target
}

foreach corner $corners {
    set cell_libs($corner) {}
    foreach {flavour tag} $flavours {
        foreach {group release} $groups {
            set name asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib
            set source [file join $lib_dir $name]
            if {![file exists $source]} {
                set source $source.gz
            }
            if {![file exists $source]} {
                error "kit library missing: $name"
            }
            lappend cell_libs($corner) [plain_copy $source $out_dir]
        }
    }
}

# The SRAM views are typical only, so one file stands for every corner and
# the constraints derate the macros by 10% instead.
set macro_libs {}
foreach macro $macros {
    lappend macro_libs [file join $lib_dir $macro.lib]
}

# ---------------------------------------------------------------------
# LEF and GDS
# ---------------------------------------------------------------------

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]

set cell_lefs {}
set cell_gds {}
foreach {flavour tag} $flavours {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
    lappend cell_gds  [file join $gds_dir asap7sc7p5t_28_${tag}_220121a.gds]
}

# The kit has no layout for its fake SRAMs, so the GDS merge must accept
# them as empty cells.
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs [file join $lef_dir $macro.lef]
}
set gds_allow_empty {fakeram.*}

# ---------------------------------------------------------------------
# Cells kept out of the netlist
# ---------------------------------------------------------------------

# Pattern and reason. DFFASRHQNx1 stays free because it is the only flop
# with an asynchronous clear, which the reset synchronizers need. The ICG
# cells stay free so that the layout can size the clock gates.
set dont_use_rules {
    DFFHQx4_ASAP7_75t_*  "Q output, no scan twin (SDFH has QN only)"
    DFFLQx4_ASAP7_75t_*  "Q output, no scan twin (SDFL has QN only)"
    DHLx*_ASAP7_75t_*    "latch, no scan twin"
    DLLx*_ASAP7_75t_*    "latch, no scan twin"
    SDF*_ASAP7_75t_*     "scan flops are swapped in after the floorplan"
    *x1p*_ASAP7_75t_*    "pin access, as the stock platform bars them"
    *xp*_ASAP7_75t_*     "pin access, as the stock platform bars them"
}
set dont_use {}
foreach {pattern reason} $dont_use_rules {
    lappend dont_use $pattern
}

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

set every_file [concat $cell_libs(SS) $cell_libs(TT) $cell_libs(FF) $macro_libs \
                    $tech_lef $cell_lefs $macro_lefs $cell_gds]
foreach path $every_file {
    if {![file exists $path]} {
        error "kit file missing: $path"
    }
    if {[regexp {SLVT|_SL_} [file tail $path]]} {
        error "SLVT file in the kit lists: $path"
    }
}

# ---------------------------------------------------------------------
# Tcl lists
# ---------------------------------------------------------------------

set tcl_file [open [file join $out_dir kit.tcl.partial] w]
puts $tcl_file "# kit.tcl   written by flow/kit_setup.tcl"
puts $tcl_file [list set kit_platform_dir $platform_dir]
puts $tcl_file [list set kit_corners $corners]
foreach corner $corners {
    puts $tcl_file [list set kit_cell_libs_$corner $cell_libs($corner)]
}
foreach corner $corners {
    puts $tcl_file [list set kit_libs_[string tolower $corner] [concat $cell_libs($corner) $macro_libs]]
}
puts $tcl_file [list set kit_macro_libs       $macro_libs]
puts $tcl_file [list set kit_macros           $macros]
puts $tcl_file [list set kit_tech_lef         $tech_lef]
puts $tcl_file [list set kit_cell_lefs        $cell_lefs]
puts $tcl_file [list set kit_macro_lefs       $macro_lefs]
puts $tcl_file [list set kit_cell_gds         $cell_gds]
puts $tcl_file [list set kit_gds_allow_empty  $gds_allow_empty]
puts $tcl_file [list set kit_dont_use         $dont_use]
puts $tcl_file [list set kit_tie_high         {TIEHIx1_ASAP7_75t_R H}]
puts $tcl_file [list set kit_tie_low          {TIELOx1_ASAP7_75t_R L}]
puts $tcl_file [list set kit_port_driver      BUFx2_ASAP7_75t_R]
close $tcl_file

# ---------------------------------------------------------------------
# Make variables
# ---------------------------------------------------------------------

proc make_line {name values} {
    return [format "%-22s = %s" $name [join $values " \\\n                         "]]
}

set mk_file [open [file join $out_dir kit.mk.partial] w]
puts $mk_file "# kit.mk   written by flow/kit_setup.tcl"
puts $mk_file [make_line KIT_PLATFORM_DIR $platform_dir]
foreach corner $corners {
    puts $mk_file [make_line KIT_CELL_LIBS_$corner $cell_libs($corner)]
}
foreach corner $corners {
    puts $mk_file [make_line KIT_LIBS_$corner [concat $cell_libs($corner) $macro_libs]]
}
puts $mk_file [make_line KIT_MACRO_LIBS      $macro_libs]
puts $mk_file [make_line KIT_MACROS          $macros]
puts $mk_file [make_line KIT_TECH_LEF        $tech_lef]
puts $mk_file [make_line KIT_CELL_LEFS       $cell_lefs]
puts $mk_file [make_line KIT_MACRO_LEFS      $macro_lefs]
puts $mk_file [make_line KIT_CELL_GDS        $cell_gds]
puts $mk_file [make_line KIT_GDS_ALLOW_EMPTY $gds_allow_empty]
puts $mk_file [make_line KIT_DONT_USE        $dont_use]
close $mk_file

# Reasons beside the dont-use patterns, for the reader of the build
set reason_file [open [file join $out_dir dont_use.txt.partial] w]
foreach {pattern reason} $dont_use_rules {
    puts $reason_file [format "%-22s %s" $pattern $reason]
}
close $reason_file

# Replace a list only when its content changes, so that later stages keep
# their stamps.
foreach name {kit.tcl kit.mk dont_use.txt} {
    set target [file join $out_dir $name]
    set partial $target.partial
    set fresh [open $partial r]
    set new_text [read $fresh]
    close $fresh
    set old_text ""
    if {[file exists $target]} {
        set old [open $target r]
        set old_text [read $old]
        close $old
    }
    if {$new_text eq $old_text} {
        file delete $partial
    } else {
        file rename -force $partial $target
    }
}

puts "kit lists in $out_dir: [llength $cell_libs(SS)] cell libraries a corner,\
      [llength $macros] macros, [llength $dont_use] dont-use patterns"
