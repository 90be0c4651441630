r06: top with scan, west channel
================================

With scan at both levels, the top's global route overflowed by 480 to 690 edges,
all in the west middle channel on Metal3 and Metal5. The 121 west ports and the
clock must cross that 40 um channel, the only way from the west edge to the spine,
and scan added 16 to 36 chain links across it from registers of the register port,
the sample input and the TAP that had been placed in the channel and along the
west edge. About 130 nets crossed where about 110 tracks were left.

A hard placement blockage over both middle channels brought 687 down to 157, but
rows were cut at the blockage, losing their rails and grid vias, so it was taken
back. A soft blockage along the west edge, which sends those registers to the spine,
with top-only reserves of 0.2 on Metal3 and 0.1 on Metal5, left 3 to 7 edges one
track over, all beside free tracks. Detailed routing closed them: no violation, no
antenna violation (80 diodes), WNS +0.545 ns, hold +0.045 ns, 256,357 um2 of cells.
