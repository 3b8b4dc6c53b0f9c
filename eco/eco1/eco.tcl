# Drop counter saturation on a routed database

# Load the start database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc eco_fail {message} {
  utl::error FLW 1300 "ECO: $message"
}

proc eco_sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# Find the counter's registers
# The database keeps the escapes of bus brackets in instance names.
set counter {}
foreach inst [$block getInsts] {
  if {[regexp $::env(ECO_COUNTER) [string map {\\ {}} [$inst getName]] -> bit]} {
    lappend counter [list $bit $inst]
  }
}
set counter [lsort -integer -index 0 $counter]
if {[llength $counter] != 16} {
  eco_fail "found [llength $counter] registers of $::env(ECO_COUNTER), not 16"
}
set counter_bits {}
foreach entry $counter {
  set qn [[lindex $entry 1] findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    eco_fail "[[lindex $entry 1] getName] has no QN net"
  }
  lappend counter_bits [$qn getNet]
}
utl::info FLW 1301 "ECO: counter [[lindex $counter 0 1] getName] to [[lindex $counter end 1] getName]"

# Collect the counter's next-state cone
set cone [dict create]
set pending {}
foreach entry $counter {
  lappend pending [[[lindex $entry 1] findITerm D] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $cone [$inst getName]] || [eco_sequential $inst]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
utl::info FLW 1302 "ECO: next-state cone of [dict size $cone] cells"

# Find the enable term and its loads in the cone
# Every gate of the cone that reads the term must be an OR, so that ORing
# the full count into the term stops the increment and nothing else.
lassign [split $::env(ECO_TERM) /] term_inst_name term_pin
set term_inst [$block findInst $term_inst_name]
if {$term_inst eq "NULL"} {
  eco_fail "no instance $term_inst_name"
}
set term_net [[$term_inst findITerm $term_pin] getNet]
set term_loads {}
foreach iterm [$term_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![dict exists $cone [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^OR[2-5]x} $master]} {
    eco_fail "the term [$term_net getName] enters the cone through $master [$inst getName]"
  }
  lappend term_loads $iterm
}
if {[llength $term_loads] == 0} {
  eco_fail "the term [$term_net getName] does not enter the cone"
}
utl::info FLW 1303 "ECO: term [$term_net getName] enters the cone at [llength $term_loads] pins"

# Place the new cells beside the counter
set sum_x 0
set sum_y 0
foreach entry $counter {
  lassign [[lindex $entry 1] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / 16}]
set center_y [expr {$sum_y / 16}]
set new_insts {}
set new_nets {}

proc eco_cell {master_name name} {
  global block db center_x center_y new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  return $inst
}

proc eco_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

# Build the full-count detect
# The registers give QN, so each OR4 is low when its four bits are all one.
set touched [dict create]
set group_nets {}
foreach group {0 1 2 3} {
  set cell [eco_cell OR4x1_ASAP7_75t_L ${prefix}_any_clear$group]
  foreach pin {A B C D} bit [lrange $counter_bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
    [$cell findITerm $pin] connect $bit
    dict set touched [$bit getName] $bit
  }
  set net [eco_net ${prefix}_any_clear${group}_y]
  [$cell findITerm Y] connect $net
  lappend group_nets $net
}
set half_nets {}
foreach half {0 1} {
  set cell [eco_cell NOR2x1_ASAP7_75t_L ${prefix}_half_full$half]
  [$cell findITerm A] connect [lindex $group_nets [expr {2 * $half}]]
  [$cell findITerm B] connect [lindex $group_nets [expr {2 * $half + 1}]]
  set net [eco_net ${prefix}_half_full${half}_y]
  [$cell findITerm Y] connect $net
  lappend half_nets $net
}

# Gate the enable term with the full count
set cell [eco_cell AO21x1_ASAP7_75t_L ${prefix}_hold]
[$cell findITerm A1] connect [lindex $half_nets 0]
[$cell findITerm A2] connect [lindex $half_nets 1]
[$cell findITerm B] connect $term_net
set hold_net [eco_net ${prefix}_hold_y]
[$cell findITerm Y] connect $hold_net
dict set touched [$term_net getName] $term_net
foreach iterm $term_loads {
  $iterm disconnect
  $iterm connect $hold_net
  utl::info FLW 1304 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now reads [$hold_net getName]"
}
global_connect

# Free sites near the counter
# The fill gaps come ranked by the M2 wire over them (eco/held_nets.py
# sites), so that each new cell can reach its pins past the wires that stay.
set needed 0
foreach inst $new_insts {
  incr needed [[$inst getMaster] getWidth]
}
set freed 0
set removed 0
set gaps [open $::env(ECO_FILL_GAPS)]
while {$freed < 2 * $needed && [gets $gaps line] >= 0} {
  foreach name [lrange $line 2 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      eco_fail "no fill cell $name"
    }
    incr freed [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    incr removed
  }
  utl::info FLW 1305 "ECO: fill gap of [expr {[llength $line] - 2}] cells freed, [lindex $line 0] of it under M2, [lindex $line 1] um from the counter"
}
close $gaps
if {$freed < 2 * $needed} {
  eco_fail "the fill gaps give [expr {$freed / double($dbu)}] um of row, [expr {2 * $needed / double($dbu)}] um needed"
}
utl::info FLW 1309 "ECO: $removed fill cells taken out ([expr {$freed / double($dbu)}] um of row)"

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  utl::info FLW 1306 [format "ECO: %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Take out the old wires of the touched nets
set routed [concat [dict keys $touched] [lmap net $new_nets {$net getName}]]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1307 "ECO: [llength $new_insts] cells added, [llength $routed] nets to route: [lsort $routed]"

# Fill the gaps and write the edited design
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_def $::env(OBJECTS_DIR)/eco_edit.def
set listing [open $::env(OBJECTS_DIR)/eco_nets.txt w]
puts $listing [join [lsort $routed] \n]
close $listing
utl::info FLW 1308 "ECO: wrote $::env(OBJECTS_DIR)/eco_edit.def and eco_nets.txt"
