r20: B2 top routed, first sign-off run
======================================

We took ``ascella_rmi_b2`` from r19's clock tree through global and detailed routing on
Metal2 to TopMetal1, fill and the GDS merge with the routed lane's GDS, and signed it off.
TopMetal2 carries only the supply straps of r19's grid. The global route first had to lose
the four overflowing edges that r19 left, and the flat timing then found 3 ps of hold
missing on the bus inputs, which a hold ECO on the routed database mended. From r19's clock
tree, ``make -C flow top_b2-final`` takes under five minutes on eight threads, and a second
build gave the same DEF byte for byte, whose GDS passed DRC and LVS again.

Overflow at the west channel mouth
----------------------------------

The four edges that r19 left sit on Metal2 at the spine's west edge, right above and below
the mouth of the west middle channel. The point that r19 names (x 1,700 um, y 775 um) is
only the router's tightest spot, over ``u_max1``, and it is as full as that of release 1.1's
top. The congestion report of the stage's last route lists the edges:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:cfg_wdata[6] net:clknet_leaf_0_net5522 net:smp_q[10]
           comment: capacity:2 usage:3 congestion:1
           bbox = (1188.0000, 1310.4000) - (1195.2000, 1317.6000) on Layer -

All 121 west ports, ``tck``, ``cfg_clk``, the ``clk`` trunk and the lanes' clock leaf leave
the channel there and turn north or south within a few gcells. The lanes' 10 um halo keeps
the rows beside the lanes empty, but port, clock and repair buffers stood in the mouth
itself, and their wires took the last vertical tracks of those turns. We judged each try by
the stage's last global route, the one from scratch after the load repair:

====  =========  ===================================================================
try   overflow   change, and what it did
====  =========  ===================================================================
r19   4          No change. The edges lie in the 7.2 um gcell column that holds the
                 lanes' edge, of which 1.85 um is outside the lanes.
1     6          Vertical layers closed in that column along the lanes. The edges
                 moved one column east, into the halo.
2     2          Metal2 reserve of 0.45 in place of 0.5. The edges beside the lanes
                 came back.
3     2          Both. One column east again, at the same turns.
4     0          The halo carried across the mouth by a placement blockage
                 (``flow/top_b2/route_pre.tcl``), and the 21 cells in it legalized out.
                 Kept, without tries 1 to 3.
====  =========  ===================================================================

With try 4 the incremental route after the design repair still showed two edges, and the
stage's last route had none (``GRT-0096`` totals 0 on every layer). Setup at global route, in
the flow's own mode, fell from +0.532 to +0.268 ns at ``tdo`` and hold stayed at +0.100 ns.

Detailed routing
----------------

