# Lane supply grid
# Metal1 rails under the rows, TopMetal1 straps across the whole lane (these are the lane's
# supply pins, which the top reaches from TopMetal2), and Metal5 straps over each bank that
# cross its Metal4 supply pins and rise to TopMetal1.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 6.0 -pitch 50.4 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks' VDD! pins cover only the 39 um next to their signal pins, so the strap pitch
# must put a VDD strap across that stretch in either orientation.
define_pdn_grid -name bank -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 2.0 -pitch 19.2 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
