r08: scan exits level with the bands, second lane sign-off pass
===============================================================

The lane's ``scan_out`` group moved from 12 um to 170 um below the lane's top edge,
level with the top's bands, and the top's chains now start and end at the flops
nearest each lane crossing, keep outlying groups (such as ``u_max0``'s access row)
in one piece, and swap chain ends across long links. Both levels were rebuilt by
``make layouts``.

==============================  ==============  ==============
figure                          r07             r08
==============================  ==============  ==============
top links over 200 um           16              2
top longest link                354 um          230.2 um
top chain lengths over mean     +0.2%           +2.1%
lane longest link               192.3 um        158.6 um
lane setup / hold at sign-off   +0.055 / +0.043 +0.254 / +0.033 ns
top WNS in the flow             +0.572 ns       +0.55 ns
==============================  ==============  ==============

The two links left both lie beside ``u_max1``: ``u_max_tracker.max1_b_addr[1]`` to
``u_max1.b_dout_q[15]`` (230.2 um) and ``u_broadcast.bcast_i[0]`` to
``u_max_tracker.in_hi[58]`` (207.2 um). ``u_max1``'s access row sits 150 to 300 um
from the centre logic, as ``u_max0``'s did before its group was kept whole. They
stay open in ``signoff/pending``.

The lane's full sign-off run gave SIGNOFF PASS again, 29 checks:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS rmi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its clock latency is 1.52 ns with 0.16 ns of skew at the slow corner, clock slew at
the registers 53 ps, utilization 55.0%, power 29.8 mW, and static IR drop 0.046%
against 0.6%.
