# Top final report

# Give M8 and M9 their resistance
# The platform leaves them at zero, which stops the drop analysis (PSM-0021).
# The values are those of the kit's extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep net names apart from instance names
source flow/scripts/net_names.tcl

# ECO stage on the routed database
source flow/scripts/top_eco.tcl
