r15: release 1.1, from a clean checkout
=======================================

Commit ``e7226a9`` was checked out clean with an empty ``build/``. ``make signoff`` ran to
the end in 57 minutes (15:53 to 16:50 UTC, four threads per tool): both levels of release
1.0 from RTL to GDS, ECO 1's patched synthesis and its stage on the routed top, the
sign-off command with ``--record`` on the lane and then the ECO'd top, then our own
checks. The release runs of the sign-off command followed on both levels, side by side,
then ``make handoff``, every check's bad input, and the figures.

.. code-block:: text

   SIGNOFF PASS rmi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi-eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rmi_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)
   SIGNOFF PASS ascella_rmi-eco1: 32 passed; not applicable: rebuilt, faults               (--release)

Release 1.0's layouts came out as in r12 (the same DEFs), so r12's figures of release
1.0's top are the "before" below. A first attempt at this run, at commit ``9a31b46``,
passed both sign-off runs but failed our flat timing (hold -0.002 ns, ``bus_in[137]`` to
``u_bus_stage1.q[137]``) and the bench-model MBIST run, which still expected IDCODE
version 1. ECO 1 moved the mean clock arrival of all registers, against which the flat
run measures the bus's input budget, and 27 first-stage inputs of the bus were left with
under 25 ps. The ECO stage now puts a delay cell in front of each of them
(``flow/eco/eco1_hold.txt``), and the MBIST run takes the IDCODE from ``+idcode``. The
attempt was stopped after ``make signoff``, and this run started again from an empty
``build/``.

ECO 1
-----

.. code-block:: text

   eco plan: 45 endpoints patched in front of their old cone
   eco plan: 82 endpoints rewired, 55 registers added, 0 removed, 575 cells to place (520 gates)
   [INFO FLW-0966] 8 clock leaf drivers added for the new flops
   [INFO FLW-0961] 575 cells added, 82 endpoints rewired, 198 cells swept
   [INFO FLW-0963] 55 flops stitched; chain lengths now 645 ... 664 681, limit 681
   [INFO FLW-0968] 27 delay cells added for hold
   [INFO FLW-0965] ECO: 729 cells added, 198 removed, 1272 nets routed again
   equivalence of the ECO 1 top: Verdict: EQUIVALENT (exit 0), scan_en held at 0

Sign-off's ``frozen`` check found the pins, their order, the outline, the placement of
every cell of release 1.0 but the 198 swept ones, and the clock tree unchanged, apart
from what ``[frozen] except`` lists. Its figures against the ECO's goals, which were set
from the stage's plan before the first sign-off run of the ECO:

==========================  =================  =========  ==========
figure                      release 1.0 (r12)  ECO 1      goal
==========================  =================  =========  ==========
cells added                 ..                 728        at most 800
cells removed               ..                 198        at most 300
cells resized               ..                 0          0
cells moved                 ..                 0          0
nets rerouted               ..                 2,073      at most 2,500
standard-cell area (um2)    261,874            270,097
wire length (mm)            1,883.8            1,978.1
power at the workload (mW)  158.1              158.4
==========================  =================  =========  ==========

``doc/eco1_cells.png`` shows the ECO's cells (in red) on the routed top, and
``doc/layout.png`` the whole ECO'd top, both from this run (``make picture``).

The wire grew by 94 mm (5%), mostly on Metal3 (+42 mm) and Metal4 (+28 mm). Most of it is
the copied read mux of ``port_rdata``: its gates sit beside the read register, and their
inputs are the table registers spread along the spine.

Worst paths before and after
----------------------------

===========  =====  ======  =================================================  =================================================
source       check  corner  release 1.0 (r12)                                  release 1.1 (r15)
===========  =====  ======  =================================================  =================================================
top          setup  slow    +0.595, ``u_tap.tdo`` to ``tdo``                   +0.493, ``u_broadcast.proc_sel`` to
                                                                               ``u_regfile.port_rdata[9]``
top          hold   fast    +0.038, ``u_band_north.write_data[21]`` to         +0.038, the same path
                            ``u_buf0.u_mem/A_DIN[21]``
flat         setup  slow    +0.428, ``u_tap.tdo`` to ``tdo``                   +0.339, ``u_broadcast.proc_sel`` to
                                                                               ``u_regfile.port_rdata[9]``
