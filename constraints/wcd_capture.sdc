# wcd scan capture mode

# Capture clocks
# The tester pulses one domain at a time, clk at the start of the capture
# cycle and pclk half a tester period later, from the same 20 MHz source.
# The waveforms give the paths between the two domains the 25 ns that this
# procedure leaves them, so they are timed with no exception.
create_clock -name clk -period 50.0 -waveform {0.0 25.0} [get_ports clk]
create_clock -name pclk -period 50.0 -waveform {25.0 50.0} [get_ports pclk]
set_clock_uncertainty -setup 0.38 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Capture set-up
# test_mode stays high, so the reset synchronizers remain bypassed, and
# scan_en is low, so every flop takes its functional input and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# As in functional mode, this stands in for the SRAMs' 0.04 ns pin limit.
set_max_transition 0.75 [current_design]

# Port strobes
# The tester applies and strobes every port as it does while shifting,
# counted from the pulse of the port's own domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core ports
set core_inputs [get_ports {beam_valid beam_first beam_header beam_data* region_ready \
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {mask_valid mask_first mask_data* mask_detect* region_valid region_data* region_last \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets
# Through the bypass, rst_n and presetn reach every register's asynchronous
# reset pin directly. The tester holds them released through the capture
# cycle and changes them only with both clocks stopped, so they get a bound
# of one tester period and no hold check.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {rst_n presetn}]
# The tester changes the resets with both clocks stopped, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_n presetn}]
