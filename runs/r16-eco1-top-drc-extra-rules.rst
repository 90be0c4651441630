r16: the ECO'd top's DRC with the kit's extra rules
===================================================

Release 1.1's sign-off runs of the ECO'd top leave the kit's extra DRC rules out, as a
release does above 10,000 cells, and r13 had run them only on release 1.0's top. We ran
them on the ECO'd top of release 1.1 with
``signoff/ascella_rmi_eco1_extra_rules.toml`` (the ECO'd top's files with the extra rules
on), ``--only drc``, on the GDS and DEF of run r15 (the same files as released:
``build/eco1/final.gds`` with SHA-256 ``bd6a1936...``, ``build/eco1/final.def`` with
``05c030a6...``). The run took 44 minutes (19:25 to 20:09 UTC), the longest extra-rule
part on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2665 s
           note: black boxes, not checked inside: rmi_lane (passed in build/signoff/rmi_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

All 862 rules ran, the extra ones in six parts, and every report has 0 markers
(``Number of DRC errors for maximum rule set: 0`` in each extra-rule log). The
sign-off command now takes a hardened lane as a black box whose own run passed, here
r15's lane run, which had the extra rules on and passed them, with the kit's SRAMs as
black boxes inside it. So the 8,192 Metal1 pin markers of r13, drawn by the kit's
``RM_IHPSG13_1P_BLDRV`` cell inside the lanes' SRAMs, are no longer counted at the top.
The ECO'd top's own shapes, its two kinds of SRAM at their pins, and its spacing to the
lanes' abstracts are clean.

====================================  ==================  ==================
item                                  r13 (release 1.0)   r16 (release 1.1)
====================================  ==================  ==================
extra-rule and main-deck markers      8,192               0
markers outside the kit's SRAM cells  0                   0
run time                              191 min             44 min
====================================  ==================  ==================

The ``tool:`` row for ``rule/metal1_pin_Offgrid`` in ``signoff/pending`` has nothing
left to cover and is removed. ``scripts/check_offgrid.py`` stays in ``make signoff`` as
a check of our own shapes. Density was not checked, as in every run of the top.
