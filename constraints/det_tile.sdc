# det_tile constraints, in ps and fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "det_tile.sdc: unknown mode $mode"
}

# core_clk
set period [dict get {func 709 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# In func scan_en is held at 0, so the scan muxes and the clock gates' test
# enables stay out of functional timing. The flow leaves it free
# (SDC_SCAN_EN_FREE), so that shift paths get hold repair at the
# functional period too. In shift it is free, and capture is timed at 10 ns.
set scan_en_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]
if {$mode eq "func" && !$scan_en_free} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
# The top launches the broadcast groups from the H feeder's register bank at
# the spine centre, and the residual word from the column's own bank. The
# budgets are derived in the document Tile port budgets.
set far_inputs [get_ports {rst_n hb_* cfg_* xo_rd_valid xo_rd_addr*}]
set near_inputs [get_ports {rb_*}]
set far_outputs [get_ports {xo_done* xo_rd_data*}]
set near_outputs [get_ports {rw_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drivers and loads
# The abstract views are written without driving cells (SDC_NO_DRIVERS),
# because the model would count the driver into every arc.
set no_drivers [expr {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS)}]
if {!$no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 230 $far_inputs
set_input_delay {*}$outside -min 15 $far_inputs
set_input_delay {*}$outside -max 130 $near_inputs
set_input_delay {*}$outside -min 15 $near_inputs
set_output_delay {*}$outside -max 170 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs
set_output_delay {*}$outside -max 80 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

# Scan ports
# In shift each chain meets a register stage of the top at both ends. The
# shift budget is that of a port 2 ns outside the block and 500 um of wire
# away, which covers the register path with room. In func they carry
# nothing and take the broadcast budget.
set scan_in_delay [dict get {func 230 shift 2300} $mode]
set scan_out_delay [dict get {func 170 shift 2300} $mode]
set_input_delay {*}$outside -max $scan_in_delay $scan_inputs
set_input_delay {*}$outside -min 15 $scan_inputs
set_output_delay {*}$outside -max $scan_out_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
