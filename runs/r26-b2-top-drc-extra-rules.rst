r26: the release 2.0 top's DRC with the kit's extra rules
=========================================================

Run r22 ran the kit's extra DRC rules on r20's top B2, which the crosstalk fix has since
changed. We ran them again on the top of the release run r25 (commit ``44ed047``), with
``signoff/ascella_rmi_b2_extra_rules.toml --only drc`` on ``build/ascella_rmi_b2/final.gds``
(SHA-256 ``32cda9bf...``) and its DEF (``84b26965...``). The run took 59 minutes (04:40 to
05:40 UTC), beside the second half of r25.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3544 s
           note: black boxes, not checked inside: rmi_lane_b2 (passed in build/signoff/rmi_lane_b2/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Five of the six extra-rule parts reported no error. The sixth reported one marker of M5.d
(Metal5 area under 0.144 um2), a 0.29 x 0.20 um piece at (2,059.535, 1,583.31) um. It is
the end of the lane's own ``mbist_fail[1]`` wire on Metal5, 1.8 um inside ``u_lane1``'s
edge: the copy that the check reads keeps only a band of the black-boxed lane along its
edge, so the wire's other 83 um are not in it and the piece stands alone. The marker lies
inside the lane, which counts by its own run with the extra rules on (r25, no marker), so
the check passes, as it should. Density was not checked, as in every run of the top.
