r29: release 1.2
================

Release 1.2 is release 1.1 with ECO 2, commit ``111d349``. In the checkout of that commit,
with ``build/`` a link to a new, empty folder, ``make -k signoff`` ran; it rebuilt release
1.1's levels from their RTL, applied ECO 1 and ECO 2, signed off release 1.2 and release 2.0
with every own check of both and compared release 1.1's rebuilt layouts with run r15's. As
soon as the sign-off run of ``ascella_rmi-eco2`` had passed, the sign-off command's release
runs of both release 1.2 levels were started beside the rest of ``make signoff``, which then
had only release 2.0 left, and ``make handoff`` followed ``make signoff``. The commits made
during the run touch the documents alone.

.. code-block:: text

   === 12:48:38 release run at 111d349, build/ a link to a new, empty folder
   SIGNOFF PASS rmi_lane-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi-eco2: 31 passed; not applicable: rebuilt, faults, record
   control noise: PASS rmi_lane, every one of 971 nets at or under 0.35
   control noise: PASS ascella_rmi, every one of 1141 nets at or under 0.35
   eco2 netlists: both levels equal release 1.1's
   SIGNOFF PASS rmi_lane-eco2: 31 passed; not applicable: rebuilt, levels, faults          (--release)
   SIGNOFF PASS ascella_rmi-eco2: 32 passed; not applicable: rebuilt, faults               (--release)
   SIGNOFF PASS rmi_lane_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi_b2: 30 passed; not applicable: frozen, rebuilt, faults, record
   control noise: PASS rmi_lane_b2, every one of 1237 nets at or under 0.35
   control noise: PASS ascella_rmi_b2, every one of 1172 nets at or under 0.35
   build/rmi_lane/final.def: OK
   build/rmi_lane/rmi_lane.lef: OK
   build/ascella_rmi/final.def: OK
   build/eco1/final.def: OK
   make signoff exit 0
   === 14:51:41 make handoff
   handoff 1.2: netlists of both levels and the lane's LEF equal release 1.1's
   make handoff exit 0
   === 14:56:20 done

The whole run took 2 h 8 min of wall time, 2 h 3 min of it in ``make signoff``. The release
runs of ``rmi_lane-eco2`` and ``ascella_rmi-eco2`` started at 13:31 and ended at 14:01. The
sign-off runs' ``record`` check is not applicable with ``--record``, which wrote
``runs/signoff.csv``; the release runs compared their figures with it. The lock check passed
in every run. ECO 2's final DEFs are byte for byte those of run r28, and release 1.1's rebuilt
DEFs and LEF equal run r15's digests.

Release 1.2
-----------

===============================================  ==============================================
check                                            run r29
===============================================  ==============================================
sign-off, lane and top                           PASS (30 checks), PASS (31); release runs PASS
                                                 (31), PASS (32), nothing open
``[frozen]`` against release 1.1's final DEF     netlist, base layers, pins, pin order, outline
                                                 and clock tree kept; cells added, removed,
                                                 resized, moved 0; nets rerouted 4 (lane) and 11
                                                 (top)
wiring against release 1.1's final DEF           2 of 14 and 9 of 30 listed nets changed, no
                                                 other net; the moved clock wire fails
mask layers against release 1.1                  Metal2 to Metal5 and Via1 to Via4 alone; the
                                                 lane inside the top equals its own GDS; the
                                                 moved cell and release 1.1's top fail
final netlists, lane LEF, chain files            equal to release 1.1's
crosstalk, reset and control nets                0 of 971 and 0 of 1,141 over 0.35, worst 0.322
                                                 and 0.340
chains, longest over the mean, longest link      20 chains, +3.9% (681), 187.0 um; lane 5
                                                 chains, +0.1%, 158.6 um
shift through every chain, final netlists        20 of 20, lane 5 of 5
flat timing, setup and hold                      +0.339 ns (``port_rdata[9]``, slow), +0.023 ns
                                                 (``u_lane1`` bank 1 write data, fast)
IR drop at 1.25x the workload, VDD and VSS       0.479%, 0.491% (of 2%)
IR drop in shift at 1.25x, VDD and VSS           0.106%, 0.112%
current density at 1.25x both powers             within the LEF's limits, both levels
TopMetal2 spacing, closest wide pair             6.000 um
off-grid shapes, layout figures                  PASS (only inside the kit's SRAM cells), PASS
reset and MBIST runs, final netlists             0 unknown; IDCODE 0x20A51001, status 0x0003
                                                 after 10,362 cycles, our and the kit's SRAM
                                                 models
runs with routed timing, slow and fast           shift 20 of 20 at 40 ns, capture 0 of 13,105
                                                 bits differ, IDCODE and MBIST as above, 0
                                                 timing-check violations
===============================================  ==============================================

The worst paths that the sign-off runs and the flat run report:

.. code-block:: text

   source       check  mode     corner            slack ns  path
   rmi_lane     setup  shift    slow_1p08V_125C     +0.255  scan_lockup_1_1/Q -> scan_out[1] (output_setup)
   rmi_lane     hold   func     fast_1p32V_m40C     +0.033  u_fft.bank1_din[7]$_DFFE_PP_/Q -> u_bank1.u_mem/A_DIN[7] (hold)
   ascella_rmi  setup  func     slow_1p08V_125C     +0.493  u_broadcast.proc_sel$_DFFE_PN0P_/Q -> u_regfile.port_rdata[9]$_DFFE_PP0P_/D (setup)
   ascella_rmi  hold   func     fast_1p32V_m40C     +0.038  u_band_north.write_data[21]$_DFF_P_/Q -> u_buf0.u_mem/A_DIN[21] (hold)
   flat         setup  capture  slow                +0.339  u_broadcast.proc_sel$_DFFE_PN0P_ -> u_regfile.port_rdata[9]$_DFFE_PP0P_
   flat         hold   capture  fast                +0.023  u_lane1/u_fft.bank1_din[7]$_DFFE_PP_ -> u_lane1/u_bank1.u_mem

Every bad input of release 1.2's own checks failed as it should: the IR budget over 2%, a cut
period in the flat run, the current check on a wire over its limit, the TopMetal2 and
off-grid cases, the figures without clock figures, the netlist with one pin swapped, the
moved clock wire, the moved cell and release 1.1's top.

Release 2.0
-----------

Release 2.0 was rebuilt and signed off again in the same run with the same figures as run
r25: chains 20, +1.2%, 185.8 um (lane 176.6 um); flat setup +0.409 ns and hold +0.024 ns;
IR at 1.25x the workload 0.418% and 0.460%, in shift 0.105% and 0.115%. Its crosstalk check now
runs twice, as before and under the rule for routed layouts, and passes both ways with the
same worst nets (0.283 and 0.174).

Hand-off
--------

``make handoff`` built release 1.2's 35 files in ``build/handoff_1.2`` beside release 2.0's.
Every view check passed; the largest difference between a view and its layout is 0.0074 ns
(the top's ``scan_out[19]`` clock-to-output at the slow corner). The hand-off checked both
netlists and the lane's LEF equal to release 1.1's, and its two tables of mask layers are the
XOR's.

Not checked
-----------

The release runs of release 1.2 ran beside release 2.0's part of ``make signoff``, on the
same build. Nothing else was left out beyond what runs r27 and r28 list.
