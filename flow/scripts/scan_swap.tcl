# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "Scan swap: scan_en drives no net."
}

# Swap the flops
# Each DFFHQN becomes the SDFH of the same drive and Vt under the same name.
# No flop of the design has an asynchronous reset.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "Scan swap: no scan twin for $master_name."
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|DFFASRHQN)} $master_name]} { lappend left "[$inst getName] ($master_name)" }
}
if {[llength $left]} {
  utl::error FLW 923 "Scan swap: [llength $left] registers have no scan twin, first [lindex $left 0]."
}
utl::info FLW 924 "Scan swap: $swapped flops replaced by SDFH."
