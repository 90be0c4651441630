r24: crosstalk on B2's reset and control nets
=============================================

Run r20 had left a warning of the router: switching neighbours could move five nets ahead
of reset pins by up to 0.78 of the supply, ``net3018`` among them, about 1.3 mm long and
ending at the reset of ``u_tap``'s ``tdo`` register. No limit judges that, but a glitch of
that size on an asynchronous reset can clear a register in silicon, so we treated it as a
fault. This run derived the bound (0.35 of the supply, in the specification's section "B2
crosstalk on reset and control nets"), wrote the check (``make final-noise-b2``), measured
both releases with it and mended B2's layouts at the cause. The layouts that came out of it
are those of the release run r25.

Before
------

On r20's layouts (the build of run r23) the check found:

===============  ============  ============================  =====================  =======
level            control nets  router, nets named            worst                  over 0.35
===============  ============  ============================  =====================  =======
``rmi_lane_b2``  1,245         none                          0.611 (``net4147``,    21
                                                             MBIST, 1,434 um)
``ascella_rmi``  1,037         ``net5296`` 0.77,             0.770 (``net5296``,    14
``_b2``                        ``net2772`` 0.76,             reset, 1,218 um)
                               ``net3018`` 0.75,
                               ``net2820`` 0.71
===============  ============  ============================  =====================  =======

The four nets that the router named are the trunks from the west pins (``rst_n``,
``trst_n``, ``scan_en`` and ``test_mode``) to the spine. Each runs about 1.2 mm through the
west middle channel behind an ``sg13g2_buf_16``, because that channel is closed to cells,
so no repair could put a buffer along it. The other nets over the bound were long scan
enable and MBIST nets behind ``_1`` and ``_2`` buffers and inverters, at both levels.

Repeaters and drivers
---------------------

We judged repeater spacing and size on r20's placement after the clock tree, with the
router's estimate from a repair run in a trial and the timing of the two paths that run
through the trunks (``scan_en`` into ``u_lane1`` and ``test_mode`` through the reset bypass
into ``u_tap``), at the slow corner with placement parasitics:

==================  =================  ===============  ===================  ==========
repeaters           router             ``scan_en``      ``test_mode`` to     worst
                                       to ``u_lane1``   ``u_tap`` reset      setup
==================  =================  ===============  ===================  ==========
none                4 nets, 0.76       +0.782 ns        +0.386 ns            +0.36 ns
200 um, buf_4       none               -0.201 ns        -0.510 ns            -0.58 ns
200 um, buf_16      none               +0.100 ns        +0.241 ns            -0.16 ns
300 um, buf_8       none               +0.429 ns        +0.225 ns            +0.19 ns
300 um, buf_16      none               +0.598 ns        +0.442 ns            0.00 ns
400 um, buf_8       12 nets, 0.75      +0.699 ns        +0.315 ns            +0.29 ns
400 um, buf_16      none               +0.732 ns        +0.350 ns            +0.32 ns
==================  =================  ===============  ===================  ==========

A first full route with ``sg13g2_buf_4`` every 200 um missed setup by 0.70 ns at the flow's
final report (``scan_en`` into ``u_cfg_reset_sync``), so we took ``sg13g2_buf_16`` every
400 um. The repeaters that fall into the closed middle channels go on free sites of the
channel rows, and the channel's blockage is cut open at their columns alone. Spacing of
twice the minimum on nets over 40 um left the 400 um channel segments at 0.50 of the supply
by charge sharing, because the global router drops the rule on the nets in that crowded
channel. Three times the minimum on nets over 20 um, given again before detailed routing
to the nets that the repairs made, and drivers of four times the least strength on those
nets brought both levels under the bound on r20's placement.

The first release attempt (r25's first part, at ``975fbe8``) passed every sign-off and own
check of both B2 levels but this one, on two MBIST enables of the re-placed top:

.. code-block:: text

   u_top_mbist.max_a_bist_en  mbist  sg13g2_sdfrbpq_2  3  511.2 um  0.480 charge  0.520 driven  over
   net5634                    mbist  sg13g2_buf_4      3  593.8 um  0.382 charge  0.497 driven  over
   control noise: FAIL ascella_rmi_b2, 2 of 1174 nets over 0.35

So at the top a control net over 200 um now gets the strongest buffer or inverter, or an
``sg13g2_buf_16`` right behind the register or gate that drives it (``44ed047``).

After
-----

On the release layouts of run r25 (commit ``44ed047``), ``make final-noise-b2`` passes
at both levels:

===============  ============  ===========  ==============================  =======
level            control nets  router       worst                           over 0.35
===============  ============  ===========  ==============================  =======
``rmi_lane_b2``  1,237         none named   0.283 (``_00302_``, clock-gate  0
                                            enable, 385 um behind an
                                            ``sg13g2_o21ai_1``)
``ascella_rmi``  1,172         none named   0.174 (``net4663``, scan        0
``_b2``                                     enable, 186 um)
===============  ============  ===========  ==============================  =======

.. code-block:: text

   control noise: PASS rmi_lane_b2, every one of 1237 nets at or under 0.35
   control noise: PASS ascella_rmi_b2, every one of 1172 nets at or under 0.35

The lane has 12 repeaters, 699 stronger drivers and 1,094 nets with wide spacing; the top
29 repeaters, 667 stronger drivers, one repeater behind a register and 987 nets with wide
spacing. The four trunks through the west channel now have a repeater every 400 um on
sites of the channel's rows. Setup at sign-off is +0.601 ns at the top (r20: +0.576 ns) and +0.217 ns in the lane
(r18: +0.210 ns), so the repeaters cost no setup. Hold fell from +0.061 to +0.057 ns at the
top and from +0.052 to +0.047 ns in the lane, and the lane's cell area grew by 1% (449,719
against 445,294 um2). The top's hold ECO now puts delay cells
on 136 inputs, from the flat run of this layout, and the flat hold after it is +0.024 ns.
``make final-noise-bad-b2`` shows the check failing on the lane with a reset net's
coupling raised 20 times, a router figure of 0.9, a net missing from the extraction and a
router file naming a net that does not exist.

Release 1.1
-----------

Release 1.1's layouts stay as released, so ``make noise-record-1.1`` lists their nets
without judging them. Both levels have nets over the bound, which is a known weakness of
release 1.1, to be mended by a later metal-only ECO (a buffer at each long trunk's end of
the west channel and stronger drivers on the listed nets).

======================  ============  ============================  =====================  =======
level                   control nets  router, nets named            worst                  over 0.35
======================  ============  ============================  =====================  =======
``rmi_lane``            971           none                          0.687 (``_00173_``,    7
                                                                    clock-gate enable,
                                                                    372 um behind an
                                                                    ``sg13g2_nand2_1``)
``ascella_rmi``, ECO 1  1,141         ``net5510`` 0.74,             0.740 (``net5510``,    21
                                      ``net5043`` 0.74,             reset, 1,041 um)
                                      ``net2924`` 0.73,
                                      ``net2726`` 0.72
======================  ============  ============================  =====================  =======

The top's four named nets are release 1.1's trunks from the west pins through the west
middle channel, as in B2 before the fix; ``net2924`` ends at the reset of ``u_tap``'s
``tdo`` register.

Not checked
-----------

The router's estimate covers only the nets it names, which are those over its own
threshold, and every named net so far was at 0.71 or more. The extracted bounds cover the
rest with two simplifications: a net driven by a tie cell or a block without a delay table
takes the charge-sharing figure alone (244 nets at the top, 377 in the lane), and an
aggressor behind a macro or block without a transition table takes the fastest edge in the
fast Liberty (10.3 ps), which overstates. The chip's own wires up to the block's reset and
test pins are outside the check.
