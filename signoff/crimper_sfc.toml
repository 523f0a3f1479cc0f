include = ["signoff/crimper_sfc.limits.toml", "signoff/power_sources.toml", "signoff/crimper_sfc.setup.toml"]

[files]
synth = "build/flow/results/ihp-sg13g2/crimper_sfc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crimper_sfc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/crimper_sfc/base/6_final.gds"
