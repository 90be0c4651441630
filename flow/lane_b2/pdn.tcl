# B2 lane supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the lane's supply pins, which the top reaches from TopMetal2. Their
# pitch is two thirds of release 1.1's, so that a whole VDD strap crosses the 39 um of VDD!
# next to the signal pins of a turned bank wherever the bank lies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 6.0 -pitch 33.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

set bank_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set block [ord::get_db_block]
set upright 0
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    if {[$inst getOrient] in {R0 R180 MX MY}} {
      incr upright
    } else {
      incr turned
    }
  }
}

# Upright banks
# Their Metal4 supply pins run north to south, so Metal5 straps cross them. VDD! covers only
# the 39 um next to the signal pins, so the strap pitch must put a VDD strap across that
# stretch in either orientation.
if {$upright} {
  define_pdn_grid -name bank -macro -cells $bank_macro -orient {R0 R180 MX MY} -voltage_domains CORE
  add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 2.0 -pitch 19.2 -offset 4.0
  add_pdn_connect -grid bank -layers {Metal4 Metal5}
  add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
}

# Turned banks
# Their Metal4 supply pins run east to west, along the Metal5 straps, so the lane's own
# TopMetal1 straps reach them where they cross, each through a Metal5 landing. A macro grid
# with TopMetal1 straps of its own would cut the lane's straps over the bank and leave it
# cut off from the rest of the grid.
if {$turned} {
  define_pdn_grid -name bank_turned -macro -cells $bank_macro -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE
  add_pdn_connect -grid bank_turned -layers {Metal4 TopMetal1}
}
