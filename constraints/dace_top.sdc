# =====================================================================
# dace_top.sdc   top-level constraints for the func and shift modes
# =====================================================================

# Settings from the caller or the environment
foreach {setting default} {MODE func SCAN_EN_FREE 0 PORT_DRIVERS 1} {
    if {![info exists ::$setting]} {
        set ::$setting [expr {[info exists ::env($setting)] ? $::env($setting) : $default}]
    }
}
if {$::MODE ni {func shift}} {
    error "dace_top.sdc: MODE is func or shift, not $::MODE"
}

# =====================================================================
# Clocks
# =====================================================================

set clk_period  [dict get {func 1111 shift 10000} $::MODE]
set pclk_period [dict get {func 6666 shift 10000} $::MODE]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# =====================================================================
# Mode
# =====================================================================

# scan_en is 0 for functional capture and 1 for scan shift
if {!$::SCAN_EN_FREE} {
    set_case_analysis [expr {$::MODE eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# =====================================================================
# Derates
# =====================================================================

# The partitions have views at every corner, so the top holds no
# typical-only cell and takes the design-wide derate alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =====================================================================
# Design rules
# =====================================================================

set_max_transition 200 [current_design]
set_max_transition 100 -clock_path [get_clocks {clk pclk}]
set_max_fanout     32  [current_design]

# =====================================================================
# Port environment
# =====================================================================

if {$::PORT_DRIVERS} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# =====================================================================
# Core clock: west grid input
# =====================================================================

set_input_delay {*}$core_outside -max 445 [get_ports grid_in_*]
set_input_delay {*}$core_outside -min 0   [get_ports grid_in_*]

# =====================================================================
# Core clock: north soft-symbol input
# =====================================================================

set_input_delay {*}$core_outside -max 610 [get_ports soft_in_*]
set_input_delay {*}$core_outside -min 0   [get_ports soft_in_*]

# =====================================================================
# Core clock: east grid and estimate outputs
# =====================================================================

set east_outputs [get_ports {grid_out_* est_out_*}]
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# =====================================================================
# APB clock: south APB port
# =====================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 3000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# =====================================================================
# Resets
# =====================================================================

# rst_n and presetn assert asynchronously and release through the reset
# synchronizers, so their paths are bounded to one period of the clock
# they reach and carry no hold check.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# =====================================================================
# Crossing between pclk and clk
# =====================================================================

# Every access crosses by request and acknowledge through two-flop
# synchronizers, and the held address, data and answer stay stable for
# two cycles or more of the receiving clock. Bounding each direction to
# one core period keeps those paths short without a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# =====================================================================
# Scan
# =====================================================================

# Chain 13 shifts in pclk, every other chain in clk: 0 to 12 are the
# top's own, 14 onwards the partitions' 12 each
set core_scan_budget [expr {0.2 * $clk_period}]
set apb_scan_budget  [expr {0.2 * $pclk_period}]
set apb_chain        13
set scan_chains      [expr {14 + 8 * 12}]

set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $apb_chain} {
        lappend core_chains $chain
    }
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0                 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0                 $core_scan_out

set_input_delay  {*}$apb_outside -max $apb_scan_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb_outside -min 0                [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0                [get_ports "scan_out\[$apb_chain\]"]

# scan_en is held by case analysis in both modes and timed only where it
# is left free. It counts from clk, so its paths into pclk flops fall
# under the bound of the crossing.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0                 [get_ports scan_en]