flat         hold   fast    +0.007, ``bus_in[137]`` to ``u_bus_stage1.q[137]``  +0.007, ``smp_i[3]`` to ``u_sample_in.wr_data[3]``
===========  =====  ======  =================================================  =================================================

The new worst setup path runs through the patched read mux into ``port_rdata[9]``, whose
gates the stage placed at the register. The lane's worst paths are r12's: +0.254 ns setup
(shift, ``scan_lockup_1_1/Q`` to ``scan_out[1]``) and +0.033 ns hold.

Our own checks
--------------

.. code-block:: text

   5 chains, 2627 flops, mean 525.4, longest 526 (+0.1%), longest link 158.6 um, 0 flops left out of scan
   20 chains, 13105 flops, mean 655.2, longest 681 (+3.9%), longest link 187.0 um, 64 flops left out of scan
   scan shift: 5 passed, 0 failed
   scan shift: 20 passed, 0 failed
   ir budget: workload VDD: top 0.3351 % + lane 0.0461 %, x1.25 = 0.4765 % (at most 2.0 %) ok
   ir budget: workload VSS: top 0.3553 % + lane 0.0378 %, x1.25 = 0.4914 % (at most 2.0 %) ok
   ir budget: shift VDD: top 0.0716 % + lane 0.0135 %, x1.25 = 0.1064 % (at most 2.0 %) ok
   ir budget: shift VSS: top 0.0798 % + lane 0.0097 %, x1.25 = 0.1119 % (at most 2.0 %) ok
   current density: PASS (four analyses, at 1.25 times each run's power)
   TopMetal2 spacing: closest wide pair 6.000 um apart over 2913.1 um (VDD and VSS)
   off-grid: PASS, 1 kit cells with off-grid shapes, 0 problems outside them
   size as placed: rmi_lane 20,098 cells (2 antenna diodes), ascella_rmi 14,152 (524),
     whole design 4 x 20,098 + 14,152 = 94,544 standard cells and 12 SRAMs
   final reset run: 447 samples of 16 control outputs, 0 unknown, PASS
   final MBIST run: IDCODE 0x20a51001, status 0x0003 after 10362 core cycles (bench and kit SRAM models)
   bench-mbist-kit-sim: BENCH PASS
   final scan run: shift 20 passed, 0 failed, 745 cycles at 40.0 ns (slow and fast)
   final scan run: unload against the zero-delay run: 20 chains, 0 bits differ (slow and fast)
   final MBIST run with routed timing: IDCODE 0x20a51001, status 0x0003 after 10362 core cycles (slow and fast)
   timed run: PASS, 5 delay files, 0 timing-check violations (all four)

``make handoff`` (17:07 to 17:09) built every view of the lane and of the ECO'd top: ODB,
DEF and GDS, netlists, LEF, Liberty at slow, typical and fast, SPEF at slow and fast, SDC
per mode, pin order and chain files. The top's DEF, netlist and chain file carry ECO 1's
cells. The view check held every port arc of the six timing views to the layouts' own
timing within 10 ps (worst 7.3 ps, ``scan_out[19]`` at the slow corner), and the top's
abstract has its 443 signal pins, both supplies, the ten taps and the obstructions.

Every check's bad input then ran. Two of them, written against release 1.0, did not
fail as they should on the ECO'd top: the kit-model bad input left the patched copy's own
SRAM wrapper beside the broken one, and the timed IDCODE bad input expected the version-1
value. Both rules were corrected after this run (the wrapper is swapped wherever the
design's file list has it, and the wrong IDCODE is the other revision's), and both then
failed as they should on this run's build; the design and its layouts were not touched.
Every other bad input failed as it should, among them the ECO's equivalence check on a
netlist with one ECO gate changed (NOT-EQUIVALENT at ``cfg_rdata[6]``).

What was not run
----------------

The extra rules of the kit's DRC deck ran on release 1.0's top (r13) and not on the ECO'd
top; our off-grid check passed on it. The timed runs leave out the wires from the top into
the lanes' input pins (up to 0.145 ns) and the SRAMs' BIST read delay, for which the kit's
Liberty has no arc. No ATPG patterns exist.
