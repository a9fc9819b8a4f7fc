# Tethys-TXPWM top, functional mode

# Clocks: clk at 150 MHz, release 3.0's speed grade (specification, Clocks); the cycle timing is that of 135 MHz
set clk_period 6.666
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan mode low in functional use, so the clock gates follow their enables and the reset synchronizers
# are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Hold shift enable low in functional use, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Measure port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Fire strobe
set_input_delay {*}$outside -max 3.3 [get_ports fire]
set_input_delay {*}$outside -min 0.0 [get_ports fire]

# APB3
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Edge codes
set_output_delay {*}$outside -max 2.6 [get_ports tx_code*]
set_output_delay {*}$outside -min 0.0 [get_ports tx_code*]

# Scan data at half a period of its chain's clock, pclk for chain 20 and clk for the others
set core_scan_in [get_ports {scan_in[0:19]}]
set core_scan_out [get_ports {scan_out[0:19]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[20]}]

# Resets, clocked only for check_setup, since the bound below times them
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports preset_n]
# Bound rst_n and preset_n as asynchronous inputs. Each asserts at once and is released through a synchronizer,
# so its arrival needs only a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n preset_n}]
# Drop removal on the asynchronous resets, whose release the synchronizers re-time.
set_false_path -hold -from [get_ports {rst_n preset_n}]

# APB bridge crossing
# Bound clk to pclk paths by one clk period. The acknowledge passes a two-flop synchronizer, and the read data
# and error held beside it settle within the bound, before the synchronized acknowledge selects them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk paths by one clk period. The request passes a two-flop synchronizer, and the held address,
# data and direction settle within the bound, before the synchronized request selects them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from clk to pclk, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from pclk to clk, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
