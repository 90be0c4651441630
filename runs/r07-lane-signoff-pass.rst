r07: both levels rebuilt, first full sign-off pass of the lane
==============================================================

Both levels were rebuilt from their netlists by ``make layouts`` (7 minutes) with
every fix of r03 to r06. The full sign-off run of the lane then gave SIGNOFF PASS,
29 checks passed, in 22 minutes (DRC 22 of them):

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  clocks       20 of 20 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rmi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ============================
figure                         value
=============================  ============================
setup slack (shift, slow)      +0.055 ns
hold slack (fast)              +0.043 ns
clock latency, skew (slow)     1.47 ns, 0.11 ns
clock slew at registers (typ)  52 ps
die                            1,004.6 x 1,191.7 um
cell area, utilization         332,422 um2, 55.0%
power (workload)               29.7 mW
static IR drop                 0.046% (limit 0.6%)
lines, branches covered        99.8%, 99.6%
mutants caught                 86.7%, control 95%
=============================  ============================

The worst setup path is the shift-mode output from the lane's last lockup latch
to ``scan_out[0]``, which the flow's own mode does not time.

In the top built from this lane, the chain check found 16 flop-to-flop links over
200 um, 13 of them at the lane exits: the lane's last flops sat 354 um from its
``scan_out`` pins, since the corner beside ``u_bank0`` holds no flops. That led to
r08.
