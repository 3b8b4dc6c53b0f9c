# Routing of an ECO's nets

# Read the held design
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)

# Route the nets left to the router
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 1310 "ECO routing: $violations violations left, see $::env(ECO_DRC_REPORT)."
}
write_def $::env(ECO_ROUTED_DEF)
utl::info FLW 1311 "ECO routing: no violations, wrote $::env(ECO_ROUTED_DEF)"
