# Strip floorplan of the B2 lane

source [file join [file dirname [info script]] banks.tcl]

# Access strip
# The strip holds the access registers of both macros, about 850 flops of 63.5 um2. At the
# placer's density of 0.62 they need 110 um of rows along the 784 um banks, and the two
# halos add 40 um.
set strip 160.0

# Banks
# Each bank is a stack of its two macros with their pin rows facing each other across the
# access strip: bank 0 along the north edge (u_bank0_0 R0 on top, u_bank0_1 MX below it) and
# bank 1 along the south edge (u_bank1_0 MX at the bottom, u_bank1_1 R0 above it). The stacks
# are centred, so that each strip opens at both ends into the columns beside it, and the
# engine lies between the stacks.
set across_x [snap_x [expr {$core_llx + ($core_width - $bank_length) / 2.0}]]
set north_y [expr {$core_ury - $bank_depth}]
set north_inner_y [expr {$north_y - $strip - $bank_depth}]
set south_inner_y [expr {$core_lly + $bank_depth + $strip}]

place_bank [bank bank0_0] $across_x $north_y R0
place_bank [bank bank0_1] $across_x $north_inner_y MX
place_bank [bank bank1_0] $across_x $core_lly MX
place_bank [bank bank1_1] $across_x $south_inner_y R0
report_banks
