# Sign-off settings of crimper_sfc, read by the release and CI configurations

design = "design.json"
patience = 4

# The AXI4-Lite clock is divided from the core clock by the chip, edges aligned
related_clocks = [["core_clk", "axil_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { w_scan_en = 0, w_test_mode = 0, "sg13g2_sdfrbp*/SCE" = 0, "u_scan_end*/D" = 0 }
ports = ["w_scan_in*", "e_scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; their scan enable is the registered copy of w_scan_en, held at 0 on the flops as in functional mode"

# The combiner's latency assertion must stop the bench when its bound is cut
[[fault]]
patch = "tests/faults/latency_bound.patch"
fails = "bench"

# The slicer must skip the light cells, not the heavy ones
[[fault]]
patch = "tests/faults/threshold_compare_inverted.patch"
fails = "bench"

# Bit 12 of the threshold lost between DDWEIGHT and the symbol's configuration, so 0x1800 acts as 0x0800
[[fault]]
patch = "tests/faults/threshold_bit_stuck.patch"
fails = "bench"

# The slicer must take the threshold of its own symbol, not the register's value at the end of input
[[fault]]
patch = "tests/faults/threshold_not_copied.patch"
fails = "bench"
