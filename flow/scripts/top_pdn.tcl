# Top level power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
source flow/scripts/top_plan.tcl
lassign [row_size] row_width row_height
set plan [top_plan $core_lx $core_ly $row_width $row_height]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channel grid
# M1, M2 and M5 serve the spine and channels, and M8 and M9 carry the supply
# over the whole die; the supply pins are M9. The top keeps no M6 straps of
# its own, because pdngen drops M6 straps that cross the rows' obstructions
# and then cannot close the channels (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

# Find the partitions' clock columns
set row_master [[ord::get_db] findMaster sps_row]
set clock_xs {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $row_master} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend clock_xs $x
  }
}
set clock_xs [lsort -integer -unique $clock_xs]
set step [expr {([lindex $clock_xs 1] - [lindex $clock_xs 0]) / double($dbu)}]
set first_clock [expr {[lindex $clock_xs 0] / double($dbu)}]

# Lay M9 in step with the partition columns
# The rows draw about 180 mA each from the bump array, and single straps
# every 21.6 um dropped 6%. Thirty-two M9 straps a column step, VDD and VSS
# in turn and 1.6 um wide, carry four times the metal and leave a gap
# centred on each partition's clock pin for its M7 drop.
set m9_half [expr {$step / 32.0}]
set m9_width 1.6
if {$m9_half - $m9_width < 1.0} {
  utl::error FLW 1131 [format "Top grid: M9 straps every %.3f um leave less than 1 um between them." $m9_half]
}
set m9_vdd [expr {$first_clock - $m9_half / 2.0}]
set m9_first [expr {$m9_vdd - floor(($m9_vdd - $core_lx - $m9_width / 2) / (2 * $m9_half)) * 2 * $m9_half}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_half - $m9_width}] \
  -pitch [expr {2 * $m9_half}] -offset [expr {$m9_first - $core_lx}] -starts_with POWER
utl::info FLW 1132 [format "Top grid: M9 VDD straps from %.4f um every %.4f um." $m9_first [expr {2 * $m9_half}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep the stacks' M6 and M7 pads narrow
# The deck caps M6's height and M7's width at 0.64 um, and wants 45 nm
# between V6 cuts, where pdngen's arrays stand 34 nm apart. Stacks take at
# most four cuts across and a 0.114 um cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Row grid
# The M9 straps drop through M7 and M8 onto the rows' M6 supply pins.
define_pdn_grid -name rows -voltage_domains CORE -macro -cells sps_row \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# Spread the supply across each row on M8
# The core grid's M8 stops at the rows, whose own M6 straps are too thin to
# carry current sideways between the M9 straps. Each row gets 1 um M8 straps
# midway between its M6 straps, so that the M6 to M9 via stacks pass in the
# gaps; pdngen drops those stacks beside wider straps.
set strap_centre ""
foreach mpin [[$row_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$row_master getWidth] / 2} {
      set strap_centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {$strap_centre eq ""} {
  utl::error FLW 1130 "Top grid: the row master has no full-width M6 VDD strap."
}
set row_period 5.376
set m8_offset [expr {fmod($strap_centre + $row_period / 4.0, $row_period)}]
add_pdn_stripe -grid rows -layer M8 -width 1.0 -spacing [expr {$row_period / 2.0 - 1.0}] -pitch $row_period \
  -offset $m8_offset -starts_with POWER
add_pdn_connect -grid rows -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid rows -layers {M8 M9} -cut_pitch 0.114
utl::info FLW 1133 [format "Top grid: row M8 VDD straps %.3f um above each row's edge and every %.3f um." $m8_offset $row_period]