Detailed routing took 4 min 31 s on four threads, from 20,015 violations in the first pass
to none after 17 passes. Three rounds of antenna repair added 128 jumpers and 26 diodes, and
the last check found no violation. The repairs of global routing added 206 buffers for load
and 126 for hold, none of them against crosstalk. The router warned of five nets ahead of
reset pins that switching neighbours could move by up to 0.78 of the supply (the worst is
``net3018``, 1.3 mm long, into the reset of ``u_tap``'s ``tdo`` register). No limit judges
that.

First sign-off run
------------------

``signoff run signoff/ascella_rmi_b2.toml --out build/b2/top_signoff`` took 13 minutes and
failed only on the record, since ``runs/signoff.csv`` has no row for the B2 top yet:

.. code-block:: text

   PASS  slack        114 of 114 items passed, 343 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  lvs          12 of 12 items passed, 606 s
   PASS  drc          3 of 3 items passed, 760 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ascella_rmi_b2 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Flat timing and the hold ECO
----------------------------

The flat timing of release 1.1's script, with the B2 names, reads the top's and the lane's
final netlists and extractions, the lane's once for each copy. On this layout it met setup
in every mode (+0.466 ns at ``tdo``, slow) and missed hold at the fast corner by 3 ps, from
``bus_in[63]`` to ``u_bus_stage1.q[63]``. The top's own run gives that path +0.082 ns. The
difference is the reference of the input budget. Flat, the mean clock arrival of every
register, the lanes' included, lies about 0.06 ns before the top's own, while the bus's first
stage in the south band is among the last registers that the tree reaches.

As in ECO 1's stage of release 1.1, each first-stage flop whose flat hold at the fast corner
was under 25 ps (118 of them, listed in ``flow/top_b2/eco_hold.txt``) got an
``sg13g2_dlygate4sd1_1`` in front of it, placed beside it with every other cell locked
(``flow/top_b2/eco_hold.tcl``, the flow variant ``hold``). The 236 touched nets were routed
again with no violation and no antenna fault. The results that sign-off reads now come from
that variant.

``signoff run signoff/ascella_rmi_b2.toml --only logic,layout,decks,timing,gatesim,levels
--out build/b2/top_signoff_hold`` then passed all 24 checks on the ECO'd layout in 12 minutes,
and the flat timing passed in every mode:

.. code-block:: text

   flat timing func slow: setup +0.466 ns (tdo), hold +0.124 ns (u_max0.u_mem/A_DIN[1])
   flat timing func fast: setup +0.766 ns (tdo), hold +0.029 ns (u_bus_stage1.q[71]$_DFF_P_/D)
   flat clock func slow all: 15547 registers, latency 2.216 to 2.458 ns, mean 2.314 ns, spread 0.242 ns
   SIGNOFF PARTIAL ascella_rmi_b2 (not signed off): 24 passed; not applicable: frozen; not run: lock,
     design, bench, coverage, mutants, rebuilt, goals, faults, record

The other modes give the same worst paths as ``func``. Across the lane pins the flat setup is
+1.751 ns (slow) and the flat hold +0.223 ns (fast).

=====================================  ======================  ======================
figure                                 r19                     r20, after the ECO
=====================================  ======================  ======================
global route overflow (edges)          4                       0
setup at global route, flow's mode     +0.532                  +0.268
setup, sign-off, every mode (ns)       ..                      +0.576 (``tdo``, slow)
hold at global route, flow's mode      +0.100                  +0.100
hold, sign-off (ns)                    ..                      +0.061 (``u_buf1``, fast)
flat setup and hold (ns)               ..                      +0.466 slow, +0.029 fast
router and DRC markers                 ..                      0, 0
cells, cell area (um2)                 12,391, 251,000         13,905, 268,341
wire length (m), vias                  2.27 (global route)     1.98, 133,711
clock latency, skew (slow, ns)         ..                      2.38, 0.142
port skew, clock slew at typ           ..                      0.074 ns, 66 ps
power (workload), static IR drop       ..                      206.0 mW, 0.094%
=====================================  ======================  ======================

Not checked
-----------

The drop analysis still feeds each supply over all of its TopMetal2 straps, not over the five
taps per rail of the chip's floorplan, so the 0.094% it reports is optimistic. The straps do
sit where those taps are (VDD straps centred at y 677.58, 1,351.38 and 2,025.18 um, each with its VSS
strap 22 um above), and the closest wide TopMetal2 pair is 5.38 um apart
(``scripts/check_tm2_spacing.py``). IR drop and current density at the five taps and in shift,
the kit's stricter antenna deck at the lanes' edges, the DRC's extra rules, density and the
shift simulation of the routed chains were not run. The chains of the routed top still
match r19 (20 chains, longest +1.4%, longest link 191.5 um).

Recorded run
------------

After ``make layouts-b2`` rebuilt the top (the same final DEF, byte for byte), ``make
signoff-ascella_rmi_b2`` signed it off with ``--record`` against the lane's recorded run
(r18):

.. code-block:: text

   figures: bench_interval_cycles=15735 bench_mbist_cycles=10403 synth_cells=9491 die_area_um2=8.6572e+06
     cell_area_um2=2.6834e+05 wire_length_um=1.9803e+06 power_mw=205.99 period_ns=8.5
     setup_slack_ns=0.57612 hold_slack_ns=0.061459
   SIGNOFF PASS ascella_rmi_b2: 30 passed; not applicable: frozen, rebuilt, faults, record
