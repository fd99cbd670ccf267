# =====================================================================
# scan_swap.tcl   plain flops to scan flops
# =====================================================================

set_thread_count $::env(LAYOUT_THREADS)
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set out $::env(LEVEL_DIR)

read_db $out/2_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------

# DFFHQN and SDFH share the inverted output, so D to QN keeps its sense.
# SDFH has no asynchronous reset, and the reset synchronizers, whose
# flops all have one, keep their cells.
set scan_twin {
  {^DFFHQNx([1-3])_ASAP7_75t_([RL])$}  {SDFHx\1_ASAP7_75t_\2}
  {^DFFLQNx([1-3])_ASAP7_75t_([RL])$}  {SDFLx\1_ASAP7_75t_\2}
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped 0
set kept    {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set name        [$inst getName]
  set twin        {}
  foreach {pattern replacement} $scan_twin {
    if {[regexp $pattern $master_name]} {
      set twin [regsub $pattern $master_name $replacement]
    }
  }
  set excluded 0
  foreach pattern $keep_flops {
    if {[regexp $pattern $name]} {
      set excluded 1
    }
  }
  if {$twin eq {} || $excluded} {
    dict incr kept $master_name
    continue
  }

  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan cell $twin for $name"
  }
  set scan_flop [odb::dbInst_create $block $master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }

  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $scan_flop
  }

  # Shift input on the flop's own output until the chains are stitched
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}__qn]
  }
  [$scan_flop findITerm SI] connect [$output getNet]
  [$scan_flop findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops swapped"
dict for {master count} $kept {
  puts "scan swap: $count $master kept"
}

# Only the reset synchronizers' flops may remain without scan
dict for {master count} $kept {
  if {![string match DFFASRHQN* $master]} {
    error "flops of $master have no scan twin"
  }
}

global_connect

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------

write_db  $out/3_scan.odb
write_def $out/3_scan.def
