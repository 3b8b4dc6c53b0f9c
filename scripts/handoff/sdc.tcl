# Standalone SDC and port budgets of one mode

source [file join [file dirname [info script]] common.tcl]
set level [require HANDOFF_LEVEL]
set mode [require HANDOFF_MODE]
set project_sdc [require_file HANDOFF_PROJECT_SDC]
set out [require HANDOFF_OUT]
load_level
read_mode_sdc $project_sdc

# Measure each clock at SS
# The project SDC counts each budget from the register nearest the mean
# arrival, which at_mean_arrival names as the reference pin. The tool then
# takes that register's late arrival for a maximum delay and its early one
# for a minimum, at inputs and outputs alike, so the plain numbers are
# written from those two.
set means {}
set references {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} { fail "no propagated arrival for $clock" }
  dict set means $clock [format %.1f $mean]
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      dict for {found time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $found 0] eq $clock && [lindex $found 2] eq "rise"} { dict set times $side [format %.1f [sta::time_sta_ui $time]] }
      }
    }
    if {[dict size $times] != 2} { fail "no early and late arrival at [lindex [split $key ,] 1]" }
    dict set references $clock [list [lindex [split $key ,] 1] [dict get $times min] [dict get $times max]]
    progress [format "%s: mean arrival %.1f ps, reference register %s at %.1f ps early and %.1f ps late" $clock $mean \
      {*}[dict get $references $clock]]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Read the project SDC as commands, each with its line number
set channel [open $project_sdc r]
set lines [split [read $channel] \n]
close $channel
set commands {}
set pending ""
set number 0
foreach line $lines {
  incr number
  if {$pending eq ""} { set first $number }
  append pending $line
  if {[string index $pending end] eq "\\"} {
    set pending "[string range $pending 0 end-1] "
    continue
  }
  lappend commands [list $first $pending]
  set pending ""
}

# Evaluate an object expression and return the port names it holds
proc port_names {expression} {
  set objects [uplevel #0 [string range $expression 1 end-1]]
  return [lmap object $objects {get_full_name $object}]
}

# Record a port's budget or note for the CSV
proc note_ports {expression field value} {
  foreach port [port_names $expression] {
    dict set ::budgets $port $field $value
  }
}

# Translate the commands
# Plain SDC commands pass unchanged. Object variables are replaced by their
# expressions and the mean-arrival words by the clock and a plain number.
set kept {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
set variables {}
set clock_variables {}
set budgets {}
set text {}
set guarded 0
set clock_driver_note "# The clock ports' drivers stand on a line of their own, to be left out when a timing model is written."
foreach command $commands {
  lassign $command number line
  set trimmed [string trim $line]

  # Keep comments and blank lines
  # The comment on the project's switch for timing views is replaced where
  # the switch is unwrapped.
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    if {![string match *sps_abstract* $trimmed]} { lappend text $line }
    continue
  }

  # Unwrap the clock drivers that the project leaves out for timing views
  if {[regexp {^if \{!\[info exists ::sps_abstract\]\} \{$} $trimmed]} {
    lappend text $clock_driver_note
    set guarded 1
    continue
  }

  # Unwrap the sign-off constraints that the flow leaves out
  if {[regexp {^if \{!\[info exists ::sps_flow\]\} \{$} $trimmed]} {
    set guarded 1
    continue
  }
  if {$guarded && $trimmed eq "\}"} {
    set guarded 0
    continue
  }

  # Drop the mean-arrival helper
  if {$trimmed eq "source /opt/signoff/sdc.tcl"} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $trimmed -> name clock]} {
    if {![dict exists $means $clock]} { fail "$project_sdc:$number: no clock $clock" }
    dict set clock_variables $name $clock
    lassign [dict get $references $clock] pin early late
    lappend text "# Delays on $clock ($name in the project SDC) count from $pin, the register nearest the mean"
    lappend text "# arrival of [dict get $means $clock] ps at the port registers. The clock reaches it at $early ps early and $late ps late at SS."
    continue
  }
  if {[regexp {^set (\w+) (\[.*\])$} $trimmed -> name expression]} {
    dict set variables $name $expression
    continue
  }

  set words [regexp -inline -all {\S+} $trimmed]
  set verb [lindex $words 0]
  if {$verb ni $kept} { fail "$project_sdc:$number: unparsed line: $trimmed" }

  # Replace the object variables, longest name first
  foreach name [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $variables]] {
    set trimmed [string map [list "\$$name" [dict get $variables $name]] $trimmed]
  }

  # Turn a budget into a plain delay from the mean arrival
  set comment ""
  if {[regexp {\{\*\}\$(\w+)} $trimmed -> name]} {
    if {![dict exists $clock_variables $name]} { fail "$project_sdc:$number: no mean arrival in \$$name" }
    set clock [dict get $clock_variables $name]
    if {![regexp {^(set_input_delay|set_output_delay) \{\*\}\$\w+ -(max|min) (-?[0-9.]+) (\[.*\])$} $trimmed \
        -> verb side budget expression]} {
      fail "$project_sdc:$number: unparsed budget: $trimmed"
    }
    lassign [dict get $references $clock] pin early late
    set mean [dict get $means $clock]
    switch $verb,$side {
      set_input_delay,max { set delay [expr {$budget + $late}]; set how "after the late arrival of $late ps" }
      set_input_delay,min { set delay [expr {$budget + $early}]; set how "after the early arrival of $early ps" }
      set_output_delay,max { set delay [expr {$budget - $late}]; set how "less the late arrival of $late ps" }
      set_output_delay,min { set delay [expr {$budget - $early}]; set how "less the early arrival of $early ps" }
    }
    set comment " ;# $budget ps $how (mean $mean ps)"
    set trimmed "$verb -clock $clock -$side [format %.1f $delay] $expression"
    note_ports $expression direction [expr {$verb eq "set_input_delay" ? "input" : "output"}]
    note_ports $expression clock $clock
    note_ports $expression $side $budget
  }
  if {[string first "\$" $trimmed] >= 0} { fail "$project_sdc:$number: unresolved variable: $trimmed" }

  # Record the other port constraints for the CSV
  if {$verb eq "set_case_analysis" && [regexp {^set_case_analysis (\S+) (\[get_ports .*\])$} $trimmed -> value expression]} {
    note_ports $expression note "constant $value"
  }
  if {$verb eq "set_max_delay" && [regexp {^set_max_delay -ignore_clock_latency ([0-9.]+) -from (\[get_ports .*\])$} $trimmed \
      -> value expression]} {
    note_ports $expression note "set_max_delay $value ps without clock latency"
  }
  if {$verb eq "set_false_path" && [regexp {^set_false_path -hold -from (\[get_ports .*\])$} $trimmed -> expression]} {
    note_ports $expression min_note "hold false path"
  }

  # Split the clock ports' drivers from the data inputs' drivers
  if {$verb eq "set_driving_cell"} {
    if {![regexp {^(set_driving_cell .*) (\[.*\])$} $trimmed -> head expression]} {
      fail "$project_sdc:$number: unparsed driver: $trimmed"
    }
    set ports [port_names $expression]
    set clocked {}
    foreach port $ports {
      if {$port in $clock_ports} { lappend clocked $port }
    }
    if {[llength $clocked] && [llength $clocked] != [llength $ports]} {
      if {$expression ne {[all_inputs]}} { fail "$project_sdc:$number: clock and data drivers in one list: $trimmed" }
      lappend text "$head \[all_inputs -no_clocks\]"
      lappend text $clock_driver_note
      set trimmed "$head \[get_ports {[join $clocked]}\]"
    }
  }
  lappend text "$trimmed$comment"
}
if {$guarded} { fail "$project_sdc: unclosed if block" }

