# Dunedin-SPS top level, release 1.1 (saturating drop counter)
include = ["signoff/sps_top.limits.toml", "signoff/sps_top.bumps.toml", "signoff/sps_top.common.toml"]
name = "sps_top-eco1"
design = "build/eco1/tree/designs/sps_top.json"

# The top reads eight hardened rows and a 63 MB merged GDS
patience = 3

# The changed rows' views and layout, and the patched RTL as their model
[vars]
row_views = "build/eco1/flow/sps_row/abstract"
row_results = "build/eco1/flow/sps_row/results/asap7/sps_row/base"
rtl = "build/eco1/tree/rtl"

# The synthesis of the patched RTL is the reference for equivalence
[files]
synth = "build/eco1/synth/sps_top/results/asap7/sps_top/base/1_2_yosys.v"
odb = "build/eco1/flow/sps_top/results/asap7/sps_top/base/6_final.odb"
gds = "build/eco1/flow/sps_top/results/asap7/sps_top/base/6_final.gds"

# Release 1.0.1's routed top is the start
[frozen]
start = "build/flow/sps_top/results/asap7/sps_top/base/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "an all-layer ECO with the placement frozen: new cells go into free sites beside the counter, and only the nets that they touch are routed again"

# The change needs seven cells and 24 nets (runs/eco1.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 24
