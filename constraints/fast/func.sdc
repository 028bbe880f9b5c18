# Functional mode of the 1.25 GHz speed grade

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off
# Scan enable is held low so that the scan multiplexers and clock gates pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source constraints/common.sdc

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ADC samples, west edge, 40% of the period
set_input_delay {*}$clk_outside -max 320 [get_ports adc_data*]
set_input_delay {*}$clk_outside -min 0 [get_ports adc_data*]

# Carrier-recovery inputs, east edge, 65% of the period
set_input_delay {*}$clk_outside -max 520 [get_ports {cr_err* cr_err_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {cr_err* cr_err_valid}]

# Baseband outputs, east edge, 65% of the period
set_output_delay {*}$clk_outside -max 520 [get_ports {bb_i* bb_q* bb_valid bb_marker}]
set_output_delay {*}$clk_outside -min 0 [get_ports {bb_i* bb_q* bb_valid bb_marker}]

# Register ring, north edge
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_din* ring_shift ring_load}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_din* ring_shift ring_load}]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_dout*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_dout*]

# Scan ports, 40% of the clk period
set_input_delay {*}$clk_outside -max 320 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 320 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stage of their two-flop synchronizers. The zero input delay only gives the
# path a launch clock.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Bound the reset wires to one clk period in place of a setup check, because the pins are asynchronous.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop the reset hold check, because the synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Every path from the ring into clk ends in a two-flop synchronizer or in a register qualified by one. Bound it to one
# clk period, so that held data settles before the synchronized request.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold into clk from the ring, because the synchronizer or the held data absorbs any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The status snapshot and acknowledge back into the ring domain get the same bound.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold into the ring from clk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
