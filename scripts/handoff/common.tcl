# Hand-off session helpers

set session $::env(HANDOFF_SESSION)

proc fail {message} {
  puts "handoff: $::session: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "handoff: $::session: $message"
}

proc done {} {
  progress done
  exit 0
}

proc require {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
  return $::env($variable)
}

proc require_file {variable} {
  set path [require $variable]
  if {![file isfile $path] || [file size $path] == 0} { fail "$variable: no file $path" }
  return $path
}

# Read a corner's Liberty files from a list, one a line
# The standard cells come first, so that times are in ps.
proc read_corner_libraries {list_file} {
  set channel [open $list_file r]
  set paths [lsearch -all -inline -not [split [string trim [read $channel]] \n] ""]
  close $channel
  if {![llength $paths]} { fail "no Liberty files in $list_file" }
  foreach path $paths {
    if {![file isfile $path]} { fail "no Liberty file $path" }
  }
  progress "reading [llength $paths] Liberty files from $list_file"
  foreach path $paths { read_liberty $path }
}

# Load the routed level at one corner
proc load_level {} {
  read_corner_libraries [require_file HANDOFF_LIBERTY]
  set odb [require_file HANDOFF_ODB]
  progress "reading $odb"
  read_db $odb
  if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    set spef [require_file HANDOFF_SPEF]
    progress "reading $spef"
    if {![read_spef $spef]} { fail "read_spef $spef" }
  }
}

# Read a mode's SDC on the built tree
# The port budgets measure the tree, so the tree counts as built.
proc read_mode_sdc {path} {
  if {![file isfile $path]} { fail "no SDC $path" }
  progress "reading $path"
  set ::clock_tree_built 1
  read_sdc $path
  set_propagated_clock [all_clocks]
}

proc picoseconds {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}
