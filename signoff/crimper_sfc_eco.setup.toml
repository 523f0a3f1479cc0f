# Sign-off settings of release 1.2, the DDWEIGHT ECO, read by its configuration

# The design and its bench are the patched copy that python3 eco/make_copy.py writes
design = "build/eco/src/design.json"
patience = 4

# The AXI4-Lite clock is divided from the core clock by the chip, edges aligned
related_clocks = [["core_clk", "axil_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "build/eco/src/tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "build/eco/src/tb/sram_models.sv"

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

# Each fault is planted in the patched copy by make_copy.py, since the bench never reads main's rtl/

# The combiner's latency assertion must stop the bench when its bound is cut
[[fault]]
name = "latency_bound"
build = "python3 eco/make_copy.py --fault tests/faults/latency_bound.patch"
fails = "bench"

# The slicer must skip the light cells, not the heavy ones
[[fault]]
name = "threshold_compare_inverted"
build = "python3 eco/make_copy.py --fault eco/faults/threshold_compare_inverted.patch"
fails = "bench"

# Bit 12 of the threshold lost between DDWEIGHT and the symbol's configuration, so 0x1800 acts as 0x0800
[[fault]]
name = "threshold_bit_stuck"
build = "python3 eco/make_copy.py --fault eco/faults/threshold_bit_stuck.patch"
fails = "bench"

# The slicer must take the threshold of its own symbol, not the register's value at the end of input
[[fault]]
name = "threshold_not_copied"
build = "python3 eco/make_copy.py --fault eco/faults/threshold_not_copied.patch"
fails = "bench"
