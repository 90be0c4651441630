r19: the B2 top placed
======================

We placed ``ascella_rmi_b2`` against the routed B2 lane's views (r18), with the top's
flops swapped for scan flops and the 20 chains stitched after global placement as in
release 1.1. The outline comes from the lane's LEF: 40 um west channel, two lanes of
1,153.35 um each side of an 864.50 um spine, and two lane heights of 1,323.33 um with a
40 um channel between them. The die is 3,212.16 x 2,695.14 um, 1.192 to 1 and
8.657 mm2, against the plan's about 3,175 x 2,640 um, because the lane came out 1.6%
wider and 1.8% taller than its estimate (r17).

Two things differ from release 1.1's spine, both for the scan links. The ring lane's
exit lockup latches sit about 66 um inside its east edge, against 10 um in release
1.1, and with 200 um bands the links from the east lanes into the north and south bands
came out at 201 to 228 um. The outer bands are now 240 um deep. With the max tables
right against the input buffers, the links from their access rows into the centre band
were 250 to 350 um, so the centre band keeps its 1,000 um and the extra height becomes
a 192.78 um gap between each input buffer and its max table, soft-blocked during global
placement.

.. code-block:: text

   top B2: lane 1153.35 x 1323.33 um, spine 864.50 um, die 3212.16 x 2695.14 um, 8.657 mm2
   top B2 floorplan: PASS (0 failures)
   20 chains, 15597 flops, mean 779.9, longest 791 (+1.4%), longest link 191.5 um, 72 flops left out of scan
   scan chains: pass

The 72 flops left out are all on tck: the TAP's 70 (eight more status bits than release
1.1's 62) and the two of its status reset synchronizer. The plain channels are all
40.00 um, and the strips beside the input buffers and the margins beside the max tables
hold cell rows. Standard cells (12,391 as placed, 0.251 mm2) fill 13.7% of the free rows.

Timing at the slow corner, with 5% OCV and the setup uncertainty, in the flow's own
mode, in which ``test_mode`` and ``scan_en`` are left free:

==================================  ===================  ====================
stage                               routed views         placed views (trial)
==================================  ===================  ====================
global placement, WNS / TNS (ns)    -0.164 / -0.228      -0.129 / -0.255
detailed placement, WNS / TNS (ns)  +0.151 / 0           -0.096 / -0.287
after clock tree and repair (ns)    +0.385               -0.247
after global route and repair (ns)  +0.532, hold +0.100  +0.278
global route overflow               4 (Metal2)           2
==================================  ===================  ====================

The worst path at detailed placement runs from ``test_mode`` through
``u_core_reset_sync``'s bypass into ``rst_n`` of ``u_lane1`` and ``u_lane3``, which no
real mode times, since ``test_mode`` is held in each. At global placement it was the
band flops into ``scan_out[16]`` to ``scan_out[19]``. The longest paths of the top's own
logic all meet with margin: a lane's ``bcast_ready`` into the register file's read mux
(+1.34 ns), the register port's address into the same mux (+1.36 ns, under the 8.5 ns
crossing bound), the result output's skid buffer (+1.41 ns), ``res_ready`` into the sent
count (+0.88 ns), ``u_max0``'s read data into its pin register (+0.88 ns), and the bus
from stage 1 to stage 2 across 2,385 um (+3.88 to +5.58 ns). No RTL change was needed.

``signoff run signoff/ascella_rmi_b2.toml --early`` on the synthesized netlist and on
the placed DEF both give SIGNOFF PARTIAL with lock, sdc (49 items), constrained (40)
and exceptions passing.

Not checked: detailed routing, hold at the fast corner, IR drop and sign-off timing,
and the cause of the four overflows near x 1,700 um, y 775 um. The chain order is
sensitive to placement: links over 200 um came and went with small floorplan changes,
and the longest passes by 8.5 um.
