r21: our own checks of B2's final layouts
=========================================

After both B2 levels were signed off with ``--record`` (r18, r20), ``make final-b2``
ran every own check of release 1.1 on B2's final layouts and netlists: the lane's
routed layout and the top's hold-ECO variant. The rules are in
``scripts/final_checks_b2.mk`` and ``tools/final_sim_b2.mk``. They run release 1.1's
scripts and benches, with B2's names put into copies of nine of them by
``b2/final.patch``. Every check passed, and every check failed on its bad input
(``make final-bad-inputs-b2``).

.. code-block:: text

   5 chains, 3250 flops, mean 650.0, longest 651 (+0.2%), longest link 176.6 um, 0 flops left out of scan
   20 chains, 15597 flops, mean 779.9, longest 791 (+1.4%), longest link 191.5 um, 72 flops left out of scan
   scan shift: 5 passed, 0 failed
   scan shift: 20 passed, 0 failed
   flat timing func slow: setup +0.466 ns (tdo), hold +0.124 ns (u_max0.u_mem/A_DIN[1])
   flat timing func fast: setup +0.766 ns (tdo), hold +0.029 ns (u_bus_stage1.q[71]$_DFF_P_/D)
   ir budget: workload VDD: top 0.3247 % + lane 0.0242 %, x1.25 = 0.4360 % (at most 2.0 %) ok
   ir budget: workload VSS: top 0.3484 % + lane 0.0210 %, x1.25 = 0.4618 % (at most 2.0 %) ok
   ir budget: shift VDD: top 0.0737 % + lane 0.0083 %, x1.25 = 0.1025 % (at most 2.0 %) ok
   ir budget: shift VSS: top 0.0828 % + lane 0.0061 %, x1.25 = 0.1111 % (at most 2.0 %) ok
   TopMetal2 spacing: closest wide pair 5.380 um apart over 1212.8 um (VDD and VSS)
   off-grid: PASS, 1 kit cells with off-grid shapes, 0 problems outside them
   final reset run: 447 samples of 16 control outputs, 0 unknown
   final MBIST run: status 0x000003 (done 1, pass 1, fail bits 00000000000000000000) after 10403 core cycles

======================================================  =========================================
check                                                   result
======================================================  =========================================
chains, lane and top                                    5 and 20, longest +0.2% and +1.4%, links
                                                        176.6 um and 191.5 um
shift through every chain of the final netlists         lane 5 of 5, top 20 of 20
flat timing, five modes at slow and fast                setup +0.466 ns, hold +0.029 ns
static IR drop at 1.25x the workload, top + lane        VDD 0.436%, VSS 0.462% (limit 2%)
static IR drop in shift at 1.25x, top + lane            VDD 0.103%, VSS 0.111%
current density, both levels, workload and shift        within the LEF's DC limits
TopMetal2 spacing beside wide lines                     5.38 um closest (5 um)
off-grid shapes                                         none outside the kit's SRAM cell
four-state reset run of the final netlists              0 unknown of 447 samples
TAP run: IDCODE and MBIST, our and the kit's models     0x10A52001, status 0x000003 after 10,403
size as placed                                          4 x 28,403 + 13,905 = 127,517 cells, 20 SRAMs
======================================================  =========================================

The top's drop is taken at the five taps per rail, at the die's centre and each
quadrant's centre, and each lane counts at the power of its own workload run (43.9 mW)
at its pins, as in release 1.1. The shift figures come from two shift workloads of the
final netlists. Flat timing measures the bus inputs' hold from the mean clock arrival
of all 15,597 registers, lanes included (2.314 ns at slow), which is why the top needed
the hold ECO of r20 although its own run had margin there.

Weak points: the IR, current-density, TopMetal2, off-grid and figures bad inputs are
release 1.1's cases rather than B2 layouts. The top's drop figure moved by about 1% of
itself between two runs on the same layout (VDD 0.3215% once, 0.3247% the next). The
lane's TopMetal1 current reads 0, because its own drop run feeds the supply at those
pins. The runs with routed timing (SDF), the kit's stricter antenna deck and metal
density were not run for B2.
