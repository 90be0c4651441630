# Top B2 supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and TopMetal1 straps under the spine's and channels' rows, and TopMetal2 pairs
# across the whole die. The VDD straps sit at every sixteenth of the die height, so that the
# die centre and each quadrant's centre fall on a VDD strap with its VSS strap just above.
# The 16 um straps are wide lines, which need 5 um to a long neighbour, so a pair stands 6 um
# apart. The offset places a strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strap 16.0
set pitch [expr {round($die_height / 16.0 * 100.0) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 6.0 -pitch 100.8 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -spacing 6.0 -pitch $pitch -offset $pitch \
  -number_of_straps 15
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Spine macros
# VDD! covers only 39 um (1P) or 47 um (2P) next to the signal pins, so Metal5 straps cross
# the Metal4 supply pins at a fine pitch.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 19.2 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes
define_pdn_grid -name lane -macro -cells {rmi_lane_b2} -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
