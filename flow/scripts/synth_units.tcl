# Level synthesis, unit by unit

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Find the units below the level's top module
# The front end names an elaborated module after its source module and the
# instance path (sps_row_pipe$sps_row.u_pipe), and the library cells and
# macros are black boxes.
set level $::env(DESIGN_NAME)
set units {}
foreach type [lsort -unique [tee -q -s result.string select -list-mod $level %M]] {
  regsub {^\\} $type {} type
  if {$type eq $level || ![regexp {^([^$]+)\$} $type -> module]} { continue }
  if {[rtlil::has_attr -mod $type blackbox]} { continue }
  lappend units $module
}
set units [lsort -unique $units]
if {![llength $units]} { error "synth_units: no unit found below $level" }
puts "synth_units: $level has units $units"

# Give each unit the level's parameters that it declares
proc unit_parameters {module} {
  set parameters {}
  foreach file $::env(VERILOG_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "(?n)^\\s*module\\s+$module\\M" $text]} { continue }
    dict for {name value} [env_var_or_empty VERILOG_TOP_PARAMS] {
      if {[regexp "parameter\[^;)\]*\\m$name\\M" $text]} { dict set parameters $name $value }
    }
  }
  return $parameters
}

# Map every unit and the level's own logic in processes of their own
# A process of its own starts from the same state whatever the other units
# hold, so a unit's netlist depends only on its own sources.
set unit_dir $::env(RESULTS_DIR)/units
file delete -force $unit_dir
file mkdir $unit_dir
set jobs {}
foreach module [concat $units [list $level]] {
  if {$module eq $level} {
    set parameters [env_var_or_empty VERILOG_TOP_PARAMS]
    set blackboxes $units
  } else {
    set parameters [unit_parameters $module]
    set blackboxes {}
  }
  file mkdir $unit_dir/$module
  lappend jobs [list $module $parameters $blackboxes]
}
set script [file normalize [file dirname [info script]]/synth_unit.tcl]
set job_files {}
foreach job $jobs {
  lassign $job module parameters blackboxes
  set job_file $unit_dir/$module.sh
  set handle [open $job_file w]
  puts $handle "export SYNTH_UNIT_MODULE='$module' SYNTH_UNIT_PARAMS='$parameters'"
  puts $handle "export SYNTH_UNIT_BLACKBOXES='$blackboxes' SYNTH_UNIT_NETLIST='$unit_dir/$module.v'"
  puts $handle "export OBJECTS_DIR='$unit_dir/$module'"
  puts $handle "if ! '$::env(YOSYS_EXE)' -q -l '$unit_dir/$module.log' -c '$script' >/dev/null 2>&1; then"
  puts $handle "  echo 'synth_units: $module failed, see $unit_dir/$module.log'"
  puts $handle "  exit 1"
  puts $handle "fi"
  puts $handle "echo 'synth_units: $module mapped'"
  close $handle
  lappend job_files $job_file
}
set cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
puts "synth_units: mapping [llength $jobs] modules, $cores at a time"
exec -ignorestderr xargs -P $cores -n 1 bash << [join $job_files "\n"] >@ stdout

# Drop the unit parameters from the level's netlist
# The units are mapped with their values already, so their netlists take none.
set handle [open $unit_dir/$level.v]
set lines {}
set type ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\S+) #\($} $line -> name] && $name in $units} {
    set type $name
  } elseif {$type eq ""} {
    lappend lines $line
  } elseif {[regexp {^\s*\) (\S+) \($} $line -> instance]} {
    lappend lines "  $type $instance ("
    set type ""
  }
}
close $handle
set handle [open $unit_dir/$level.v w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# Join the mapped units and flatten
design -reset
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
# Read the netlists from their folder, since the source attributes that the
# reader adds hold the path as given.
set start [pwd]
cd $unit_dir
foreach job $jobs {
  read_verilog -defer [lindex $job 0].v
}
cd $start
tee -q -o $unit_dir/hierarchy.log hierarchy -check -top $level
set handle [open $unit_dir/hierarchy.log]
set text [read $handle]
close $handle
if {[regexp -line {^.*Resizing cell port.*$} $text line]} {
  error "synth_units: a unit's ports differ from its instance: $line"
}
flatten -noscopeinfo

# Merge the units' port wires into the nets that they join
# Left as aliases, they would each take a buffer below.
opt_clean -purge

# Buffer the level's pass-through wires
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Check and write the level
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
