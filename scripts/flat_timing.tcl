# Flat timing of the top and its rows

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scene "$mode.$corner"
set report_file $::env(FLAT_REPORT)
set figures {}

# Report to the log and the report file
proc fail {message} {
  puts "flat_timing: $::scene: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "flat_timing: $::scene: $message"
}

proc note {text} {
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

proc figure {name value {limit ""} {bound max}} {
  if {![string is integer -strict $value]} { set value [format %.1f $value] }
  set line "FIGURE $::scene.$name $value"
  if {$limit ne "" && $bound eq "min"} {
    append line " limit min $limit [expr {$value >= $limit ? "met" : "missed"}]"
  } elseif {$limit ne ""} {
    append line " limit $limit [expr {$value <= $limit ? "met" : "missed"}]"
  }
  lappend ::figures $line
  progress "$name $value[expr {$limit ne "" ? " ([lindex $line end])" : ""}]"
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Check the inputs
foreach variable {FLAT_TOP_NETLIST FLAT_ROW_NETLIST FLAT_TOP_SPEF FLAT_ROW_SPEF FLAT_SDC} {
  set path $::env($variable)
  if {![file isfile $path] || [file size $path] == 0} { fail "$variable: no file $path" }
}
set libraries $::env(FLAT_LIBERTY)
if {![llength $libraries]} { fail "no Liberty files given" }
foreach path $libraries {
  if {![file isfile $path]} { fail "no Liberty file $path" }
}
if {[lsearch -glob $libraries */fakeregfile_128x64.lib] < 0} { fail "the register file's Liberty is not among FLAT_LIBERTY" }
if {[lsearch -glob $libraries *sps_row*] >= 0} { fail "a view of sps_row is among FLAT_LIBERTY; the row is read as its netlist" }

set channel [open $report_file w]
puts $channel "Flat timing, mode $mode, corner $corner"
puts $channel "Top netlist  $::env(FLAT_TOP_NETLIST)"
puts $channel "Row netlist  $::env(FLAT_ROW_NETLIST)"
puts $channel "Top SPEF     $::env(FLAT_TOP_SPEF)"
puts $channel "Row SPEF     $::env(FLAT_ROW_SPEF)"
puts $channel "SDC          $::env(FLAT_SDC)"
puts $channel "Liberty      [join $libraries "\n             "]"
close $channel

# Read the libraries
# The standard cells come first, so that times are in ps.
progress "reading [llength $libraries] Liberty files"
foreach path $libraries { read_liberty $path }

# Link both levels
progress "linking sps_top with the row netlist"
read_verilog $::env(FLAT_ROW_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sps_top

set rows [lsort [lmap cell [get_cells -filter "ref_name == sps_row" *] {get_full_name $cell}]]
if {$rows ne {u_row0 u_row1 u_row2 u_row3 u_row4 u_row5 u_row6 u_row7}} { fail "row instances found: $rows" }
foreach row $rows {
  if {![get_property [get_cells $row] is_hierarchical]} { fail "$row is not linked to the row netlist" }
}
set cell_count [llength [get_cells -hierarchical *]]
progress "$cell_count instances"

# Read the parasitics
proc spef_design {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set design ""
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
  }
  close $channel
  return $design
}

# Check that each SPEF is of its block
foreach {path design} [list $::env(FLAT_TOP_SPEF) sps_top $::env(FLAT_ROW_SPEF) sps_row] {
  set found [spef_design $path]
  if {$found ne $design} { fail "$path is a SPEF of '$found', not of $design" }
}

progress "reading the top's SPEF"
if {![read_spef $::env(FLAT_TOP_SPEF)]} { fail "read_spef $::env(FLAT_TOP_SPEF)" }
foreach row $rows {
  progress "reading the row's SPEF into $row"
  if {![read_spef -path $row $::env(FLAT_ROW_SPEF)]} { fail "read_spef -path $row $::env(FLAT_ROW_SPEF)" }
}

# Read the constraints
# The SDC's port budgets measure the built tree, so the tree counts as built.
progress "reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the register file as the row's SDC does
# The top's SDC never sees the macro, which has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Check the derates as read
set written [file rootname $report_file].sdc
write_sdc $written
set derates {}
set channel [open $written r]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_timing_derate (.*) ([0-9.]+)$} $line -> options value]} continue
  if {[string match {*\[*} $options]} continue
  set kinds {}
  foreach kind {cell_delay net_delay} {
    if {[string match "*-$kind*" $options]} { lappend kinds $kind }
  }
  if {![llength $kinds]} { set kinds {cell_delay net_delay} }
  foreach side {early late} {
    if {[string match "*-$side*" $options]} {
      foreach kind $kinds { dict set derates $side.$kind $value }
    }
  }
}
close $channel
foreach {key expected} {early.cell_delay 0.95 early.net_delay 0.95 late.cell_delay 1.05 late.net_delay 1.05} {
  if {![dict exists $derates $key] || abs([dict get $derates $key] - $expected) > 1e-6} {
    fail "derate $key is [expr {[dict exists $derates $key] ? [dict get $derates $key] : "unset"}], not $expected"
  }
}
note "\nDerates as read: [join [lmap {key value} $derates {list $key $value}] {, }]; fakeregfile_128x64 cells 0.90 and 1.10"

