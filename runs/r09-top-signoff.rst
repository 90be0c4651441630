r09: full sign-off of the top
=============================

The first full sign-off run of the top (on the r08 layout) failed antenna, electrical
and crossings, and gave errors in rtl and lvs:

- antenna: 12 nets into the lanes broke the rule on Metal4, the worst at
  ``u_lane0/bcast_q[3]`` with a ratio of 226.57 against 200. The lane's abstract
  carries no gate area, so the flow's own check passed. A diode now sits outside
  each lane input and beside each top gate that a lane drives (503 in all).
- electrical: ``rebuffer5009/Y`` drove 319.5 fF against 300 at the slow corner. The
  repair at global route had downsized it while its 1 mm net through the middle
  channel was estimated at 0.13 pF, against 0.28 pF extracted. A second load repair
  after global routing, with layer capacitances fitted to the extraction and a 40%
  margin, fixed it.
- crossings: none were listed yet. Each is now listed with its scheme.
- rtl: the lanes' ``scan_in`` pins, tied to 0 in the RTL and fed by the chains in
  the layout, are held at 0 for the comparison.
- lvs: the top run had started before the lane's run had passed on the same GDS.

After those fixes the top was rebuilt and run again. 29 checks passed, DRC (main
deck, 14 minutes) and LVS among them, and only gate simulation failed: from one of
its random start states, ``reset_all`` saw ``res_valid`` high in cycle 2, before any
reset. The bench's result sink now judges the stream only after the first core
reset. The third run gave SIGNOFF PASS, with the levels check reading the lane's
passing run on the same GDS and RTL:

.. code-block:: text

   PASS  slack        114 of 114 items passed
   PASS  electrical   46 of 46 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS ascella_rmi: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC runs the kit's main deck in full; its extra rules, which run on one core and
take over an hour on this die, are left out as at a release.

=============================  ==========================
figure (third run)            value
=============================  ==========================
setup slack, every mode        +0.490 ns (slow)
hold slack, every mode         +0.072 ns (fast)
clock latency, skew            2.30 ns, 0.13 ns (slow)
clock slew at registers (typ)  64 ps
port skew                      0.068 ns
die                            2,915.0 x 2,434.3 um
utilization (lanes as macros)  79.9%
power (workload)               138.1 mW
static IR drop                 0.098% over all straps
=============================  ==========================

Our own checks on these layouts (``make final-checks final-sims final-scan``):

=============================  ================================================
check                          result
=============================  ================================================
flat timing, every mode        setup +0.418 ns (slow), hold +0.011 ns (fast)
IR drop, five taps per rail    0.275% at 138.1 mW (top), 0.046% (lane)
IR drop in scan shift          0.081% at 60.3 mW (top), 0.013% at 12.6 mW (lane)
current density                within the LEF's DC limits at 1.25 times the power
TopMetal2 spacing              closest wide pair 6.0 um apart
reset from unknown state       no control output unknown (447 samples)
IDCODE and MBIST, final        0x10A51001, all 12 pass after 10,362 cycles
shift through all chains       20 of 20 (top), 5 of 5 (lane)
chain lengths and links        +2.1% over the mean; 2 links over 200 um
=============================  ================================================

In the top run, the lanes' power and IR drop come from their views alone, so the
top's figures are estimates; the lane's own run gives its drop.
