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
except = ["FILLER*"]
reason = "fill cells are taken out before the new cells are placed and put back after routing"
