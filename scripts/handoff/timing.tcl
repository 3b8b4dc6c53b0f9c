# Timing report of one level, mode and corner

source [file join [file dirname [info script]] common.tcl]
set level [require HANDOFF_LEVEL]
set mode [require HANDOFF_MODE]
set corner [require HANDOFF_CORNER]
set sdc [require_file HANDOFF_SDC]
set report [require HANDOFF_OUT]
set figures {}
file mkdir [file dirname $report]

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc figure {name value} {
  set line "FIGURE $::mode.$::corner.$name $value"
  if {[string match *slack* $name]} { append line [expr {$value < 0 ? " missed" : " met"}] }
  lappend ::figures $line
}

set channel [open $report w]
puts $channel "Timing of $level, mode $mode, corner $corner"
puts $channel "Database     [require HANDOFF_ODB]"
puts $channel "Parasitics   [require HANDOFF_SPEF]"
puts $channel "SDC          $sdc"
puts $channel "Liberty      [require HANDOFF_LIBERTY]"
close $channel

load_level
read_mode_sdc $sdc

# Set the path report format
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_no_split 0

# Report the worst paths of a search and return the worst slack
proc report_paths {title count args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count $count -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set ends [lrange $ends 0 [expr {$count - 1}]]
  note "\n== $title\n"
  sta::redirect_file_append_begin $::report
  sta::report_path_ends $ends
  sta::redirect_file_end
  set ::worst_endpoint [get_full_name [[lindex $ends 0] pin]]
  return [picoseconds [[lindex $ends 0] slack]]
}

# Record the mean clock arrivals
# The standalone SDC does not load the sign-off's arrival procs, so they are loaded here.
if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  figure ${clock}_mean_arrival_ps [format %.1f [mean_clock_arrival $clock]]
}

# Report setup at SS and hold at every corner
set checks {hold min}
if {$corner eq "SS"} { set checks {setup max hold min} }
foreach {check side} $checks {
  set worst [report_paths "Worst $check paths" 10 -path_delay $side]
  if {$worst eq ""} { fail "no $check path" }
  figure ${check}_worst_slack_ps $worst
  figure ${check}_tns_ps [picoseconds [sta::total_negative_slack_cmd $side]]
  progress "$check worst slack $worst ps"
}

# Report the worst path of each port group
# A group is a port or a bus. Clock ports and constants have no paths.
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  dict lappend groups [list [regsub {\[\d+\]$} $name {}] $direction] $port
}
set reported 0
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key base direction
  set ports [dict get $groups $key]
  set point [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check side} $checks {
    set worst [report_paths "Port $base ($direction), $check" 1 -path_delay $side $point $ports]
    if {$worst eq ""} continue
    figure port_${base}_${check}_slack_ps $worst
    incr reported
  }
}
if {!$reported} { fail "no port path" }
progress "$reported port path reports"

# Report the hops along the report chain through the rows' models
if {$level eq "sps_top"} {
  set chain {u_row3 u_row7 u_row6 u_row2 u_row1 u_row5 u_row4 u_row0 top}
  foreach source [lrange $chain 0 end-1] target [lrange $chain 1 end] {
    set through [get_pins "$source/chain_out_valid $source/chain_out_data*"]
    foreach {check side} $checks {
      set title "Hop $source to $target, $check"
      set worst [report_paths $title 1 -path_delay $side -through $through]
      if {$worst eq ""} { fail "no path for $title" }
      set reached [expr {[regexp {^(u_row[0-7])/} $::worst_endpoint -> row] ? $row : "top"}]
      if {$reached ne $target} { fail "$title ends at $::worst_endpoint" }
      figure hop_${source}_${target}_${check}_slack_ps $worst
    }
  }
  progress "hops of the report chain reported"
}

note "\n== Figures\n"
note [join $figures \n]

# Compare the slacks with those of the project SDC
# Both count from the same register's arrivals, so the slacks differ only by
# the rounding of the written delays and of the reports.
if {[info exists ::env(HANDOFF_COMPARE)] && $::env(HANDOFF_COMPARE) ne ""} {
  set tolerance 0.25
  set expected {}
  set channel [open [require_file HANDOFF_COMPARE] r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FIGURE [^.]+\.[^.]+\.(\S+_slack_ps) (-?[0-9.]+)} $line -> name value]} { dict set expected $name $value }
  }
  close $channel
  if {![dict size $expected]} { fail "no slack figures in $::env(HANDOFF_COMPARE)" }
  set found {}
  foreach line $figures {
    if {[regexp {^FIGURE [^.]+\.[^.]+\.(\S+_slack_ps) (-?[0-9.]+)} $line -> name value]} { dict set found $name $value }
  }
  set differences {}
  foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    if {![dict exists $expected $name] || ![dict exists $found $name]} {
      lappend differences "$name in one report only"
    } elseif {abs([dict get $found $name] - [dict get $expected $name]) > $tolerance} {
      lappend differences "$name [dict get $found $name] against [dict get $expected $name]"
    }
  }
  note "\n== Against $::env(HANDOFF_COMPARE)\n"
  note "[dict size $found] slacks compared within [format %.2f $tolerance] ps, [llength $differences] differ"
  if {[llength $differences]} {
    note [join $differences \n]
    fail "[llength $differences] slacks differ from $::env(HANDOFF_COMPARE) by more than [format %.2f $tolerance] ps, first [lindex $differences 0]"
  }
  progress "[dict size $found] slacks agree with $::env(HANDOFF_COMPARE) within [format %.2f $tolerance] ps"
}

done
