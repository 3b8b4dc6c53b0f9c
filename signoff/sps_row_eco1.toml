# Dunedin-SPS row partition, release 1.1 (saturating drop counter)
include = ["signoff/sps_row.limits.toml", "signoff/sps_row.common.toml"]
name = "sps_row-eco1"
design = "$tree/designs/sps_row.json"

# Equivalence with a fresh synthesis needs longer on the row's hash logic
patience = 3

# The patched sources; eco1-bench-base points it at release 1.0.1's RTL
[vars]
tree = "build/eco1/tree"

# The synthesis of the patched RTL is the reference for equivalence
[files]
synth = "build/eco1/synth/sps_row/results/asap7/sps_row/base/1_2_yosys.v"
odb = "build/eco1/flow/sps_row/results/asap7/sps_row/base/6_final.odb"
gds = "build/eco1/flow/sps_row/results/asap7/sps_row/base/6_final.gds"

# Release 1.0.1's routed row is the start
[frozen]
start = "build/flow/sps_row/results/asap7/sps_row/base/6_final.odb"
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
