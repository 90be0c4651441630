r27: a crosstalk rule for routed layouts
========================================

Release 1.2 mends release 1.1's reset and control nets in metal alone, but the router makes
its crosstalk estimate from placement parasitics, which no metal change can move (finding M1
of the design review). Before ECO 2 was written we shielded one trunk of release 1.1's ECO'd
top and read every figure we have before and after, to settle which figure judges a routed
net. All figures in this record are from the ECO'd top of run r15 (``build/eco1/final.def``)
unless a release is named. The rule that came out of it is in the specification's section
"Crosstalk on a routed layout".

The trial
---------

We took ``net2726``, the ``scan_en`` and ``test_mode`` trunk from the west pins, which runs
1,020 um on Metal5 at y = 1207.5 um from x = 30.8 to 1050.4 um behind an ``sg13g2_buf_16``.
ECO 2's shield script, given a list of this one net, put VDD shields on the two free tracks
beside it, at y = 1207.08 and 1207.92 um. They come to 2,036 um in four pieces, each joined at
two points by Metal4 stubs to the via stacks of the TopMetal1 straps. The router's checker
found no violation on the shielded copy.

The router's estimates
----------------------

============================================  ===================================  ==============================
router's estimate from                        before                               after the shields
============================================  ===================================  ==============================
placement parasitics                          ``net5510`` 0.74, ``net5043`` 0.74,  the same four, unchanged
                                              ``net2924`` 0.73, ``net2726`` 0.72
global routes (release 1.1's database)        two nets, worst ``net5510`` 0.68     not made
routed extraction with couplings              no net ahead of a set or reset pin   ``net2726`` 0.66
============================================  ===================================  ==============================

The placement estimate did not move, as finding M1 expected. A layout read from DEF has no
global routes, so the estimate from them could not be made on the shielded copy. On the routed
extraction the router counted two nets before the shields, both into blocks, and named none
ahead of a set or reset pin, although ``net2726`` had 126.4 fF coupled of 145.7 fF (0.87).
After the shields it named ``net2726`` at 0.66, while its own coupling report gives 26.7 fF
coupled of 267.3 fF, so charge sharing alone bounds the glitch at 0.10. Without the list of
coupling pairs in the extraction the router names nothing at all, and the check's router
script now refuses such an extraction. Its repair also changes 3,812 nets of the ECO'd top
(369 of the 1,141 control nets) before it judges the routed extraction, so its figure is of
another netlist.

Extracted bounds
----------------

The check's own figures on the same extraction with couplings:

=================================  ======  ======  ======  ======  ======  ======
net                                before                  after
---------------------------------  ----------------------  ----------------------
\                                  charge  driven  figure  charge  driven  figure
=================================  ======  ======  ======  ======  ======  ======
``net2726``                        0.868   0.665   0.665   0.083   0.051   0.051
``net2698`` (neighbouring trunk)   0.794   0.654   0.654   0.352   0.122   0.122
``net2924``                        0.798   0.482   0.482   0.798   0.482   0.482
``net5043``                        0.733   0.481   0.481   0.733   0.480   0.480
``net5510``                        0.836   0.288   0.288   0.836   0.288   0.288
=================================  ======  ======  ======  ======  ======  ======

.. code-block:: text

   # before the shields
   net                        class                    driver                 loads length_um coupling_fF  total_fF hold_ohm charge driven coupling router figure  verdict
   net2726                    scan-enable,test-mode    sg13g2_buf_16              1    1020.0      126.44    145.73      307  0.868  0.665    0.665      -  0.665  over
   # after the shields
   net2726                    scan-enable,test-mode    sg13g2_buf_16              1    1020.0       22.75    275.35      307  0.083  0.051    0.051      -  0.051  ok

The total capacitance of ``net2726`` rose from 145.7 to 275.4 fF, which is the shields' ground
capacitance. The neighbouring trunk ``net2698`` gained too. With the extractions that the
check reads, the flow's without the pair list and sign-off's, release 1.1's figure of
``net2726`` is 0.626 (run r24).

Decision
--------

Neither of the router's estimates follows the wiring, and the extracted bounds do. So the
routed extraction judges every routed layout, and the router's estimates from placement and
from the routed extraction are listed beside it (the specification's "Crosstalk on a routed
layout"). The bound stays 0.35 of the supply, and ``make noise-bound``, which now also
sweeps release 1.1's receiving cells, gives the same figure.

The releases under the rule
---------------------------

``make routed-noise`` judges release 2.0 and ``make routed-noise-1.1`` lists release 1.1:

========================  ============  ==============================  =========  ===========  ===================
level                     control nets  worst                           over 0.35  router,      router, placement
                                                                                   routed
========================  ============  ==============================  =========  ===========  ===================
``rmi_lane_b2``           1,237         0.283 (``_00302_``, clock-gate  0          none         none
                                        enable, 385 um)
``ascella_rmi_b2``        1,172         0.174 (``net4663``, scan        0          none         none
                                        enable)
``rmi_lane``              971           0.687 (``_00173_``)             7          none         none
``ascella_rmi``, ECO 1    1,141         0.665 (``net4392``)             20         none         ``net5510`` 0.74,
                                                                                                ``net5043`` 0.74,
                                                                                                ``net2924`` 0.73,
                                                                                                ``net2726`` 0.72
========================  ============  ==============================  =========  ===========  ===================

.. code-block:: text

   control noise: PASS rmi_lane_b2, every one of 1237 nets at or under 0.35
   control noise: PASS ascella_rmi_b2, every one of 1172 nets at or under 0.35
   control noise: RECORD rmi_lane, 7 of 971 nets over 0.35, not judged
   control noise: RECORD ascella_rmi, 20 of 1141 nets over 0.35, not judged

The ECO'd top has one net fewer over the bound than in run r24. ``net5510`` is now 0.254,
under the bound, since its 0.74 came from the router alone.

Lane input ports held through the top
-------------------------------------

``scripts/lane_port_hold.py`` gives each lane input port the resistance that holds it, the
top's driver plus the top's wire up to the lane's pin, worst over the four lanes. Before,
every port took ``sg13g2_buf_4`` (1,271 ohm). In ohm:

===========================  ===============  =========  ===========  =============
top                          ``mbist_start``  ``rst_n``  ``scan_en``  ``test_mode``
===========================  ===============  =========  ===========  =============
``ascella_rmi_b2``           999              1,221      817          754
release 1.1's ECO'd top      5,184            1,531      4,524        4,581
===========================  ===============  =========  ===========  =============

.. code-block:: text

   control noise: ports held through the top: mbist_start 5184 ohm, rst_n 1531 ohm, scan_en 4524 ohm, test_mode 4581 ohm; by the port driver: none

Release 2.0's top holds its lanes' ports about as well as the cell taken before. Release 1.1's
top holds three of them through three to four times the cell's resistance.

Bad inputs
----------

``make routed-noise-bad`` shows the check failing on release 2.0's lane in each of these
cases:

- a reset net with its couplings raised 20 times (0.878)
- a placement file that does not exist
- a placement file that names a net of no such name
- a port hold of 10 Mohm on a port net whose coupling was raised just far enough that its
  real hold keeps it under the bound (0.372)

The router's script fails on an extraction without couplings.

Not checked
-----------

Only one net of the top was shielded, and no lane net. The figures after the shields come from
the one extraction with couplings. The rule leaves out the coupling along the top's trunk up to
a lane's pin, since the lane's check counts only the lane's own couplings at the port net. The
router's estimate from the routed extraction is of a netlist that its repair has changed, so
it is listed and not judged.
