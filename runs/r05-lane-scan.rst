r05: lane with scan
===================

With the scan scripts in the flow, 2,627 flops became scan flops in five chains of
521 to 523 flops, each ending in a lockup latch, and the lane went to GDS in 75 s:
WNS +1.15 ns, hold +0.058 ns, no DRC violation, six antenna diodes.

The sign-off electrical check then failed ``port_buffers`` on ``scan_out[4:0]``:
stitching comes after the flow's own port buffering, so those ports met logic
directly. A placement-time hook now buffers every port that meets logic directly
(11 in the lane: ``scan_in``, ``scan_out``, ``scan_en``). After that fix slack and
electrical both pass (setup +0.275 ns, hold +0.043 ns). Scan added 14% to the cell
area, which rose to 334,038 um2 (58.9% of the core).

Swapping the flops after the floorplan had put the lane at 58.0% against its 53%
start, which failed the floorplan check, so the swap now runs before the floorplan
is sized, and the lane's outline grew from 973 x 1,154 um to 1,004 x 1,191 um.
