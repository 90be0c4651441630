r28: ECO 2 on release 1.1's lane and ECO'd top
==============================================

Release 1.2 takes release 1.1's routed lane and ECO'd top and brings their reset and control
nets under the crosstalk bound of 0.35 of the supply, in metal alone (the specification's
"Release 1.2: metal-only ECO 2"). This run built ECO 2's stage and its checks, commits
``6baef69`` to ``c9a9604``, and took both levels through them. Release 1.1's layouts were
rebuilt first and came out with run r15's digests (``runs/r15-layouts.sha256``). ECO 2's
layouts were then built by ``make -C flow eco2-final`` as the flow variant ``eco2``
(``rmi_lane-eco2`` and ``ascella_rmi-eco2``). Crosstalk figures follow the rule of run r27
unless an extraction is named.

The stage
---------

``flow/eco2.mk`` runs three steps on each level, the lane first:

1. ``flow/eco2/reroute.tcl`` routes the nets marked ``reroute`` in the level's list again, on
   Metal2 to Metal5 with the non-default rule ``eco2_shield`` (spacing 0.76 um on Metal2 and
   Metal4, 0.64 um on Metal3 and Metal5), which keeps the next track free on each side. Every
   other routed net is held meanwhile. Its wire is detached and its shapes stand in as fixed
   special wires, which are put back unchanged after the route. The router's checker must
   then find no violation.
2. ``flow/eco2/shields.py`` reads the rerouted DEF and places supply shields on the free track
   on each side of every straight wire of every listed net on Metal2 to Metal5. A shield is a
   stretch of at least 2 um that keeps spacing to every shape with 10 nm of margin. A
   horizontal shield is joined to the grid by a Via2 or Via4 and a short stub on the layer
   below, either to the via stack of a TopMetal1 strap or down a stub and a via stack to a
   Metal1 rail. A vertical shield goes down a via stack to a rail that it crosses. Each
   stretch is joined at two points where it can be, else at one, and a stretch with no way to
   the grid is dropped.
3. ``flow/eco2/load.tcl`` adds the shapes to release 1.1's database, the router's checker must
   find no violation, and the stock flow's final report and GDS merge follow.

The lane's views (LEF, Liberty at each corner, one corner to a session, SPEF and GDS) go to
``build/flow/views/rmi_lane_eco2``. The top is built against them and records their SHA-256
in ``lane_views.sha256`` beside its results. The lane's LEF (``0cffffad...``) equals release
1.1's.

=====================================  ===========  ===========
figure                                 lane         top
=====================================  ===========  ===========
nets on the list                       14           30
nets routed again                      2            9
nets held while routing                20,302       14,280
shield stretches placed                158          596
free stretches dropped, no way to      76           338
the grid
supply shapes added (wires and vias)   910          3,301
=====================================  ===========  ===========

The lists hold every reset and control net over 0.30 of the supply at release 1.1, and at the
top also the trunk ``net5510``. The lane routed ``_00173_`` and ``net4857`` again, the top
``net4392``, ``net3620``, ``net3580``, ``net3581``, ``net3622``, ``net3621``,
``u_band_south.mem_bist_en``, ``net4467`` and ``net4464``.

.. code-block:: text

   shields: 158 placed on 14 nets, 76 free stretches dropped without a way to the grid
   shields: 596 placed on 30 nets, 338 free stretches dropped without a way to the grid
   eco wiring: PASS rmi_lane-eco2: 20304 nets, 2 on the list of 14 changed, 910 supply shapes added (per layer Metal1 194, Metal2 248, Metal3 157, Metal4 260, Metal5 51)
   eco wiring: PASS ascella_rmi-eco2: 14316 nets, 9 on the list of 30 changed, 3301 supply shapes added (per layer Metal1 753, Metal2 1002, Metal3 501, Metal4 849, Metal5 196)

The Metal1 shapes are the via pads of the stacks, which lie inside the rails.

How it got there
----------------

