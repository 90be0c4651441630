r22: the B2 top's DRC with the kit's extra rules
================================================

B2's top sign-off runs leave the kit's extra DRC rules out, as release 1.1's top does,
because they run on one core for most of an hour at this size. We ran them once on the
recorded top of r20 with ``signoff/ascella_rmi_b2_extra_rules.toml`` (the top B2's files
and macros with the extra rules on), ``--only drc``, on ``build/ascella_rmi_b2/final.gds``
(SHA-256 ``96dafde0...``) and its DEF (``fb61a971...``). The run took 62 minutes (23:02
to 00:03 UTC) beside other runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3700 s
           note: black boxes, not checked inside: rmi_lane_b2 (passed in build/signoff/rmi_lane_b2/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

All 862 rules ran, and each of the six extra-rule parts reported ``Number of DRC errors
for maximum rule set: 0``. The lanes count by their own run (r18), which had the extra
rules on. Density was not checked, as in every run of the top.
