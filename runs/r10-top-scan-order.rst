r10: top chains reach the macro rows and the pocket through their nearest flops
================================================================================

The two top links over 200 um of r08 had two causes, both in the chain order.

``u_max1``'s access row (flops at y 643 to 700 um) has a 160 um gap in x at the macro's
centre, and only a column of eight max-tracker flops near x 1,550 um bridges it to the
centre band, 130 um above. The order sorted the row along x and folded it at the unit
nearest the chain, so the chain entered the row at ``u_max1.b_dout_q[15]``, 235 um from
``u_max_tracker.max1_b_addr[1]``. ``u_max0``'s row worked only because a chain happened to
start there from its scan-in port, whose step is free.

The second link lay in ``u_lane3``'s share of the centre band. An empty pocket of the spine
(x 1,625 to 1,775 um, y 1,100 to 1,250 um, only filler cells) cuts a few ``in_hi`` flops
off from the rest of that share, and those were the five flops nearest the lane's first
scan flops, where each chain was anchored. Three chains crossed the pocket at 170 to 196 um.

We changed ``flow/scan/order_chains.py`` for the top only:

* an outlying piece also tries orders that enter and leave through each pair of its members
  nearest the chain, shortened with both ends held;
* runs of the ribbon's master path may move to a link that passes their mouth;
* anchors are the flops for which the longer of the step from the share's main cluster and
  half the step to the lane crossing is shortest;
* pieces stay whole up to 90% of a chain.

On the lane the same moves gave a longest planned link of 184.7 um against 156.4, so the lane
keeps its order, and its rebuilt DEF is identical to r08's.

==============================  ==============  ==============
figure (final top)              r08             r10
==============================  ==============  ==============
longest planned link            235.1 um        164.3 um
links over 200 um               2               0
longest link                    230.2 um        175.0 um
longest chain over the mean     +2.1%           +1.5%
shift simulation, 20 chains     pass            pass
==============================  ==============  ==============

.. code-block:: text

   20 chains, 13050 flops, mean 652.5, longest 662 (+1.5%), longest link 175.0 um, 64 flops left out of scan
   scan chains: pass
   scan shift: 20 passed, 0 failed

The sign-off command's logic, timing and layout groups passed on this layout (setup
+0.565 ns at ``tdo``, hold +0.030 ns at ``u_max1``'s write data, both in func). The
function and deck groups were not run on it, since r11 replaced it.

A DRC run with the kit's extra rules on r09's GDS was stopped after 25 minutes, when its four
tiles held 28 GB and the GDS it read had been replaced. It gave no result.