The first layouts had shields on the free tracks and nothing routed again. Checked with the
flow's extraction, the lane kept 2 nets over 0.35 (``_00173_`` 0.404, ``net4857`` 0.369) and
the top 7 (``net3581`` 0.581, ``net3622`` 0.500, ``net3620`` 0.435, ``net3580`` 0.425,
``net3621`` 0.425, ``net4392`` 0.378, ``net4467`` 0.353). Their neighbouring tracks were taken
by other nets, in places by other listed nets (``_00173_`` runs beside ``net2616``). We routed
those nets again with the spacing rule, together with the top's two next in line
(``u_band_south.mem_bist_en`` and ``net4464``), and shielded them after. That left no net over
the bound at either level.

Two faults of those layouts then had to be mended, and neither needed more nets:

- The placement check of the sign-off command flagged 253 lane cells and 495 top cells
  ("blocked layers") under supply wires on Metal2. The stacks down to the rails now use the
  kit's vias with long pads (``Via1_XY_s`` and ``Via2_YX_s``) instead of Metal2 wires, and no
  Metal2 supply wire lies over a logic cell.
- Sign-off's DEF reader extends a special wire by half its width past each end point, which
  the router and KLayout do not. This gave 80 spacing markers in the lane's routing check and
  none in the router's own. Every supply wire is now written half a width short of the
  stretch that was checked.

After that the placement and routing checks passed at both levels.

Crosstalk
---------

Release 1.1 is listed by ``make routed-noise-1.1`` and release 1.2 judged by ``make
routed-noise-1.2``, both on sign-off's and the flow's extractions:

==================  ============  ===============  ===============  =====================================
level               control nets  over 0.35        over 0.30        worst
==================  ============  ===============  ===============  =====================================
lane, release 1.1   971           7                14               0.687 (``_00173_``)
lane, release 1.2   971           0                1                0.322 (``net4717``, scan enable
                                                                    behind an ``sg13g2_inv_2``, 122 um)
top, release 1.1    1,141         20               29               0.665 (``net4392``)
top, release 1.2    1,141         0                1                0.340 (``net6438``, scan enable
                                                                    behind an ``sg13g2_buf_1``, 128 um)
==================  ============  ===============  ===============  =====================================

.. code-block:: text

   control noise: RECORD rmi_lane, 7 of 971 nets over 0.35, not judged
   control noise: RECORD ascella_rmi, 20 of 1141 nets over 0.35, not judged
   control noise: PASS rmi_lane, every one of 971 nets at or under 0.35
   control noise: PASS ascella_rmi, every one of 1141 nets at or under 0.35

Every listed net, before (release 1.1) and after (release 1.2). A length after is given where
the net was routed again. The router named no lane net from either estimate.

=============  ======================  ==================  ======  =======  ======  =====  ============
net            class                   driver              length  ECO 2    before  after  length after
                                                           (um)                            (um)
=============  ======================  ==================  ======  =======  ======  =====  ============
``_00173_``    cg-enable               ``sg13g2_nand2_1``  371.5   reroute  0.687   0.010  383.7
``net4857``    scan-enable             ``sg13g2_buf_1``    30.8    reroute  0.486   0.041  53.0
``net4855``    scan-enable             ``sg13g2_buf_1``    378.1   shield   0.437   0.165
``net2986``    mbist                   ``sg13g2_inv_1``    415.7   shield   0.436   0.113
``net2616``    scan-enable, test-mode  ``sg13g2_buf_2``    800.8   shield   0.429   0.024
``test_mode``  scan-enable, test-mode  ``test_mode`` port  738.9   shield   0.401   0.214
``net2988``    mbist                   ``sg13g2_inv_1``    55.5    shield   0.385   0.269
``net5238``    scan-enable             ``sg13g2_inv_1``    117.3   shield   0.344   0.269
``_00164_``    cg-enable               ``sg13g2_or3_1``    452.0   shield   0.339   0.056
``net4547``    scan-enable             ``sg13g2_buf_2``    347.5   shield   0.334   0.114
``net4717``    scan-enable             ``sg13g2_inv_2``    122.0   shield   0.330   0.322
``net4665``    scan-enable             ``sg13g2_inv_4``    371.7   shield   0.318   0.095
``net4573``    scan-enable             ``sg13g2_inv_2``    429.4   shield   0.318   0.197
``net3923``    scan-enable             ``sg13g2_buf_2``    256.6   shield   0.304   0.127
=============  ======================  ==================  ======  =======  ======  =====  ============