# Check the annotation
# A driver without loads has no net in a SPEF and needs none.
progress "checking the parasitic annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.?\n(.*)Found (\d+) partially unannotated drivers} $annotation -> floating names partial]} {
  fail "unparsed report_parasitic_annotation"
}
if {$partial > 0} { fail "$partial drivers partially annotated" }
set unannotated {}
foreach line [split $names \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin eq ""} { fail "unparsed annotation line: $line" }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} { incr loads }
  }
  $connected finish
  if {$loads} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
}
note "Parasitics: every loaded net annotated ($floating drivers without loads left out)"

# Set the path report format
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 0 1 0 0 1 0 0 0
sta::set_report_path_no_split 0

# Report the worst paths of a search and return the worst slack
proc report_paths {title count args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count $count -endpoint_path_count 1]
  if {![llength $ends]} { fail "no path for $title" }
  set ends [lrange $ends 0 [expr {$count - 1}]]
  note "\n== $title\n"
  sta::redirect_file_append_begin $::report_file
  sta::report_path_ends $ends
  sta::redirect_file_end
  set ::worst_endpoint [get_full_name [[lindex $ends 0] pin]]
  return [picoseconds [[lindex $ends 0] slack]]
}

# Report the worst slack per check
progress "timing"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} { fail "no $check check" }
  figure ${check}_wns_ps [expr {min(0.0, [picoseconds $worst])}]
  figure ${check}_tns_ps [picoseconds [sta::total_negative_slack_cmd $side]]
  figure ${check}_worst_slack_ps [picoseconds $worst] 0 min
}

# Report the worst path of each check
report_paths "Worst setup path" 1 -path_delay max
report_paths "Worst hold path" 1 -path_delay min

