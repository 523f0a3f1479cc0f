# Functional mode

source /opt/signoff/sdc.tcl

# core_clk and axil_clk
# The chip divides axil_clk from core_clk, so both are timed together, with
# axil_clk rising on every second core edge.
create_clock -name core_clk -period 11.428 -waveform {0 5.714} [get_ports core_clk]
create_clock -name axil_clk -period 22.856 -waveform {0 11.428} [get_ports axil_clk]
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Paths between core_clk and axil_clk
# The chip's two clock pins may arrive up to 0.3 ns apart, either one first,
# because the chip divides axil_clk and drives it on a tree of its own. Paths
# between the clocks therefore carry 0.3 ns on top of the uncertainty above,
# in both directions.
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
# Scan enable and test mode are registered once at the west edge, and every
# scan flop, clock gate and reset bypass reads the registered copy. The case
# therefore goes on the register outputs, not on w_scan_en and w_test_mode.
# The flow and the timing views leave both free (scan_enable_free,
# test_mode_free), so that their paths get hold repair and arcs.
if {![info exists ::scan_enable_free]} {
  # Hold scan enable low, functional capture only
  set_case_analysis 0 [get_pins {u_scan_enable_stage*/Q}]
}
if {![info exists ::test_mode_free]} {
  # Hold test mode low, resets come from the reset registers
  set_case_analysis 0 [get_pins {u_test_mode_stage*/Q}]
} else {
  # Cut setup on the reset pins' bypass into the reset nets. It is open only
  # in test mode, where the tester holds both pins inactive through the shift,
  # so it never carries a transition at the functional period.
  set reset_drivers [get_pins -of_objects [get_nets {core_rst_n axil_rst_n}] -filter "direction == output"]
  set_false_path -setup -from [get_ports {w_core_rst_n s_axil_aresetn}] -through $reset_drivers
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {s_axil_* m_axil_* w_* e_*}]

# Carrier port and instance strap
# inst_id is a static strap, given the carrier budget so that it keeps an ordinary bound.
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
set_input_delay {*}$axil_outside -max 14.516 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 14.516 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Core feedthrough, scan and BIST
set west_east_inputs [get_ports {w_* e_*} -filter "direction == input"]
set west_east_outputs [get_ports {w_* e_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 7.088 $west_east_inputs
set_input_delay {*}$core_outside -min 0.0 $west_east_inputs
set_output_delay {*}$core_outside -max 7.088 $west_east_outputs
set_output_delay {*}$core_outside -min 0.0 $west_east_outputs