At the top, the last two columns give the router's estimates on release 1.2, from placement
parasitics and from the routed extraction, for the nets that it named.

============================  ======================  ====================  =======  =======  ======  =====  ============  =======  =======
net                           class                   driver                length   ECO 2    before  after  length after  router,  router,
                                                                            (um)                             (um)          placed   routed
============================  ======================  ====================  =======  =======  ======  =====  ============  =======  =======
``net4392``                   scan-enable             ``sg13g2_buf_4``      1,150.5  reroute  0.665   0.003  1,135.6
``net2698``                   scan-enable             ``sg13g2_buf_16``     1,020.8  shield   0.640   0.053
``net3620``                   mbist                   ``sg13g2_inv_2``      958.6    reroute  0.639   0.050  1,075.9
``net2726``                   scan-enable, test-mode  ``sg13g2_buf_16``     1,020.0  shield   0.626   0.001                0.72     0.66
``net3580``                   mbist                   ``sg13g2_inv_2``      942.7    reroute  0.615   0.019  996.0
``net3581``                   mbist                   ``sg13g2_inv_1``      128.8    reroute  0.581   0.004  135.5
``net3622``                   mbist                   ``sg13g2_inv_1``      118.2    reroute  0.542   0.007  124.6
``net3621``                   mbist                   ``sg13g2_inv_1``      149.1    reroute  0.528   0.002  154.4
``net3579``                   mbist                   ``sg13g2_buf_2``      1,024.5  shield   0.516   0.269
``u_band_south.mem_bist_en``  mbist                   ``sg13g2_sdfrbpq_1``  97.9     reroute  0.457   0.044  101.6
``net4501``                   scan-enable             ``sg13g2_buf_1``      253.6    shield   0.454   0.208
``net5043``                   reset                   ``sg13g2_buf_16``     1,060.8  shield   0.429   0.049                0.74     0.66
``net4467``                   scan-enable             ``sg13g2_inv_8``      959.2    reroute  0.407   0.020  981.8
``net5678``                   reset, tap-reset        ``sg13g2_buf_2``      145.9    shield   0.390   0.175
``net4464``                   scan-enable             ``sg13g2_inv_1``      266.8    reroute  0.375   0.064  343.9
``net5151``                   scan-enable             ``sg13g2_buf_2``      163.2    shield   0.371   0.266
``net2924``                   reset, tap-reset        ``sg13g2_buf_16``     1,047.8  shield   0.364   0.018                0.73     0.67
``net5968``                   mbist                   ``sg13g2_buf_1``      913.8    shield   0.362   0.231
``net4390``                   scan-enable             ``sg13g2_inv_8``      1,664.2  shield   0.358   0.267
``u_band_north.mem_bist_en``  mbist                   ``sg13g2_sdfrbpq_1``  115.6    shield   0.352   0.185
``net4752``                   scan-enable             ``sg13g2_buf_2``      555.8    shield   0.345   0.206
``net4693``                   scan-enable             ``sg13g2_inv_1``      192.5    shield   0.343   0.212
``net5372``                   scan-enable, test-mode  ``sg13g2_buf_1``      105.4    shield   0.342   0.254
``net6438``                   scan-enable             ``sg13g2_buf_1``      128.4    shield   0.340   0.340
``net4766``                   scan-enable             ``sg13g2_buf_2``      163.1    shield   0.325   0.191
``net5216``                   scan-enable             ``sg13g2_inv_8``      1,002.2  shield   0.315   0.258
``net6512``                   reset                   ``sg13g2_buf_4``      347.2    shield   0.304   0.124
``net5638``                   scan-enable             ``sg13g2_buf_2``      187.5    shield   0.302   0.274
``net4821``                   reset                   ``sg13g2_buf_1``      46.9     shield   0.302   0.220
``net5510``                   reset                   ``sg13g2_buf_16``     1,040.9  shield   0.254   0.019                0.74     0.67
============================  ======================  ====================  =======  =======  ======  =====  ============  =======  =======

