# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the chip
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects the core clock pad on every ULPI test mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Board load
# ----------------------------------------------------------------------------

set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan pins, half the shift period each way
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {ulpi_d1_data[0] ulpi_d1_data[1] ulpi_d1_data[2] ulpi_d1_data[3]}]
set scan_outputs [get_ports {ulpi_d2_data[0] ulpi_d2_data[1] ulpi_d2_data[2] ulpi_d2_data[3]}]

set_input_delay  -clock clk_scan -max 20.0 $scan_inputs
set_input_delay  -clock clk_scan -min  1.0 $scan_inputs
set_output_delay -clock clk_scan -max 20.0 $scan_outputs
set_output_delay -clock clk_scan -min  0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Other pins during shift
# ----------------------------------------------------------------------------

# The tester holds every other pin steady while it shifts. They are timed against the scan clock with the
# same half-period budget, so that no path is left unconstrained.
set other_inputs [get_ports [list ulpi_*_data* ulpi_*_dir ulpi_*_nxt overcurrent_n*]]
set other_inputs [remove_from_collection $other_inputs $scan_inputs]
set_input_delay -clock clk_scan -max 20.0 $other_inputs
set_input_delay -clock clk_scan -min  1.0 $other_inputs

set other_outputs [get_ports [list ulpi_*_data* ulpi_*_stp port_power*]]
set other_outputs [remove_from_collection $other_outputs $scan_outputs]
set_output_delay -clock clk_scan -max 20.0 $other_outputs
set_output_delay -clock clk_scan -min  0.0 $other_outputs

# The reset pin drives every flop directly in test mode and is held inactive while shifting
set_max_delay 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
