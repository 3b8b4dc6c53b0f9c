# Input transition limit of a timing view

# Read the kit's transition limit
# Every pin limit in the kit's cells is the same, in ps. Some
# files give a looser library default that no pin uses, so the pins decide.
proc kit_max_transition {lib_files} {
  set limits {}
  foreach path $lib_files {
    set text [exec zcat -f $path]
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "input slew limit: $path does not give time in ps"
    }
    set found [regexp -all -inline -line {^\s*max_transition\s*:\s*([0-9.]+)} $text]
    if {![llength $found]} {
      error "input slew limit: $path has no pin with a transition limit"
    }
    foreach {line limit} $found { lappend limits $limit }
  }
  set limits [lsort -unique -real $limits]
  if {[llength $limits] != 1} {
    error "input slew limit: the kit's pins give [llength $limits] limits ($limits)"
  }
  return [lindex $limits 0]
}

# Give every input pin of a view that limit
# write_timing_model writes no transition limit on input pins, so the top's
# repair and its electrical check would not judge the slew that the top
# delivers at a hardened block's pins.
proc limit_input_transition {path limit} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "input slew limit: $path does not give time in ps"
  }
  if {[regexp {max_transition} $text]} {
    error "input slew limit: $path already has a transition limit"
  }
  set count [regsub -all -line {^(\s*)direction : input;$} $text "\\1direction : input;\n\\1max_transition : $limit;" text]
  if {$count == 0} {
    error "input slew limit: $path has no input pin"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $count
}
