r02: first placement of both levels
===================================

The lane and the top were placed on the designed floorplan from the r01 netlists.

The lane core came out at 952 x 1,130 um (die 973 x 1,154 um), sized at 53% of
cells and banks with an aspect of 1.19 taken from the top's 1.2 to 1 outline. The
top came out at 2,852 x 2,359 um (1.21 to 1) with all channels at 40.00 um.

=====  ==========  =====================  ======================  ==========
level  overflow    WNS global placement   WNS detailed placement  TNS
=====  ==========  =====================  ======================  ==========
lane   0.099       +1.266 ns              +1.267 ns               0
top    0.096       -0.028 ns              -0.039 ns               -0.077 ns
=====  ==========  =====================  ======================  ==========

The lane's worst path is bank 0's read (6.77 ns) into its capture register. The
top's misses run from ``test_mode`` through the reset bypass mux into each lane's
``rst_n``, whose placed-lane view carried a 2.35 ns setup requirement. Both are
within the 5% (0.43 ns) allowed before routing.

The first placement let the bus flops drift to the middle of the die, so the bus
stages and the buffers' access registers were held in their bands with placement
regions. The floorplan check found the top's TopMetal2 offset placing a strap's
centre rather than its edge, which was fixed so that each tap point has a VDD
strap with VSS beside it.
