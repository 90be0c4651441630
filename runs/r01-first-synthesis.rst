r01: first synthesis
====================

Both levels were synthesized at 8.5 ns from the first complete RTL, with register
names kept and the slow-corner Liberty, the lane as a box at the top.

=========  ======  ======================  ======  ======================
level      cells   without buffers and     flops   standard-cell area
                   inverters                       (um2)
=========  ======  ======================  ======  ======================
rmi_lane   17,805  15,032                  2,609   272,186
top        9,033   6,671                   2,606   183,469
=========  ======  ======================  ======  ======================

The lane lands at 99% of its planned 18,000 cells, so ``BUTTERFLIES`` stays at 1
and the planned size stands. The top is at 75% of its planned 12,000, before scan
and repair.

The layout estimate met 8.5 ns on the lane with 0.09 ns to spare. The ideal-clock
report read -0.64 ns on the butterfly multiply (twiddle register to a partial
product), and the rotator's multiply was -0.7 to -0.9 ns in an earlier RTL. Both
multipliers were then split into partial products and a sum stage with no added
latency, after which the lane synthesized to 16,994 cells with 0.24 ns to spare.
The top met with 0.04 ns to spare, its worst path coming from a lane output,
whose arrival is a guess until the lane's timing views exist.
