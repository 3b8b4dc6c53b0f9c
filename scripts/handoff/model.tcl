# Liberty timing model of one corner

source [file join [file dirname [info script]] common.tcl]
set level [require HANDOFF_LEVEL]
set corner [require HANDOFF_CORNER]
set sdc [require_file HANDOFF_SDC]
set out [require HANDOFF_OUT]
load_level

# Leave the clock ports undriven
# write_timing_model counts the clock port's driving cell into every arc,
# so the model is written from the SDC without its clock driver line.
set channel [open $sdc r]
set lines [split [read $channel] \n]
close $channel
set model_sdc [file join [require HANDOFF_WORK] [file rootname [file tail $out]].model.sdc]
set channel [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{?(clk|ring_clk)( ring_clk)?\}?\]} $line]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel
if {!$dropped} { fail "no clock driver line in $sdc" }
read_mode_sdc $model_sdc

# Check that no clock port keeps a driver
set written [file join [require HANDOFF_WORK] [file rootname [file tail $out]].read.sdc]
write_sdc $written
set channel [open $written r]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {[regexp "set_driving_cell \[^\n\]*\\\[get_ports \\{$name\\}\\\]" $text]} { fail "clock port $name still has a driving cell" }
  }
}

# Write the model
write_timing_model -library_name ${level}_$corner -cell_name $level $out
if {![file isfile $out] || [file size $out] == 0} { fail "write_timing_model wrote nothing to $out" }

# Limit the slew at the level's inputs
source [file join [file dirname [info script]] .. .. flow scripts input_slew_limit.tcl]
set channel [open [require_file HANDOFF_LIBERTY] r]
set kit_libs [lsearch -all -inline -glob [split [read $channel] \n] *asap7sc7p5t*]
close $channel
if {![llength $kit_libs]} { fail "no standard cell Liberty in [require_file HANDOFF_LIBERTY]" }
if {[catch {limit_input_transition $out [kit_max_transition $kit_libs]} pins]} { fail $pins }
progress "input transition limit on $pins input pins and buses"
progress "Liberty model $out"

done
