r13: the top's DRC with the kit's extra rules
=============================================

The top's sign-off runs leave the kit's extra DRC rules out, as a release does above
10,000 cells. We ran them once with ``signoff/ascella_rmi_extra_rules.toml`` (the top's
configuration with the extra rules on), ``--only drc``, on the GDS of r11, which is the
release layout of r12: the DEFs are identical and the GDS files differ only in the dates
of their library and structure records. The run took 191 minutes (09:06 to 12:17 UTC),
with its largest tile at 16 GB.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 11454 s
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
             (All features are on a drawing grid of 5 nm)' at (2862.60, 2257.07) in ascella_rmi, ...
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

Every extra-rule tile reported 0 errors, and so did the main deck's front-end and well
parts. The one rule that failed is the back end's grid rule for Metal1 pin shapes, which
only runs with the extra rules. Its markers lie 1 nm off the grid (x 2862.599, 2863.199,
2863.201 um), inside the SRAMs of the lanes. A scan of the GDS finds the cause: the kit's
cell ``RM_IHPSG13_1P_BLDRV``, inside each 512x64 SRAM, draws Metal1 pin shapes with
off-grid vertices, 1,024 edges in each of the ten such SRAMs. No other cell on any of the
38 layers has an off-grid shape, and every instance outside the kit's SRAMs is placed on
the grid.

The sign-off command treats the kit's SRAMs as black boxes where a level places them
itself, which is why the lane's run (with the extra rules) and the top's own two SRAMs
pass. Inside a hardened lane it checks them, and the eight SRAMs of the four lanes give
the 8,192 markers. The kit's files are not ours to change, so the item stays open in
``signoff/pending`` as a ``tool:`` row, and ``scripts/check_offgrid.py`` (``make
final-offgrid``, part of ``make signoff``) stands in for it:

.. code-block:: text

   off-grid: read build/ascella_rmi/final.gds, 365 cells, 38 layers, grid 5 nm
   off-grid: inside the kit's SRAM: RM_IHPSG13_1P_BLDRV on 8/2: 4 off-grid edges
   off-grid: PASS, 1 kit cells with off-grid shapes, 0 problems outside them

It fails on its bad input, a cell of ours with one pin shape 1 nm off the grid
(``make final-bad-inputs``). Density was not checked in this run, as in every run of
the top.
