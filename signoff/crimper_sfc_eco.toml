# Release 1.2: the DDWEIGHT ECO on release 1.1's routed database
include = ["signoff/crimper_sfc.limits.toml", "signoff/power_sources.toml", "signoff/crimper_sfc_eco.setup.toml"]
name = "crimper_sfc-eco"

[files]
synth = "build/flow/results/ihp-sg13g2/crimper_sfc/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crimper_sfc/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/crimper_sfc/eco/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/crimper_sfc/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
# The 102 cells of release 1.1's read path and slicer logic that the changed
# register inputs no longer read, as flow/eco_functional.tcl removes them
except = [
  "u_axil_chain._322_", "u_axil_chain._324_", "u_axil_chain._325_", "u_axil_chain._327_", "u_axil_chain._328_", "u_axil_chain._330_",
  "u_axil_chain._331_", "u_axil_chain._333_", "u_axil_chain._334_", "u_axil_chain._337_", "u_axil_chain._338_", "u_axil_chain._341_",
  "u_axil_chain._342_", "u_axil_chain._344_", "u_axil_chain._345_", "u_axil_chain._347_", "u_axil_chain._348_", "u_axil_chain._350_",
  "u_axil_chain._351_", "u_axil_chain._353_", "u_axil_chain._354_", "u_axil_chain._356_", "u_axil_chain._357_", "u_axil_chain._359_",
  "u_axil_chain._360_", "u_axil_chain._362_", "u_axil_chain._363_", "u_axil_chain._365_", "u_axil_chain._366_", "u_axil_chain._368_",
  "u_axil_chain._369_", "u_axil_chain._371_", "u_axil_chain.fanout6262", "u_csr._385_", "u_csr._386_", "u_csr._387_",
  "u_csr._388_", "u_csr._393_", "u_csr._394_", "u_csr._395_", "u_csr._396_", "u_csr._397_",
  "u_csr._398_", "u_csr._399_", "u_csr._400_", "u_csr._401_", "u_csr._402_", "u_csr._403_",
  "u_csr._404_", "u_csr._408_", "u_csr._409_", "u_csr._410_", "u_csr._411_", "u_csr._412_",
  "u_csr._414_", "u_csr._415_", "u_csr._419_", "u_csr._420_", "u_csr._422_", "u_csr._427_",
  "u_csr._428_", "u_csr._429_", "u_csr._433_", "u_csr._434_", "u_csr._436_", "u_csr._437_",
  "u_csr._438_", "u_csr._439_", "u_csr._440_", "u_csr._444_", "u_csr._445_", "u_csr._447_",
  "u_csr._448_", "u_csr._450_", "u_csr._451_", "u_csr._452_", "u_csr._456_", "u_csr._457_",
  "u_csr._458_", "u_csr._461_", "u_csr._462_", "u_csr._463_", "u_csr._465_", "u_csr._466_",
  "u_csr._468_", "u_csr._469_", "u_csr._470_", "u_csr._471_", "u_csr._472_", "u_csr._473_",
  "u_csr._474_", "u_csr._475_", "u_csr._476_", "u_csr._477_", "u_csr._478_", "u_csr._479_",
  "u_csr._480_", "u_csr._481_", "u_csr.fanout5535", "u_csr.fanout5536", "u_csr.fanout5537", "u_phase_tracker._14614_",
]
reason = "the ECO removes the old logic of the 17 changed register inputs, which nothing reads once they take the new logic"

[[goal]]
figure = "cells_moved"
max = 0

# The patch needs 476 cells (103 registers, a tie for each and 270 logic
# cells) and 3 clock leaves, and the repair of the touched nets gets a quarter
# of that on top
[[goal]]
figure = "cells_added"
max = 600

# The nets whose pins change and those whose wires lie over the new cells,
# 1,194 on the routed trial, and a quarter more for the router's moves
[[goal]]
figure = "nets_rerouted"
max = 1500
