# Tethys-TXPWM tile, functional mode

# Clock: 150 MHz, release 3.0's speed grade (specification, Clocks); the cycle timing is that of 135 MHz
set clk_period 6.666
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan mode low in functional use, so the clock gates follow their enables and the reset pipeline is in the path.
set_case_analysis 0 [get_ports scan_mode]
# Hold shift enable low in functional use, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Measure port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Split each crossing stage of the top evenly. The tile registers in_* and cfg_min_pulse at its north edge and
# drives code from its output registers at the south edge, so half a period on either side leaves the top its
# wire through the interface or south strip and the tile its register at the pin.
set half_period [expr {0.5 * $clk_period}]

# Lane inputs and configuration
set_input_delay {*}$outside -max $half_period [get_ports {in_* cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_* cfg_*}]

# Edge codes
set_output_delay {*}$outside -max $half_period [get_ports code*]
set_output_delay {*}$outside -min 0.0 [get_ports code*]

# Scan data
set_input_delay {*}$outside -max $half_period [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset, clocked only for check_setup, since the bound below times it
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# Bound rst_n as an asynchronous input. It asserts at once and is released through the tile's reset pipeline,
# so its arrival needs only a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Drop removal on rst_n, whose release the reset pipeline re-times.
set_false_path -hold -from [get_ports rst_n]
