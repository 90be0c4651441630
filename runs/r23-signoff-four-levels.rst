r23: make signoff of all four levels from a clean checkout
==========================================================

We cloned the repository into an empty folder and ran ``make signoff``, which now
rebuilds release 1.1 (the lane, release 1.0's top and ECO 1 on it) and B2 (the lane and
the top with its hold ECO) from their RTL to GDS, runs the sign-off command with
``--record`` on all four levels, our own checks of both releases' final layouts, and the
comparison of release 1.1's rebuilt layouts with the release run r15.

The first attempt, at ``04acdce``, built every layout and stopped at the lane B2's
sign-off run, whose coverage check found no bench copy: ``make signoff`` did not build
``b2-src`` before B2's runs, while our working checkout had one from earlier work. The
rule now depends on it (``76b40dd``), and with that commit pulled in the run went on in
the same folder (5,314 s for the second part, about 110 minutes in all beside other
runs). Nothing that the first part built was rebuilt, since no input of it changed, so
the figures below are those of ``76b40dd``.

.. code-block:: text

   SIGNOFF PASS rmi_lane_b2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi_b2: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   build/rmi_lane/final.def: OK
   build/rmi_lane/rmi_lane.lef: OK
   build/ascella_rmi/final.def: OK
   build/eco1/final.def: OK
   SIGNOFF PASS rmi_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi-eco1: 30 passed; not applicable: lock, rebuilt, faults, record
   exit 0 after 5314 s

The lock check is not applicable in a folder without the locked files beside it, as in
CI; in the working checkout ``signoff lock`` passes (187 files). B2's final DEFs came
out byte for byte as in r18 and r20, and the figures that ``--record`` wrote equal the
committed ``runs/signoff.csv``. Release 1.1's rebuilt layouts equal r15's, so the
comparison that D3 asks for passes.

Our own checks passed on both releases, with r21's figures for B2 and r15's for
release 1.1:

===========================================  =================  =================
check                                        release 1.1        B2
===========================================  =================  =================
chains, longest over the mean, longest link  +3.9%, 187.0 um    +1.4%, 191.5 um
shift through every chain                    20 of 20, lane 5   20 of 20, lane 5
flat timing, setup and hold                  +0.339, +0.007 ns  +0.466, +0.029 ns
IR drop at 1.25x the workload, VDD and VSS   0.477%, 0.491%     0.436%, 0.462%
IR drop in shift at 1.25x, VDD and VSS       0.106%, 0.112%     0.103%, 0.111%
TopMetal2 spacing, closest wide pair         6.0 um             5.38 um
reset run, control outputs unknown           0                  0
MBIST status, core cycles                    0x0003, 10,362     0x000003, 10,403
size as placed, standard cells and SRAMs     94,544, 12         127,517, 20
===========================================  =================  =================

The runs with routed timing, the equivalence of the ECO'd top with the patched RTL and
the kit-model MBIST runs of release 1.1 passed as well. B2 has no runs with routed
timing yet. The top B2's DRC with the kit's extra rules ran on its own (r22).