# Check every port against the budgets found
# Every input and output that is not a clock has a delay, a constant or a
# bound, and the tool read as many delays as were translated.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set delayed 0
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $supplies} continue
  if {$port in $clock_ports} {
    dict set budgets $port note clock
    continue
  }
  if {![dict exists $budgets $port]} { fail "port $port has no delay, constant or bound in $project_sdc" }
  if {[dict exists $budgets $port max] || [dict exists $budgets $port min]} { incr delayed }
}
set written [file join [require HANDOFF_WORK] [file rootname [file tail $out]].read.sdc]
write_sdc -digits 1 $written
set channel [open $written r]
set read_ports {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{(.*)\}\]$} $line -> direction port]} { dict set read_ports $port 1 }
}
close $channel
if {[dict size $read_ports] != $delayed} {
  fail "the tool holds delays on [dict size $read_ports] ports, the translation on $delayed"
}

# Write the standalone SDC
set title [lindex $lines 0]
set channel [open $out w]
puts $channel "[string trimright $title] (standalone)"
puts $channel ""
puts $channel "# Written by scripts/handoff/sdc.tcl from $project_sdc on [require HANDOFF_ODB] at SS,"
puts $channel "# with the parasitics of [require HANDOFF_SPEF]. Port delays are plain numbers. Each is the"
puts $channel "# budget from the project SDC, counted from the early or late arrival at the register nearest"
puts $channel "# the mean arrival, as the project SDC counts it. The arrivals are earlier at FF, so time hold"
puts $channel "# at FF with the project SDC."
puts $channel [join [lrange $text 1 end] \n]
close $channel
progress "standalone SDC $out, delays on $delayed ports"

# Write the port budgets, one line a port, or a bus whose bits agree
if {[info exists ::env(HANDOFF_BUDGETS)] && $::env(HANDOFF_BUDGETS) ne ""} {
  set bits {}
  dict for {port fields} $budgets {
    set row {}
    foreach field {direction clock max min note min_note} {
      lappend row [expr {[dict exists $fields $field] ? [dict get $fields $field] : ""}]
    }
    if {[lindex $row 0] eq ""} { lset row 0 [string tolower [get_property [get_ports $port] direction]] }
    dict lappend bits [regsub {\[\d+\]$} $port {}] [list $port $row]
  }
  set channel [open $::env(HANDOFF_BUDGETS) w]
  set lines 0
  dict for {base entries} $bits {
    set distinct [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    if {[llength $distinct] == 1} {
      set entries [list [list $base [lindex $distinct 0] [llength $entries]]]
    } else {
      set entries [lmap entry [lsort -dictionary -index 0 $entries] {concat $entry 1}]
    }
    foreach entry $entries {
      lassign $entry port row width
      lassign $row direction clock max min note min_note
      set mean [expr {$clock eq "" ? "" : [dict get $means $clock]}]
      set notes [string trim [join [list $note $min_note] {; }] {; }]
      puts $channel [join [list $mode $port $direction $width $clock $max $min $mean $notes] ,]
      incr lines
    }
  }
  close $channel
  progress "budgets in $::env(HANDOFF_BUDGETS), $lines lines"
}

done
