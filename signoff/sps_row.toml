# Dunedin-SPS row partition (sps_row)
include = ["signoff/sps_row.limits.toml", "signoff/sps_row.common.toml"]
design = "designs/sps_row.json"

[files]
synth = "build/flow/sps_row/results/asap7/sps_row/base/1_2_yosys.v"
odb = "build/flow/sps_row/results/asap7/sps_row/base/6_final.odb"
gds = "build/flow/sps_row/results/asap7/sps_row/base/6_final.gds"
