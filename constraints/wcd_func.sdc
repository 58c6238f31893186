# wcd functional mode

# Core clock
create_clock -name clk -period 12.82 [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Scan off
# Both test inputs are held low in functional mode, which closes every scan
# mux and hands the clock gates and reset synchronizers back to the logic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the cells' derate at
# every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Slew limit
# The SRAMs' Liberty asks for 0.04 ns at their address and mask pins, which no
# cell meets. The flow reads a copy without that limit, and this design-wide
# limit stands in its place, since a limit on single pins is not read.
set_max_transition 0.75 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Beamformer, west edge
set_input_delay {*}$core -max 5.8 [get_ports {beam_valid beam_first beam_header beam_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {beam_valid beam_first beam_header beam_data*}]

# Recorder DMA, east edge
set_output_delay {*}$core -max 5.1 [get_ports {mask_valid mask_first mask_data* mask_detect*}]
set_output_delay {*}$core -min 0.0 [get_ports {mask_valid mask_first mask_data* mask_detect*}]
set_input_delay {*}$core -max 5.1 [get_ports region_ready]
set_input_delay {*}$core -min 0.0 [get_ports region_ready]
set_output_delay {*}$core -max 5.1 [get_ports {region_valid region_data* region_last}]
set_output_delay {*}$core -min 0.0 [get_ports {region_valid region_data* region_last}]

# APB, south edge
set_input_delay {*}$apb -max 20.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 20.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Resets
# rst_n and presetn assert at any time and are released through two-stage
# synchronizers, so their ports get a bound of one core period instead of a
# port budget, and no hold check.
set_max_delay -ignore_clock_latency 12.82 -from [get_ports {rst_n presetn}]
# Asynchronous reset ports have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# Chains 0 to 6 run on clk and chain 7 on pclk. They shift only in shift
# mode, so these budgets are loose.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# Every path between the two clocks is a request or acknowledge into a
# two-flop synchronizer, or qualified data that is loaded only after the
# synchronized request and held until the acknowledge. One core period bounds
# the skew between the bits of a word well inside the two-cycle synchronizer.
set_max_delay -ignore_clock_latency 12.82 -from [get_clocks pclk] -to [get_clocks clk]
# The receiving register samples only after the synchronizer, so hold between
# the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 12.82 -from [get_clocks clk] -to [get_clocks pclk]
# Status and acknowledge into pclk follow the same handshake, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
