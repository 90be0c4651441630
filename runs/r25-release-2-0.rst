r25: release 2.0
================

Release 2.0 is derivative B2, commit ``44ed047``. We emptied ``build/`` (a link to a new,
empty folder) in a clean checkout of that commit and ran ``make signoff``, which rebuilt
release 1.1 and B2 from their RTL, then the sign-off command's release runs on
``rmi_lane_b2`` and ``ascella_rmi_b2``, and ``make handoff``.

The first attempt, at ``975fbe8`` (02:18 to 03:23 UTC), passed every sign-off and own
check of both B2 levels, the runs with routed timing included, but the crosstalk check,
on two MBIST enables of the top (run r24 has the figures). We stopped it there, mended the
flow (``44ed047``: strongest drivers on the top's control nets over 200 um) and started
again from an empty folder at 03:32. To save time the release runs of the B2 levels were
started at 05:01, beside the rest of ``make signoff``, which then had only release 1.1's
sign-off and own checks left, and ``make handoff`` followed ``make signoff``.

.. code-block:: text

   === 03:31:56 release run at 44ed047
   SIGNOFF PASS rmi_lane_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi_b2: 30 passed; not applicable: frozen, rebuilt, faults, record
   control noise: PASS rmi_lane_b2, every one of 1237 nets at or under 0.35
   control noise: PASS ascella_rmi_b2, every one of 1172 nets at or under 0.35
   build/rmi_lane/final.def: OK
   build/rmi_lane/rmi_lane.lef: OK
   build/ascella_rmi/final.def: OK
   build/eco1/final.def: OK
   SIGNOFF PASS rmi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi-eco1: 31 passed; not applicable: rebuilt, faults, record
   === 05:24:20 make signoff ended (1 h 52 min)
   SIGNOFF PASS rmi_lane_b2: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)
   SIGNOFF PASS ascella_rmi_b2: 31 passed; not applicable: frozen, rebuilt, faults            (--release)
   === 05:24:20 make handoff at 44ed047
   make handoff exit 0
   === 05:27:33 done

The sign-off runs' ``record`` check is not applicable with ``--record``, which writes
``runs/signoff.csv``; the release runs compared their figures with it (17 of 17 items at
the lane). The lock check passed in every run (187 files), since the working checkout has
the locked files beside it. The whole run took 1 h 56 min of wall time, from the first
synthesis to the last hand-off file. The hand-off has 33 files for B2 beside release 1.1's,
and every view check passed (largest view-to-layout difference 0.0025 ns in the lane and
0.0052 ns at the top).

Release 2.0's own checks
------------------------

==============================================  ===================================
check                                           B2, run r25
==============================================  ===================================
chains, longest over the mean, longest link     20 chains, +1.2% (789), 185.8 um;
                                                lane 5 chains, +0.2%, 176.6 um
shift through every chain, final netlists       20 of 20, lane 5 of 5
flat timing, setup and hold                     +0.409 ns (``tdo``, slow),
                                                +0.024 ns (``u_max_tracker`` scan
                                                data, fast)
IR drop at 1.25x the workload, VDD and VSS      0.418%, 0.460% (of 2%)
IR drop in shift at 1.25x, VDD and VSS          0.105%, 0.115%
current density at 1.25x both powers            within the LEF's limits, both levels
TopMetal2 spacing, closest wide pair            5.38 um
off-grid shapes outside the kit's SRAM cells    none
reset run, control outputs unknown              0 of 16
MBIST status, core cycles                       0x000003, 10,403 (our and the kit's
                                                SRAM models)
size as placed                                  4 x 28,420 + 14,119 = 127,799 cells,
                                                20 SRAMs
crosstalk on reset and control nets             lane 0.283, top 0.174 (bound 0.35)
crosstalk bound from the kit's cells            0.396 of the supply, bound 0.35
==============================================  ===================================

The worst paths, from ``make final-margins-b2``:

.. code-block:: text

   rmi_lane_b2    setup  shift    slow  +0.217  scan_lockup_2_1/Q -> scan_out[2] (output_setup)
   rmi_lane_b2    hold   shift    fast  +0.047  u_fft.bank0_1_din[54]$_DFFE_PP_/Q -> u_bank0_1.u_mem/A_DIN[54]
   ascella_rmi_b2 setup  func     slow  +0.601  u_tap.tdo$_DFF_NN0_/Q -> tdo (output_setup)
   ascella_rmi_b2 hold   func     fast  +0.057  u_band_south.write_data[9]$_DFF_P_/Q -> u_buf1.u_mem/A_DIN[41]
   flat           setup  capture  slow  +0.409  u_tap.tdo$_DFF_NN0_ -> tdo
   flat           hold   capture  fast  +0.024  u_broadcast.sample_valid[2]$_DFF_PN0_ -> u_max_tracker.s1_lo23[6]$_DFF_P_

The flat worst hold is no longer on the bus. The hold ECO put delay cells on the 136 top
register inputs under 25 ps in the flat run of the routed layout (128 of them on
``u_bus_stage1``). The worst path left is a scan data input of ``u_max_tracker`` that the
list's own flat run had just over 25 ps, so it got no delay cell. That run reads the lanes
from their routed views and their own extraction, where the flat timing of our checks reads
the lanes' sign-off netlist and extraction.

Runs with routed timing
-----------------------

==================  ============================================  =========================
run                 slow                                          fast
==================  ============================================  =========================
shift, 853 cycles   20 of 20 chains pass                          20 of 20 chains pass
capture             0 unknown, 0 of 15,597 bits differ from the   the same
                    zero-delay unload
IDCODE              0x10a52001                                    0x10a52001
MBIST               0x000003 after 10,403 cycles                  the same
violations          0                                             0
==================  ============================================  =========================

With the SRAMs' functional read arcs copied to their BIST clocks, both MBIST runs gave the
same status after the same cycles with no violation. The bad inputs failed as they must: a
lane SDF three times too slow (7,960 violations), a lockup latch with an unknown data pin
(chain 0, 70 of 70 bits wrong), release 1.1's IDCODE expected, 30 ns on the driver of
``tdo`` and a cut SPEF (28,553 drivers without parasitics). The delay files leave out 320
wires from the top into the lanes' pins (up to 0.150 ns at the slow corner) and 4
timing-check sets with negative limits in each level at the slow corner, one in each SRAM,
which the simulator could not satisfy.

Release 1.1
-----------

Release 1.1's rebuilt layouts equal run r15's, and its own checks gave r15's figures again:
20 chains with the longest 3.9% over the mean and the longest link 187.0 um, flat setup
+0.339 ns and hold +0.007 ns, IR drop at 1.25x the workload 0.477% and 0.491%, in shift
0.106% and 0.112%, TopMetal2 6.0 um, MBIST 0x0003 after 10,362 cycles, and the ECO'd top
equivalent to the patched RTL. ``make noise-record-1.1`` listed its reset and control nets, as in run r24.

Not run
-------

The top B2's DRC with the kit's extra rules ran on its own on this layout (run r26,
passing), as release 1.1's did. ATPG patterns do not exist for either release. The own
checks' bad inputs that ``make signoff`` does not run (``make final-bad-inputs-b2``) were
last run in r21, on r20's layouts.
