r12: release 1.0, from a clean checkout
=======================================

Commit ``852a144`` was checked out clean with an empty ``build/``. ``make signoff`` ran
to the end in 56 minutes (09:23 to 10:19 UTC, four threads per tool): both levels from
RTL to GDS, the sign-off command with ``--record`` on the lane and then the top, then our
own checks. The release runs of the sign-off command followed at both levels, then
``make handoff``, which built every hand-off view in under two minutes. Its view check held
every port arc of the six timing views to the routed layouts' own timing within 10 ps
(worst 7.3 ps, ``scan_out[19]`` at the slow corner). The whole run took 81 minutes.

.. code-block:: text

   SIGNOFF PASS rmi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rmi_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ascella_rmi: 31 passed; not applicable: frozen, rebuilt, faults         (--release)

The layouts are those of r11: the top's DEF is identical, and its GDS differs only in the
dates of its library and structure records. The lane's DEF is identical to r08's.

Our own checks
--------------

.. code-block:: text

   5 chains, 2627 flops, mean 525.4, longest 526 (+0.1%), longest link 158.6 um, 0 flops left out of scan
   20 chains, 13050 flops, mean 652.5, longest 660 (+1.1%), longest link 187.0 um, 64 flops left out of scan
   scan shift: 5 passed, 0 failed
   scan shift: 20 passed, 0 failed
   ir budget: workload VDD: top 0.3346 % + lane 0.0461 %, x1.25 = 0.4758 % (at most 2.0 %) ok
   ir budget: workload VSS: top 0.3548 % + lane 0.0378 %, x1.25 = 0.4907 % (at most 2.0 %) ok
   ir budget: shift VDD: top 0.0711 % + lane 0.0135 %, x1.25 = 0.1057 % (at most 2.0 %) ok
   ir budget: shift VSS: top 0.0797 % + lane 0.0097 %, x1.25 = 0.1117 % (at most 2.0 %) ok
   current density: PASS (four analyses, at 1.25 times each run's power)
   TopMetal2 spacing: closest wide pair 6.000 um apart over 2913.1 um (VDD and VSS)
   size as placed: rmi_lane 20,098 cells (2 antenna diodes), ascella_rmi 13,621 (523),
     whole design 4 x 20,098 + 13,621 = 94,013 standard cells and 12 SRAMs
   final reset run: PASS
   final MBIST run: status 0x0003 (done 1, pass 1, fail bits 000000000000) after 10362 core cycles

The workload power is read over the heaviest span: 41,489 to 50,184 ns of the top's
workload run (158.1 mW with the four lanes, each at its own run's 32.1 mW), and the lane's
butterfly stages, 9,474 to 53,494 ns of its ``passes`` run. In shift the top draws 60.3 mW
and a lane 12.6 mW.

Worst paths
-----------

From ``make final-margins`` (the sign-off runs' reports and the flat timing reports):

===========  =====  =======  ======  ========  ==================================================
source       check  mode     corner  slack ns  path
===========  =====  =======  ======  ========  ==================================================
rmi_lane     setup  shift    slow    +0.254    ``scan_lockup_1_1/Q`` to ``scan_out[1]`` (port)
rmi_lane     hold   func     fast    +0.033    ``u_fft.bank1_din[7]`` to ``u_bank1.u_mem/A_DIN[7]``
ascella_rmi  setup  func     slow    +0.595    ``u_tap.tdo`` to ``tdo`` (port)
ascella_rmi  hold   func     fast    +0.038    ``u_band_north.write_data[21]`` to ``u_buf0.u_mem/A_DIN[21]``
flat         setup  all      slow    +0.428    ``u_tap.tdo`` to ``tdo``
flat         hold   all      fast    +0.007    ``bus_in[137]`` to ``u_bus_stage1.q[137]``
===========  =====  =======  ======  ========  ==================================================

No slack is negative in any mode or corner, so no path was repaired after routing and
the flow has no ECO stage.

None of the worst hold paths crosses a lane boundary or a lockup latch. The flat worst
hold is a port path inside the top. Its input delay counts from the register that the
constraints pick as nearest the mean clock arrival, and in the flat run that choice falls
among the lanes' registers (``u_lane0/u_interp.position[9]``, 0.920 ns), so the budget
is measured against a different clock edge than at the top's sign-off, which gives the
same path +0.078 ns. The worst hold across the lane pins is +0.215 ns flat at the fast
corner (``u_lane3/mag_hi[9]`` to ``u_max_tracker.in_hi[57]``), where the top's sign-off
with the lanes' views reads +0.282 ns. The views are 67 ps optimistic there, against
215 ps of margin. The lane's worst setup ends at a lockup latch's port, where the lane's
share of the shift period (45%) binds; in the flat timing the same chain step into the
top has 17.05 ns.

What was not run
----------------

The kit's extra DRC rules are left out of the top's release run above 10,000 cells; they
ran on their own on the same layout (r13). No ATPG patterns exist. The top's power and
drop count the lanes at their pins from the lanes' own runs.
