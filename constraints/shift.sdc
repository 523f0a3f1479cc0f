# Scan shift mode

source /opt/signoff/sdc.tcl

# core_clk and axil_clk
# The chip bypasses its divider in shift, so both clocks run at 20 MHz in phase.
create_clock -name core_clk -period 50.0 -waveform {0 25.0} [get_ports core_clk]
create_clock -name axil_clk -period 50.0 -waveform {0 25.0} [get_ports axil_clk]
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Paths between core_clk and axil_clk
# The two clock pins may arrive up to 0.3 ns apart in shift too, so the
# margin of the functional mode applies here as well.
set_clock_uncertainty -setup 0.64 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.64 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Scan and test controls
# Scan enable and test mode stay free, so that their registered copies are
# timed to every scan flop, clock gate and reset bypass, and to e_scan_en and
# e_test_mode, at the edges where they switch.
# Hold both resets inactive. The tester keeps them high for the whole shift, so
# that shifting never resets a flop, and the bypass from the pins is static.
set_case_analysis 1 [get_ports {w_core_rst_n s_axil_aresetn}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {s_axil_* m_axil_* w_* e_*}]

# Carrier port and instance strap
set core_outside [at_mean_arrival core_clk]
set carrier_inputs [get_ports {s_carrier_tdata* s_carrier_tuser* s_carrier_tvalid inst_id*}]
set_input_delay {*}$core_outside -max 5.0 $carrier_inputs
set_input_delay {*}$core_outside -min 0.0 $carrier_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports s_carrier_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_carrier_tready]

# Cell port
set cell_outputs [get_ports {m_cell_tdata* m_cell_tuser m_cell_tlast m_cell_tvalid}]
set_input_delay {*}$core_outside -max 4.6 [get_ports m_cell_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_cell_tready]
set_output_delay {*}$core_outside -max 4.6 $cell_outputs
set_output_delay {*}$core_outside -min 0.0 $cell_outputs

# AXI4-Lite feedthrough
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_* m_axil_*} -filter "direction == input"]
set axil_outputs [get_ports {s_axil_* m_axil_*} -filter "direction == output"]
set_input_delay {*}$axil_outside -max 41.66 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 41.66 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Core feedthrough, scan and BIST
set west_east_inputs [get_ports {w_* e_*} -filter "direction == input"]
set west_east_outputs [get_ports {w_* e_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 45.66 $west_east_inputs
set_input_delay {*}$core_outside -min 0.0 $west_east_inputs
set_output_delay {*}$core_outside -max 45.66 $west_east_outputs
set_output_delay {*}$core_outside -min 0.0 $west_east_outputs