# Report paths across the row boundaries
set boundary {}
foreach pin [get_pins u_row*/*] {
  if {![regexp {/(clk|ring_clk)$} [get_full_name $pin]]} { lappend boundary $pin }
}
progress "paths through [llength $boundary] row pins"
figure crossing_setup_ps [report_paths "Worst setup paths across a row boundary" 10 -path_delay max -through $boundary]
figure crossing_hold_ps [report_paths "Worst hold paths across a row boundary" 10 -path_delay min -through $boundary]

# Report the port paths
figure alert_data_setup_ps [report_paths "alert_data output, setup" 1 -path_delay max -to [get_ports alert_data*]]
figure alert_data_hold_ps [report_paths "alert_data output, hold" 1 -path_delay min -to [get_ports alert_data*]]
figure hdr_dst_hold_ps [report_paths "hdr_dst input, hold" 1 -path_delay min -from [get_ports hdr_dst*]]
figure hdr_dst_setup_ps [report_paths "hdr_dst input, setup" 1 -path_delay max -from [get_ports hdr_dst*]]

# Check every pin's slew against the kit's limit
# Some of the kit's files give input pins a looser library default than
# the limit on their cells' pins, so the limit is set on the whole design.
source [file join [file dirname [info script]] .. flow scripts input_slew_limit.tcl]
set kit_libraries [lsearch -all -inline -glob $libraries *asap7sc7p5t*]
if {![llength $kit_libraries]} { fail "no standard cell Liberty among FLAT_LIBERTY" }
if {[catch {kit_max_transition $kit_libraries} slew_limit]} { fail $slew_limit }
set_max_transition $slew_limit [current_design]
figure slew_limit_ps $slew_limit
figure slew_violations [sta::max_slew_violation_count] 0
figure slew_worst_slack_ps [sta::max_slew_check_slack] 0 min
if {[sta::max_slew_violation_count]} {
  sta::redirect_file_append_begin $::report_file
  report_check_types -max_slew -violators
  sta::redirect_file_end
}

# Read the slew where the top drives each row's inputs
progress "slew at the rows' input pins"
set row_input_slew 0.0
set row_input_pin ""
foreach row $rows {
  foreach pin [get_pins $row/* -filter "direction == input"] {
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical] || ![$other is_load]} continue
      set name [get_full_name $other]
      if {[string first $row/ $name] != 0} continue
      incr loads
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $other $property]
        if {$slew > $row_input_slew} {
          set row_input_slew $slew
          set row_input_pin $name
        }
      }
    }
    $connected finish
    if {!$loads} { fail "no load inside $row behind [get_full_name $pin]" }
  }
}
note "\n== Slew at the rows' input pins\n"
note [format "worst %.1f ps at %s, limit %.1f ps" $row_input_slew $row_input_pin $slew_limit]
figure row_input_slew_ps $row_input_slew $slew_limit

# Report hops along the report chain
# OpenSTA finds no path through two hierarchical pins of one net, so each hop is taken through its source's pins alone.
set chain {u_row3 u_row7 u_row6 u_row2 u_row1 u_row5 u_row4 u_row0 top}
foreach source [lrange $chain 0 end-1] target [lrange $chain 1 end] {
  set through [get_pins "$source/chain_out_valid $source/chain_out_data*"]
  foreach {check side} {hold min setup max} {
    set title "Hop $source to $target, $check"
    figure hop_${source}_${target}_${check}_ps [report_paths $title 1 -path_delay $side -through $through] 0 min
    set endpoint_row [expr {[regexp {^(u_row[0-7])/} $::worst_endpoint -> row] ? $row : "top"}]
    if {$endpoint_row ne $target} { fail "$title ends at $::worst_endpoint" }
  }
}

# Measure the clock arrivals
# Clock gates are transparent in shift, where OpenSTA passes no edge through them, so the tree is measured in func.
proc active_transition {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists ::active($cell)]} {
    set ::active($cell) ""
    foreach edge [concat {*}[get_timing_edges -of_objects [get_cells -of_objects $pin]]] {
      if {[$edge from_pin] eq $pin && [$edge role] eq "Reg Clk to Q"} {
        set ::active($cell) [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  return $::active($cell)
}

# Return {clock seconds}, midway between the early and the late latency of the transition.
proc latency {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL"} { return {} }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} { return {} }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend times [expr {[$path arrival] - $edge_time}]
  }
  return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

if {$mode eq "func"} {
  progress "clock arrivals"
  set arrivals {}
  set macro_arrivals {}
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set macro [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
    set transition [expr {$macro ? "rise" : [active_transition $pin]}]
    if {$transition eq ""} { fail "no clock-to-output arc at [get_full_name $pin]" }
    set found [latency $pin $transition]
    if {![llength $found]} {
      incr unclocked
      continue
    }
    lassign $found clock time
    if {$macro} {
      dict lappend macro_arrivals $clock [picoseconds $time]
    } else {
      dict lappend arrivals $clock [picoseconds $time]
    }
  }
  if {![dict exists $arrivals clk]} { fail "no flop clocked by clk" }
  figure unclocked_registers $unclocked
  note "\n== Clock arrivals, midway between early and late (ps)\n"
  dict for {clock times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    note [format "%-9s %6d flops     from %7.1f to %7.1f" $clock [llength $times] $low $high]
    figure ${clock}_flops [llength $times]
    figure ${clock}_flop_arrival_min_ps $low
    if {$clock eq "clk"} {
      figure ${clock}_insertion_ps $high 595
      figure ${clock}_flop_skew_ps [expr {$high - $low}] 100
    } else {
      figure ${clock}_insertion_ps $high
      figure ${clock}_flop_skew_ps [expr {$high - $low}]
    }
  }
  dict for {clock times} $macro_arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    note [format "%-9s %6d macros    from %7.1f to %7.1f" $clock [llength $times] $low $high]
    figure ${clock}_macro_arrival_min_ps $low
    figure ${clock}_macro_arrival_max_ps $high
  }

  # Read each tap at the cells that the row's clk pin drives
  set taps {}
  foreach row $rows {
    set loads [get_pins -quiet -of_objects [get_nets $row/clk] -filter "direction == input"]
    set earliest ""
    foreach pin $loads {
      if {[get_property $pin is_hierarchical]} continue
      set found [latency $pin rise]
      if {![llength $found]} continue
      set time [picoseconds [lindex $found 1]]
      if {$earliest eq "" || $time < $earliest} { set earliest $time }
    }
    if {$earliest eq ""} { fail "no clock arrival behind $row/clk" }
    note [format "tap %-6s %6d loads     first at %7.1f" $row [llength $loads] $earliest]
    figure tap_${row}_ps $earliest
    lappend taps $earliest
  }
  figure tap_spread_ps [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] 15

  # Measure the port registers against their mean
  # The port budgets count from the mean clock arrival that the SDC's
  # at_mean_arrival takes, and the registers on the port paths must lie
  # within 30 ps of their own mean. A register is on a port path where a
  # timed path runs from an input port to it, or from it to an output port.
  progress "port registers"
  # Each search frees the path ends of the one before, so each is read at once.
  set port_registers {}
  set ends [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} { fail "no path from an input port" }
  foreach path $ends {
    set pin [$path pin]
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  set starts [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint]
  if {![llength $starts]} { fail "no path to an output port" }
  foreach path $starts {
    set start [get_property $path startpoint]
    if {[string first / [get_full_name $start]] >= 0} {
      dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  set port_arrivals {}
  foreach name [dict keys $port_registers] {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set macro [get_property [get_lib_cells -of_objects $cell] is_memory]
      set transition [expr {$macro ? "rise" : [active_transition $pin]}]
      set found [latency $pin $transition]
      if {![llength $found]} continue
      lassign $found clock time
      dict lappend port_arrivals $clock [list [picoseconds $time] $name]
    }
  }
  if {![dict exists $port_arrivals clk]} { fail "no port register clocked by clk" }
  note "\n== Port registers, clock arrival midway between early and late (ps)\n"
  dict for {clock entries} $port_arrivals {
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_name
    lassign [lindex $sorted end] high high_name
    set reference [mean_clock_arrival $clock]
    note [format "%-9s %4d port registers, mean %7.1f, from %7.1f (%s) to %7.1f (%s)" $clock [llength $times] \
      $mean $low $low_name $high $high_name]
    note [format "%-9s mean arrival of all its registers, which the port budgets count from: %7.1f" $clock $reference]
    foreach entry $sorted {
      lassign $entry time name
      if {abs($time - $mean) > 30.0} { note [format "          outside the window: %7.1f  %s" $time $name] }
    }
    figure port_registers_${clock} [llength $times]
    figure port_register_${clock}_early_ps [expr {$mean - $low}] 30
    figure port_register_${clock}_late_ps [expr {$high - $mean}] 30
    figure port_register_${clock}_mean_offset_ps [expr {$mean - $reference}]
  }
} else {
  note "\nClock arrivals are measured in func only."
}

# Close the report
figure instances $cell_count
note "\n== Figures\n"
note [join $figures \n]
progress "done"
exit 0
