# vaasa_det constraints, times in ps and loads in fF
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "vaasa_det.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "func"} {
  create_clock -name core_clk -period 709 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test mode
# The flow leaves scan_en free (SDC_SCAN_EN_FREE), so that shift paths get
# hold repair at the functional period too. Shift times capture and shift
# together at 10 ns with scan_en free.
set scan_en_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]
if {$mode eq "func" && !$scan_en_free} {
  # scan_en is held low in functional operation, so the scan muxes and the
  # clock gates' test enables stay out of functional timing.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
# The integration notes publish that arrival at each corner with a tolerance,
# and the block's own mean may lie anywhere in that band, so every budget
# is widened by the tolerance: the max delays grow and the min delays fall.
# The observation inputs, the tightest ports, carry 3 ps of it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set insertion_tolerance 3

set obs_inputs [get_ports {obs_valid obs_data[*]}]
set obs_outputs [get_ports obs_ready]
set chan_inputs [get_ports {chan_valid chan_data[*]}]
set chan_outputs [get_ports chan_ready]
set soft_inputs [get_ports soft_ready]
set soft_outputs [get_ports {soft_valid soft_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  # Observation and configuration stream
  set_input_delay {*}$outside -max [expr {461 + $insertion_tolerance}] $obs_inputs
  set_input_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $obs_inputs
  set_output_delay {*}$outside -max [expr {461 + $insertion_tolerance}] $obs_outputs
  set_output_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $obs_outputs

  # Channel matrix stream
  set_input_delay {*}$outside -max [expr {284 + $insertion_tolerance}] $chan_inputs
  set_input_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $chan_inputs
  set_output_delay {*}$outside -max [expr {284 + $insertion_tolerance}] $chan_outputs
  set_output_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $chan_outputs

  # Soft output
  set_input_delay {*}$outside -max [expr {320 + $insertion_tolerance}] $soft_inputs
  set_input_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $soft_inputs
  set_output_delay {*}$outside -max [expr {320 + $insertion_tolerance}] $soft_outputs
  set_output_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $soft_outputs

  # Scan
  set_input_delay {*}$outside -max [expr {355 + $insertion_tolerance}] $scan_inputs
  set_input_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $scan_inputs
  set_output_delay {*}$outside -max [expr {355 + $insertion_tolerance}] $scan_outputs
  set_output_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $scan_outputs
} else {
  # Every port has 2 ns outside in shift.
  set shift_inputs [concat $obs_inputs $chan_inputs $soft_inputs $scan_inputs]
  set shift_outputs [concat $obs_outputs $chan_outputs $soft_outputs $scan_outputs]
  set_input_delay {*}$outside -max [expr {2000 + $insertion_tolerance}] $shift_inputs
  set_input_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $shift_inputs
  set_output_delay {*}$outside -max [expr {2000 + $insertion_tolerance}] $shift_outputs
  set_output_delay {*}$outside -min [expr {0 - $insertion_tolerance}] $shift_outputs
}

# Reset
# rst_n is asynchronous at the port and feeds only the first stage of the
# two-stage reset synchronizer. Its path is bounded to half a functional
# cycle so that the reset latency that the specification gives holds within
# one cycle wherever the pin is placed.
set_max_delay 354 -ignore_clock_latency -from [get_ports rst_n]
# A hold check against a source with no clock means nothing.
set_false_path -hold -from [get_ports rst_n]