The router's estimate from placement still names the four trunks at 0.72 to 0.74, since no
metal change can move it. From the routed extraction it now names the same four at 0.66 to
0.67, as in run r27, while their extracted figures are 0.001 to 0.049. Both are listed and not
judged.

The lane's input ports are held through release 1.2's top, in ohm:

====================  ===============  =========  ===========  =============
top                   ``mbist_start``  ``rst_n``  ``scan_en``  ``test_mode``
====================  ===============  =========  ===========  =============
release 1.1           5,184            1,531      4,524        4,581
release 1.2           5,183            1,531      4,962        4,580
====================  ===============  =========  ===========  =============

``scan_en`` is held through ``net4464`` at both releases. That net's new route is 77 um longer,
and the wire's part of the hold rose from 197 to 638 ohm.

Checks of the ECO
-----------------

``make eco2-wiring`` compares every net's wires and connections with release 1.1's final DEF.
The lane changed 2 of its 14 listed nets and the top 9 of its 30, and no other net at either
level. Every supply shape of release 1.1 is kept, and one non-default rule was added
(``eco2_shield``). On its bad input (``make eco2-wiring-bad``) a clock net's wire moved by one
track fails at both levels (``_00162_`` in the lane, ``_00497_`` at the top), and a listed
net's wire moved the same way passes.

``make eco2-netlists`` finds both levels' final netlists equal to release 1.1's. Sign-off's
``[frozen]`` counts 0 cells added, removed, resized and moved at both levels. Its
``nets_rerouted`` is 4 in the lane (the 2 nets routed again, VDD and VSS) and 11 at the top
(the 9, VDD and VSS).

``make eco2-xor`` compares the GDS of each level with release 1.1's, layer by layer, in um2:

===========  =======  =========
layer        lane     top
===========  =======  =========
Metal2       93.3     1,695.5
Via1         7.1      55.9
Via2         6.7      53.4
Metal3       168.7    1,443.9
Via3         4.9      36.0
Metal4       853.0    5,504.5
Via4         3.8      31.4
Metal5       495.0    4,739.7
===========  =======  =========

The top is compared flat, with its lanes. No front-end layer differs, nor Metal1, TopVia1,
TopMetal1, TopVia2 or TopMetal2, and the lane cell inside the top equals ``rmi_lane-eco2``'s
own GDS on every layer.

.. code-block:: text

   mask xor: sha256 71eeafcedc333ca267f35fd399d063e3c0917517b4d961ddee20c26f576314a4  build/rmi_lane/final.gds
   mask xor: sha256 93b221eef4530759066b70e1b5adcfacc6440f736fd1f021622c2b42058bc3d8  build/eco2/rmi_lane/final.gds
   mask xor: PASS, old/new differ on 8 layers, allow metal
   mask xor: sha256 11011dab80ed0df68c05c7a846ccdba7222a4fef5e64f6b09fff64e8ed7fc56a  build/eco1/final.gds
   mask xor: sha256 18178d6f2d614d6cbc039da89a10fd86e5b6315eae1ad8e85c778ae1b6caf121  build/eco2/ascella_rmi/final.gds
   mask xor: PASS, old/new differ on 8 layers, rmi_lane equals its own GDS, allow metal

These digests are of this run's files. A GDS carries its build time in its header, so a
rebuilt one has another digest with the same shapes.

