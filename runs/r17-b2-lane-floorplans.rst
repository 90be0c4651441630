r17: floorplans of the B2 lane
==============================

We placed B2's lane, ``rmi_lane_b2``, in both candidate floorplans from its first
synthesis and chose the ring.

Synthesis gave 24,514 cells, 3,250 of them registers. All 3,250 flops became scan
flops, and the five chains were stitched after global placement as in release 1.1's
lane. Both candidates have the same core, sized from the netlist at 53% with a height
of 1.15 times the width: 1,132.80 x 1,300.32 um (die 1,153.35 x 1,323.33 um), at 54.4%
once the floorplan step has sized the cells. That is 1.6% wider and 1.8% taller than
the estimate of 1,135 x 1,300 um, because the placed cells come to 431,000 um2 against
410,000. With the 864 um spine and the 40 um channels the top B2 becomes about
3,211 x 2,687 um (1.195 to 1, 8.63 mm2). Pins, halos (20 um), density (0.62) and the
clock (8.5 ns) are release 1.1's.

The ring puts ``u_bank0_0`` on the north edge (R0), ``u_bank0_1`` on the west edge
(R90), ``u_bank1_0`` on the south edge (MX) and ``u_bank1_1`` on the east edge (R270),
each with its pin row facing the engine. The east bank starts at 268 um, 20 um above
the halo of the lane's main pin group, and ends 140 um below the north bank, which
leaves the north-east corner to the scan outputs. The strip stacks ``u_bank0_0`` (R0)
over ``u_bank0_1`` (MX) along the north edge and ``u_bank1_1`` (R0) over ``u_bank1_0``
(MX) along the south edge, with the pins of each pair facing across an access strip.
The strip is 160 um deep because its access registers, about 850 flops of 63.5 um2 for
a pair of banks, need 110 um of rows at a density of 0.62. A first try at 100 um held
only part of them and is kept in the table.

Supply of the turned banks
--------------------------

The turned banks' Metal4 supply pins run along the Metal5 straps, so the grid has to
reach them from TopMetal1. Our first grid gave them TopMetal1 straps of their own in a
macro grid. The grid generator then cut the lane's straps over those banks. The supply
check found every pin shape reached, but the VDD and VSS grids of both turned banks
cut off from the rest of the lane's grid.

The turned banks now have no straps of their own. The lane's TopMetal1 straps reach
their pins through a Metal5 landing at each crossing, at a pitch of 33.6 um instead of
release 1.1's 50.4, so that a whole VDD strap crosses the 38.8 um of VDD! next to the
signal pins wherever a bank lies. The strip uses the same grid. Every pin shape of
every bank is now reached, with half the vias on the turned banks' VDD!::

    bank_supply: ok u_bank0_0.u_mem R0 on VDD!: 68 of 68 pin shapes reached, 152 vias
    bank_supply: ok u_bank0_1.u_mem R90 on VDD!: 68 of 68 pin shapes reached, 76 vias
    bank_supply: ok u_bank1_1.u_mem R270 on VSS!: 68 of 68 pin shapes reached, 272 vias

Comparison
----------

Both placements are pictured in ``doc/b2_lane_ring.png`` and ``doc/b2_lane_strip.png``,
with the banks in blue and the access registers (flops on a bank's nets) in orange.
Each candidate was placed with two seeds. Wire lengths are half-perimeters, at the
bank pins and on the far side of the access registers that those nets reach, and the
whole design's global route. Congestion is the global route's use beyond the capacity
that the flow's layer settings leave. Setup is at the slow corner with 5% OCV and the
uncertainty, after detailed placement.

===============================================  ==============  ==============  ==============
figure (seed 1, seed 2)                          ring            strip           strip, 100 um
===============================================  ==============  ==============  ==============
utilization placed                               54.6%           54.8%           54.8%
bank nets, at the pins and beyond (mm)           157, 158        133, 132        110, 107
global route of the whole lane (m)               1.92, 1.94      2.50, 2.46      2.39, 2.35
tracks over the adjusted capacity                0, 1            1,933, 1,984    37, 31
worst strip end or corner (tracks, seed 1)       0               1,028           25
worst setup, level SDC (ns)                      -0.178, +1.042  +1.085, +1.039  +1.046, +1.072
worst setup, flow SDC, seed 1, WNS / TNS (ns)    -0.477 / -3.36  -0.330 / -1.64  -0.338 / -1.65
worst read into a capture register (ns)          +1.68, +1.83    +1.59, +1.58    +1.62, +1.58
scan links over 200 um (longest, um)             0 (177), 0      9 (216), 13     10 (288), 0
trial route: wire (m), DRC, setup (ns)           1.47, 0, +1.44  1.94, 0, +1.51  1.87, 0, +1.29
===============================================  ==============  ==============  ==============

The strip's worst area is the west end of ``u_bank1_1``, where bank 1's strip opens
into the column beside the lane's pins::

    study: tracks over the adjusted capacity at u_bank1_1 west end: 1028
    study: tracks over the adjusted capacity at u_bank1_1 east end: 452

Its access registers make two dead-end pockets 784 um long, which the chains can only
enter from their ends::

    FAIL: chain 0: u_fft.bank1_1_din\[10\]$_DFFE_PP_ to u_fft.u_butterfly_a.q_sin_high\[7\]$_DFF_P_ is 215.7 um, over 200

The flow's own timing report (``flow/place_timing.tcl``) reads the SDC that the flow
wrote at the floorplan, before the chains were stitched. It lacks the false path from
the lockup latches to ``scan_out``, so those five paths are its worst in every run. The
level's SDC, read again in the study, has it. There the ring's first seed misses by
0.178 ns from ``u_mbist.data_q``, a single register that drives ``A_BIST_DIN`` of all
four banks (256 pins), to ``u_bank0_1``. With the second seed that net keeps more than
1.0 ns, as every other path does in all six runs. Both candidates are inside the goal
of -0.43 ns.

To see whether the placement figures hold, both went on through the clock tree,
repair and detailed routing with the first seed. Both routed without a violation in
the router's own check, the turned banks' pins included, and repair cleared the MBIST
net (+1.44 ns at global route). After the tree the strip still had 901 tracks over the
adjusted capacity and the ring none.

Choice
------

The ring is the default floorplan of the B2 lane. It has 23% less wire at global route
than the strip (24% less after routing), at most one track over the adjusted capacity
where the strip has 1,933 at its strip ends, and chains whose links stay under
180 um. The strip's only gain is 15% less wire at the bank pins. Its two stacks take
398 um of the height at each edge and leave the engine a 465 um band with two 174 um
columns, so the engine spreads and its own nets grow by more than the stacks save.
The ring's engine keeps an area of 855 x 1,023 um between the pin rows. The ring's
costs are the denser TopMetal1 straps and half the supply vias on the turned banks'
VDD!.

Not checked
-----------

Hold at the fast corner, IR drop and current density (the turned banks' single
landing on each VDD! shape among them), the kit's DRC, LVS and antenna decks, sign-off
timing and clocks (only the early run, which passed), the shift simulation, and the
top B2 against the ring lane's views were not run. The placements rest on two seeds
and the trial routes on one.
