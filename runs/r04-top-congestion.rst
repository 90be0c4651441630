r04: top congestion at global route
===================================

The first global route of the top ended with GRT-0116: 5,812 overflowing edges
(Metal2 3,043, Metal4 1,602, TopMetal1 635). The congestion map showed it where the
bands meet the input buffers' pin rows and in the 40 um strips beside them. Each
fix was judged at global route.

====  ========  ==========================================================================
try   overflow  cause, and the fix that followed
====  ========  ==========================================================================
1     5,812     Band regions kept every other cell out of the bands, so 290 bus port
                buffers, SRAM hold buffers and ties were packed into the strip corners.
                The regions are dropped after global placement and each bus port buffer
                is moved beside its pin.
2     651       The lowest bus bits sat above the west strips. Bus pins are kept 40 um
                inside the buffers' edges.
3     717       A 20 um soft blockage beyond each buffer pin row changed nothing.
4     266       Top-only layer adjustments, Metal2 0.5 and Metal3 0.3.
5     61-79     A deeper soft blockage at the strip mouths gave 116 and was taken back.
6     8-10      Route guides showed half the bus bits going round the buffers through the
                strips while TopMetal1 over the macros was 18% used. The 400 bus crossing
                nets are held to Metal5 and TopMetal1 before global routing (60% used).
7     33        Soft blockages over the four strips during global placement moved the
                read mux and BIST compare gates to the max-table margins.
8     0         The band groups were grown by every gate whose inputs all come from the
                group (823 and 818 cells).
====  ========  ==========================================================================

At global route after try 8: no overflow, WNS +0.49 ns, TNS 0, hold +0.100 ns.
Detailed routing of that layout (the lane still without scan) went from 1,605
violations to 0 in seven rounds, and antenna repair placed 133 diodes.
