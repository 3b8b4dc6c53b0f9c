# Dunedin-SPS top level (sps_top)
include = ["signoff/sps_top.limits.toml", "signoff/sps_top.bumps.toml", "signoff/sps_top.common.toml"]
design = "designs/sps_top.json"

# The top reads eight hardened rows and a 63 MB merged GDS
patience = 3

[vars]
row_views = "build/flow/sps_row/abstract"
row_results = "build/flow/sps_row/results/asap7/sps_row/base"
rtl = "rtl"

[files]
synth = "build/flow/sps_top/results/asap7/sps_top/base/1_2_yosys.v"
odb = "build/flow/sps_top/results/asap7/sps_top/base/6_final.odb"
gds = "build/flow/sps_top/results/asap7/sps_top/base/6_final.gds"
