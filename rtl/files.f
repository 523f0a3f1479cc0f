rtl/crimper_pkg.sv
rtl/clock_gate.sv
rtl/reset_stage.sv
rtl/feedthrough_stage.sv
rtl/sram_2048x64.sv
rtl/sram_1024x64.sv
rtl/axil_chain.sv
rtl/revision_ties.sv
rtl/csr.sv
rtl/mbist.sv
rtl/continual_pilot_rom.sv
rtl/pn_rom.sv
rtl/pilot_map.sv
rtl/carrier_in.sv
rtl/pilot_unit.sv
rtl/interpolator.sv
rtl/cordic.sv
rtl/slicer.sv
rtl/phase_tracker.sv
rtl/combiner.sv
rtl/crimper_sfc.sv
