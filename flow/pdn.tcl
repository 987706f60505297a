# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die_left [ord::dbu_to_microns [[$block getDieArea] xMin]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_height [ord::dbu_to_microns [[$block getCoreArea] dy]]

# CORE GRID
# No pins here: the supply pins are the ten taps that the tap script adds on TopMetal2. Metal5
# runs parallel to the rails, so it is a strap layer only over the macros and carries signals
# everywhere else, the sample bus in the central channel among them.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs (VDD west, VSS east, 30 um apart) centred on every fiftieth of the die
# width. The taps sit on odd tenths, so each tap lands on the centre of a pair.
# Straps are 20 um wide on both top layers. Run S1's grid (10 um straps, pairs on odd
# fiftieths) dropped 26.2 mV at the slow corner (2.43%, limit 1.6%), and scripts/ir_split.py
# put 9.6 mV of that in the two-cut stacks from TopMetal1 to the rails, each feeding a whole
# pitch of rail, and 9.3 mV in the taps' feed into their straps. Wider straps alone were
# estimated at 1.70% on VSS, so the pitch is halved too, which halves each stack's current
# and its span of rail (estimate 1.0%). TopMetal1 then fills 57.5% of the core (density
# limit 70%).
set strap 20.0
set pair 30.0
# on the manufacturing grid, with half a pitch on it too
proc on_grid {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}
set pitch [on_grid [expr {$die_width / 50.0}] 0.01]
# offsets count to the first strap's centre line
set first [on_grid [expr {$die_left + $die_width / 50.0 - $pair / 2.0}] 0.005]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap -spacing [expr {$pair - $strap}] \
  -pitch $pitch -offset [on_grid [expr {$first - $core_left}] 0.005] -starts_with POWER \
  -extend_to_boundary

# TopMetal2 pairs across the core, evenly spread
set pitch 130.0
set count [expr {int(floor(($core_height - $pair - $strap) / $pitch)) + 1}]
set offset [on_grid [expr {($core_height - ($count - 1) * $pitch - $pair) / 2.0}] 0.005]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -spacing [expr {$pair - $strap}] \
  -pitch $pitch -offset $offset -starts_with POWER

# Via stacks from the rails are two cuts wide, so they leave Metal2 to Metal4 open under the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross the macros' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and
# reach TopMetal1 above. 15 um apart, so the short VDD! pins along the pin edge get two or more.
# 3 um wide: at 2 um, the strap into a bottom-row macro's supply pin reached 72.2% of the DC
# limit at 1.25 times the peak current in run F4 (70% allowed).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 4.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
