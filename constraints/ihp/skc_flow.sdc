# Kettering-SKC implementation constraints, IHP SG13G2, both modes in one session

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test pins
# scan_mode and scan_en stay free here, so that placement, the clock tree and
# repair see the shift paths too. Sign-off holds them by case analysis in each
# mode instead. scan_clk shares both trees with clk and reg_clk through the
# clock muxes, which never pass both at once.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set clock_ports [get_ports {clk reg_clk scan_clk}]
set data_inputs [get_ports {pix_in_* reg_req reg_we reg_addr* reg_wdata* rst_n reg_rst_n scan_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [get_ports {reg_ack reg_rdata* scan_out*}]
set_load 0.050 [get_ports pix_out_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Pixel input and output
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.4 [get_ports pix_in_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports pix_in_*]
set_output_delay {*}$core_edge -max 4.3 [get_ports pix_out_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_out_*]

# Register port
set port_edge [at_mean_arrival reg_clk]
set_input_delay {*}$port_edge -max 11.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port_edge -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$port_edge -max 11.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Register port to core
# The request level crosses into clk through the two flops of skc_sync. Its
# wire is held to one core period, and hold is not checked between the clocks.
set crossing_ns [get_property [get_clocks clk] period]
set request_sync [get_pins {*u_req_sync*meta*/D}]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# The holding registers load a cycle before the request level rises and stay
# still until the acknowledge, so the core reads them only after its own
# synchronizer has seen the request. One core period bounds their spread.
set holding [get_cells {*u_reg_if*hold_*}]
set_max_delay $crossing_ns -ignore_clock_latency -from $holding -to [get_clocks clk]
set_false_path -hold -from $holding -to [get_clocks clk]

# Core to register port
# The completion level goes back through skc_sync in the reg_clk domain,
# bounded like the request.
set completion_sync [get_pins {*u_done_sync*meta*/D}]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to $completion_sync
set_false_path -hold -from [get_clocks clk] -to $completion_sync

# Read data is loaded at the edge that raises the completion level and held
# until the request falls. reg_clk takes it only after the completion has
# passed both synchronizer stages, so the same bound serves.
set read_data [get_cells {*u_regs*rdata*}]
set_max_delay $crossing_ns -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through
# skc_reset_sync in each domain, and rst_n also enters the reg_clk domain as
# data through the two flops of u_core_rst_port_sync. The pin wires get the
# one-period bound, and removal is left to the synchronizers.
set reset_pins [get_ports {rst_n reg_rst_n}]
set_max_delay $crossing_ns -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# The data pin of u_core_rst_port_sync's first flop has a check only against
# a clocked start, so rst_n gets an input delay on reg_clk. The bound above
# replaces the requirement that it would set.
set_input_delay {*}$port_edge -max 0.0 [get_ports rst_n]
set_input_delay {*}$port_edge -min 0.0 [get_ports rst_n]

# Scan ports and test pins
set shift_edge [at_mean_arrival scan_clk]
set_input_delay {*}$shift_edge -max 10.0 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$shift_edge -min 0.0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$shift_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift_edge -min 0.0 [get_ports scan_out*]

# scan_mode is set before the tester starts any clock and stays put for the
# whole test, so its paths to the clock muxes and reset bypasses are not timed.
set_false_path -from [get_ports scan_mode]
