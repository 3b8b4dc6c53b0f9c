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
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Row grid
# The M9 straps drop through M7 and M8 onto the rows' M6 supply pins.
define_pdn_grid -name rows -voltage_domains CORE -macro -cells sps_row \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid rows -layers {M6 M9}
