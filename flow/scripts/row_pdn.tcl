# Row partition power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 strap plan
# M6 is shared with the top in periods of 84 tracks (5.376 um). Each half
# period holds one strap, VDD and VSS in turn, and the 42 tracks between two
# straps hold a band of 15 tracks for the top. A VDD strap runs along
# mid-height, so the plan is the same in R0 and MX copies.
set track 0.064
set half_period [expr {42 * $track}]
set strap_width 0.288
set middle [expr {$die_height / 2.0}]
# The lowest strap stays a row above the core's edge, where its M5 vias
# would be cut away (PDN-0195).
set first [expr {int(ceil(($core_ly + $strap_width / 2.0 + 0.27 - $middle) / $half_period))}]
set lowest [expr {$middle + $first * $half_period}]
set first_net [expr {$first % 2 ? "GROUND" : "POWER"}]

# Standard cell grid
# The M6 straps are the partition's supply pins. pdngen measures their
# offset to the strap's centre line.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um, as over the register files. The logic bands end
# at the macros' halos, where the M1 and M2 rails stop and are fed from one
# side only. At a 5.4 um pitch the last pair could stand 4.8 um short of a
# band's edge, and the large clock buffers there read the row's worst drop
# through that length of rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width \
  -spacing [expr {$half_period - $strap_width}] -pitch [expr {2 * $half_period}] \
  -offset [expr {$lowest - $core_ly}] -starts_with $first_net -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# M5 straps over each register file join its M4 rails to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
utl::info FLW 952 [format "Row grid: M6 straps every %.3f um from %.3f um (%s first)." $half_period $lowest $first_net]
