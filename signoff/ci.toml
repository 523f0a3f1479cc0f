# CI: the bench, coverage, mutants and goals, with the layout figures of the placed database
include = ["signoff/crimper_sfc.limits.toml", "signoff/crimper_sfc.setup.toml"]
name = "crimper_sfc"

[files]
synth = "build/flow/results/ihp-sg13g2/crimper_sfc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crimper_sfc/base/3_place.odb"
