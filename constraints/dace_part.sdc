# =====================================================================
# dace_part.sdc   partition constraints for the func and shift modes
# =====================================================================

# Settings from the caller or the environment
foreach {setting default} {MODE func SCAN_EN_FREE 0 PORT_DRIVERS 1} {
    if {![info exists ::$setting]} {
        set ::$setting [expr {[info exists ::env($setting)] ? $::env($setting) : $default}]
    }
}
if {$::MODE ni {func shift}} {
    error "dace_part.sdc: MODE is func or shift, not $::MODE"
}

# =====================================================================
# Clock
# =====================================================================

set clk_period [dict get {func 1111 shift 10000} $::MODE]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Typical-only SRAM views
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =====================================================================
# Design rules
# =====================================================================

set_max_transition 200 [current_design]
set_max_transition 100 -clock_path [get_clocks clk]
set_max_fanout     32  [current_design]

# =====================================================================
# Port environment
# =====================================================================

if {$::PORT_DRIVERS} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# =====================================================================
# West interface: grid, configuration, reset
# =====================================================================

set west_inputs [get_ports {grid_in_* cfg_* rst_n}]
set_input_delay {*}$outside -max 720 $west_inputs
set_input_delay {*}$outside -min 0   $west_inputs

# =====================================================================
# North interface: soft symbols, broadcast
# =====================================================================

set north_inputs [get_ports {soft_in_* bcast_*}]
set_input_delay {*}$outside -max 630 $north_inputs
set_input_delay {*}$outside -min 0   $north_inputs

# =====================================================================
# East interface: delayed grid, estimates
# =====================================================================

set east_outputs [get_ports {grid_out_* est_out_*}]
set_output_delay {*}$outside -max 610 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# =====================================================================
# Scan
# =====================================================================

set scan_budget [expr {0.2 * $clk_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
