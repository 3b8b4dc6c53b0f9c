# Input port nets named after their ports

# Load the routed level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]

# Give each input port's net the port's name
# write_verilog joins an input port only to a net of its own name, so a
# scan_in port whose net the stitch had named scan_in0_port was left
# unconnected in the netlist. Only names change: no wire, via or instance.
set renamed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set name [$bterm getName]
  if {[$net getName] eq $name} continue
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 995 "Port net names: a net named $name exists beside [$net getName]."
  }
  utl::info FLW 996 "Port net names: [$net getName] becomes $name."
  $net rename $name
  incr renamed
}
if {!$renamed} {
  utl::error FLW 997 "Port net names: every input port's net already has its name."
}

# Write the database, DEF and netlist as the flow's final stage does
set out $::env(NAMES_OUT)
file mkdir $out
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]

# Extract again, since the SPEF names the nets
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
utl::info FLW 998 "Port net names: $renamed nets renamed, views in $out."
