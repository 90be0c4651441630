r18: B2 lane routed, first sign-off run
=======================================

We took ``rmi_lane_b2`` in the ring floorplan from r17's placement through the clock
tree, repair, global and detailed routing on Metal2 to Metal5, fill and GDS, and wrote
its LEF and its timing views at slow, typical and fast from the routed lane's own
extraction, one corner to a session. The flow settings are r17's, unchanged. From an
empty work folder ``make -C flow lane_b2-final`` takes 1 min 37 s on four threads, and
the sign-off run took 19 minutes, 1,146 s of them in DRC.

Placement reproduced r17's first seed exactly. Its worst path is the MBIST data net,
where the single register ``u_mbist.data_q`` drives ``A_BIST_DIN`` of all four banks
(256 pins). Under the level's constraints it misses by 0.178 ns at placement and by
0.680 ns once the tree is built (16 endpoints, all on ``u_bank0_1``). Repair after the
tree resized 860 cells and met it with 1.48 ns to spare, and added 240 hold buffers.
Routed and extracted, that net has 3.11 ns of slack at the slow corner in mbist mode.
The flow's own placement report still gives -0.477 ns, because it reads the
constraints written at the floorplan, which have no false path from the lockup latches
to ``scan_out``. The tree step and everything after it read the level's constraints
again, so the figure does not appear there.

The first global routes overflowed, and the extra iterations cleared them (none left,
tightest area at 88% of what detailed routing can fill). Global routing added 148
buffers in design repair, 97 for hold and one antenna diode. Detailed routing went from 532
violations to 12 in five passes. The antenna check then found 100 nets over the ratio,
and two rounds of repair (layer jumpers on 121 nets and five more diodes) left none. The
pass after that ended with no violation.

The sign-off run failed only on the record, since ``runs/signoff.csv`` has no row for
the B2 lane yet. Every layout, timing and function check passed at the first try, so
there was nothing for the flow to fix and no ``--only`` run followed:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 56 s
   PASS  slack        84 of 84 items passed, 57 s
   PASS  clocks       20 of 20 items passed, 81 s
   PASS  routing      6 of 6 items passed, 167 s
   PASS  ir           2 of 2 items passed, 185 s
   PASS  lvs          10 of 10 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1146 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rmi_lane_b2: run once with --record, and commit it
   SIGNOFF FAIL rmi_lane_b2 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst setup path is again the shift-mode output from a lockup latch
(``scan_lockup_2_1`` to ``scan_out[2]``), and the worst functional one runs from the
second twiddle into the second butterfly. The worst hold path at the fast corner is a
bank's write data (``u_fft.bank0_1_din[61]`` to ``u_bank0_1`` pin ``A_DIN[61]``).

=====================================  ===================  =======================
figure                                 placed (r17 seed 1)  routed (r18, sign-off)
=====================================  ===================  =======================
setup, slow, flow's report (ns)        -0.477 / -3.36       +1.48 / 0
setup, slow, level's SDC (ns)          -0.178 / -1.06       +0.210 (shift), +1.462 (func)
hold, fast (ns)                        ..                   +0.052
clock latency, skew (slow, ns)         ..                   1.53, 0.121
port skew, clock slew at typ           ..                   0.074 ns, 60 ps
cell area (um2), utilization           ..                   445,294, 55.5%
wire length (m), vias                  1.92 (global route)  1.47, 215,890
router and DRC markers                 ..                   0, 0
static IR drop, VDD and VSS            ..                   0.024%, 0.021%
power (workload)                       ..                   43.9 mW
=====================================  ===================  =======================

The lane was then rebuilt by ``make layouts-b2`` (the same DEF and LEF, byte for byte;
the GDS differs only in its dates) and signed off with ``--record``, which wrote its
figures to ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_heavy_from_ns=9474 bench_heavy_to_ns=33910 bench_hypothesis_cycles=3916 synth_cells=24510
     die_area_um2=1.5263e+06 core_area_um2=1.473e+06 cell_area_um2=4.4529e+05 wire_length_um=1.4725e+06
     power_mw=43.927 period_ns=8.5 setup_slack_ns=0.20962 hold_slack_ns=0.052114
   SIGNOFF PASS rmi_lane_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Supply of the turned banks
--------------------------

r17 left the turned banks with half the VDD vias of the upright ones. On the routed
lane every supply pin shape of every bank is still reached
(``make -C flow lane_b2-supply PLACE_STAGE=6_final``)::

    bank_supply: ok u_bank0_0.u_mem R0 on VDD!: 68 of 68 pin shapes reached, 152 vias
    bank_supply: ok u_bank0_1.u_mem R90 on VDD!: 68 of 68 pin shapes reached, 76 vias
    bank_supply: ok u_bank1_1.u_mem R270 on VDD!: 68 of 68 pin shapes reached, 76 vias
    bank_supply: 6_final: failures: 0

We held the supply currents of the sign-off run's drop analysis, at 1.25 times the
workload's power, to the technology LEF's limits with ``scripts/check_current_density.py``.
The worst via carries 0.004 mA against 0.4, the worst TopVia1 0.017 mA against 1.4, and
the worst Metal4 segment lies on the east bank at 0.018 mA/um against 2.0. Metal1 rails
reach 0.097 mA/um against 1.0. The halved vias leave a margin of about ten.

The five chains of the routed lane hold 649 to 651 flops each, with the longest link at
176.6 um and no flop left out (``lane_b2-scan-check LANE_B2_SCAN_STAGE=6_final``).

Not checked
-----------

The drop analysis feeds the lane over all 33 VDD and 34 VSS pin shapes on TopMetal1,
which shows little until the top B2 feeds it from TopMetal2. IR drop and current in
shift, metal density, the kit's stricter antenna deck on the lane's edge and the shift
simulation of the routed chains were not run. The views were not held to the lane's
port timing, and no top has been placed against them yet. The record check stays
open until ``runs/signoff.csv`` gets the lane's row.