The bad inputs (``make eco2-xor-bad``) fail as they must. A lane cell moved by one site
differs on Activ, GatPoly, Cont and pSD, and release 1.1's top compared against release 1.2's
lane fails the lane comparison on 8 layers.

Timing, drop and current
------------------------

Setup and hold, in ns, at the worst mode and corner:

=====================  ===========  ===========  ===========  ===========
level                  setup, 1.1   setup, 1.2   hold, 1.1    hold, 1.2
=====================  ===========  ===========  ===========  ===========
lane (sign-off)        +0.254       +0.255       +0.033       +0.033
top (sign-off)         +0.493       +0.493       +0.038       +0.038
flat (``final-1.2``)   +0.339       +0.339       +0.007       +0.023
=====================  ===========  ===========  ===========  ===========

The flat setup path is still the one into ``u_regfile.port_rdata[9]`` at the slow corner. The
worst flat hold is now the write data of ``u_lane1``'s bank 1 into its SRAM at the fast
corner, where release 1.1's was ``smp_i[3]`` into ``u_sample_in.wr_data[3]``. Both releases'
flat figures were taken with the same scripts in this run. No hold path went below zero, so no
net needed a detour.

=====================================  ============  ============
static drop, % of 1.20 V               release 1.1   release 1.2
=====================================  ============  ============
VDD, 1.25 times the workload           0.477         0.479
VSS, 1.25 times the workload           0.491         0.491
VDD, shift                             0.106         0.106
VSS, shift                             0.112         0.112
=====================================  ============  ============

Current density stays within the LEF's limits at both levels and both powers. It is read by
``scripts/check_current_density_vias.py``, because release 1.1's check reads only vias written
``VIA`` and takes a via's metal from the wires around it, so it could not match ECO 2's joins.
The new script also reads the kit's own vias and takes the metal of a via that a supply net
places alone from the via itself, and otherwise runs the same check. Release 1.1's check is
unchanged. The closest TopMetal2 spacing is 6.000 um, the off-grid check passes with off-grid
shapes only inside the kit's SRAM cells, and the layout figures pass.

Scan and MBIST
--------------

The chain check passes on the lane's 5 chains (the longest 0.1% over the mean, longest link
158.6 um) and the top's 20 (the longest 681 flops, 3.9% over the mean of 655.2, longest link
187.0 um). The shift runs pass 5 of 5 and 20 of 20 chains, and the reset run shows no unknown
output. MBIST through the TAP reads IDCODE ``0x20A51001`` and status ``0x0003`` after 10,362
core cycles, with our SRAM models and with the kit's, and the top bench's MBIST test on the RTL
with the kit's models gives BENCH PASS. The runs with routed timing at the slow and fast
corners pass 20 of 20 chains in shift at 40 ns, and after the capture none of the 13,105
unloaded bits differs from the zero-delay unload. Their TAP runs read IDCODE ``0x20A51001``
and MBIST ``0x0003`` after 10,362 cycles, with no timing-check violation.

Picture
-------

``doc/eco2_west_channel.png`` (``make picture-eco2``) shows a 50 x 20 um window of the top's
west middle channel (x 100 to 150 um, y 1,202 to 1,222 um), release 1.1 above and release 1.2
below, with the shields and their stubs in blue.

Not checked
-----------

- 414 free stretches, 76 in the lane and 338 at the top, had no way to the grid and carry no
  shield.
- The router's estimate from the routed extraction is listed and not judged.
- At the lane level the port nets carry the lane's own couplings, not those of the top's
  trunk up to the pin.
- ``net6438`` at the top stays at 0.340, 0.010 under the bound, with shields along 26 um of
  its 128 um.
- The sign-off runs whose setup and hold are given above were made on the mended layouts
  without ``--record``, so their verdicts stopped at the record check (and the top's at the
  lane's verdict). The release run (r29) signs both levels off with ``--record``.
