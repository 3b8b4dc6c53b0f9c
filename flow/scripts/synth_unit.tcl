# Unit synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Read one module and what it instantiates
# The preamble's reader takes its top, parameters and black boxes from the
# environment, so the unit's own values are set there first.
set module $::env(SYNTH_UNIT_MODULE)
set ::env(DESIGN_NAME) $module
set ::env(VERILOG_TOP_PARAMS) $::env(SYNTH_UNIT_PARAMS)
set ::env(SYNTH_BLACKBOXES) $::env(SYNTH_UNIT_BLACKBOXES)
read_design_sources
hierarchy -check -top $module

# Map as the flow's own script does
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $module -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Check and write the unit
tee -o $::env(SYNTH_UNIT_NETLIST).stat stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(SYNTH_UNIT_NETLIST)
