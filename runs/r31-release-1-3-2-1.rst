r31: releases 1.3 and 2.1
=========================

Releases 1.3 and 2.1 are releases 1.2 and 2.0 with their single stuck-at scan patterns,
commit ``ba6b6d9``. In a new checkout of that commit, with ``build/`` a link to a new, empty
folder, ``make -k signoff`` ran, then ``make handoff``, one after the other in one script.
``make signoff`` rebuilt release 1.1's levels from their RTL, applied ECO 1 and ECO 2, signed
off release 1.2 and release 2.0 with every own check of both, compared release 1.1's rebuilt
layouts with run r15's, and then built the patterns of both products and ran every pattern
check with its bad inputs, four checks side by side. ``make handoff`` built the views of
releases 1.2 and 2.0 and the pattern folders of releases 1.3 and 2.1. Commits after
``ba6b6d9`` add release 1.2's digest check to CI and change documents and records alone.

.. code-block:: text

   === 00:11:23 release run at ba6b6d9, build/ empty: 0 entries
   === 00:11:23 make -k signoff
   SIGNOFF PASS rmi_lane-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi-eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rmi_lane_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi_b2: 30 passed; not applicable: frozen, rebuilt, faults, record
   build/rmi_lane/final.def: OK
   build/rmi_lane/rmi_lane.lef: OK
   build/ascella_rmi/final.def: OK
   build/eco1/final.def: OK
   patterns release-2.1: a rerun gave the same patterns.txt patterns.stil faults.txt coverage.txt
   patterns release-1.3: a rerun gave the same patterns.txt patterns.stil faults.txt coverage.txt
   make signoff exit 0
   === 04:05:09 make handoff
   handoff 1.2: netlists of both levels and the lane's LEF equal release 1.1's
   check_stil_table: PASS
   serial patterns 7 compares 83962 mismatches 0
   handoff release-1.3: patterns, fault list, coverage, chain file (equal to the release's) and tester model in build/handoff_1.3
   check_stil_table: PASS
   serial patterns 7 compares 97441 mismatches 0
   handoff release-2.1: patterns, fault list, coverage, chain file (equal to the release's) and tester model in build/handoff_2.1
   make handoff exit 0
   === 04:16:28 done

The whole run took 4 h 5 min of wall time: 3 h 54 min in ``make signoff``, of which the
pattern part (generation, reruns and every check, four jobs side by side) took the last
1 h 34 min (from 02:31, when the generator's engine was compiled), and 11 min in
``make handoff``. A run of ``.ci/run`` on a clean clone of
``d85f4b1`` went beside it. The sign-off runs' ``record`` check is not applicable with
``--record``, which left ``runs/signoff.csv`` as it was; the lock check passed in each of the four
sign-off runs. ``make signoff`` reported no failed target under ``-k`` (its log holds no ``***`` line); every view check of the hand-off
passed, each pattern folder's STIL copy passed its table check and its serial run (the chain
test, the first 3 and the last 3 patterns on the release's hand-off netlists), and each
folder's chain file equals the release's own.

The layouts are those of run r29: ECO 2's final DEFs of both levels, B2's final DEFs of
both levels, the final netlists that the patterns read (``6_final.netlist.v`` of both release
1.2 levels, ``ascella_rmi_b2.v`` and ``rmi_lane_b2.v``) and both products' chain files equal
r29's byte for byte. The patterns, tables, fault lists and coverage reports of both products
equal those of run r30 byte for byte, so r30's figures and attempts stand for this commit.

Patterns
--------

The generator ran at 8 threads, seed 1, backtrack limit 100, beside the other pattern jobs
(four at a time): release 1.3 in 350 s and its rerun in 374 s, release 2.1 in 574 s and its
rerun in 587 s.

========================================  ==================  ==================
figure (``coverage.txt``)                 release 1.3         release 2.1
========================================  ==================  ==================
faults uncollapsed / collapsed            682,866 / 599,801   910,804 / 799,479
DT                                        642,705             859,435
PT                                        17,755              22,632
TI                                        13,245              17,227
BL                                        1,347               1,533
UO                                        4,121               4,597
RE                                        365                 515
AU                                        2,824               4,357
ND                                        504                 508
test coverage uncollapsed / collapsed     96.226% / 96.824%   96.400% / 96.959%
fault coverage uncollapsed / collapsed    94.119% / 94.490%   94.360% / 94.688%
patterns: chain, reset, single, multi     1, 4, 1,797, 29     1, 4, 2,184, 44
shift clocks, capture pulses              1,247,592, 1,884    1,762,626, 2,316
test time at 25 MHz shift                 50.07 ms            70.70 ms
========================================  ==================  ==================

Both products meet the target of 95% test coverage. UO by port group, release 1.3 (2.1): bus
2,895 (3,423), samples 510 (473), register port 378 (374), results 334 (323), TAP 4 (4). AU
by reason: SRAM pins 2,291 (3,854), search limit 402 (325), shift logic 131 (178).

Checks
------

=========================================  ================================  ================================
check                                      release 1.3                       release 2.1
=========================================  ================================  ================================
STIL against table                         PASS, 1,831 patterns, 22,214,362  PASS, 2,233 patterns, 31,455,984
                                           expected bits                     expected bits
serial, zero delay: chain test, first 16,  PASS, 33 patterns, 383,600        PASS, 33 patterns, 434,223
last 16                                    compares, 0 mismatches            compares, 0 mismatches
serial, routed timing, slow / fast: chain  PASS / PASS, 9 patterns, 110,494  PASS / PASS, 9 patterns, 129,613
test and 8                                 compares each, 0 timing-check     compares each, 0 timing-check
                                           violations                        violations
every pattern, scan cells loaded directly  PASS, 22,214,362 compares, 0      PASS, 31,455,984 compares, 0
                                           mismatches, 201 s at 4 processes  mismatches, 238 s at 4 processes
fault injection                            PASS (below)                      PASS (below)
=========================================  ================================  ================================

Bad inputs, each seen to fail:

.. code-block:: text

   release 1.3
   reversed scan-in string of chain 0          serial patterns 1 compares 13105 mismatches 326
   flops 5 and 6 of chain 3 swapped            stil_reader: ... chain 'chain3': ScanCells differ from the chain file at 2 positions, first at cell 5
                                               check_stil_table: chain 3: ScanCells differ from the chain file at 2 positions, first at cell 5
   patterns built from the swapped file        serial patterns 9 compares 114138 mismatches 1
   one expected bit flipped (table check)      check_stil_table: FAIL, 1 difference
   one expected bit flipped (loaded directly)  parallel patterns 1 compares 13105 mismatches 1
   _07078_/Y stuck at 0 (DT p443) injected     parallel mismatches opposite 2 unknown 0
   power-up run from 1 without its mismatches  disagreement: fault 221 DT ... at 1: opposite 0 (powerup000_1)

   release 2.1
   reversed scan-in string of chain 0          serial patterns 1 compares 15597 mismatches 390
   flops 5 and 6 of chain 3 swapped            the same two messages
   patterns built from the swapped file        serial patterns 9 compares 134497 mismatches 12
   one expected bit flipped (table check)      check_stil_table: FAIL, 1 difference
   one expected bit flipped (loaded directly)  parallel patterns 1 compares 15597 mismatches 1
   _07321_/Y stuck at 0 (DT p7) injected       parallel mismatches opposite 12 unknown 24
   power-up run from 1 without its mismatches  disagreement: fault 216 DT ... at 1: opposite 0 (powerup000_1)

The reader's own bad inputs (a string one character short, an undefined waveform character,
an unknown statement) failed with their messages for both products.

Fault injection
---------------

The sample is drawn from each product's fault list with seed 1, stratified by class and pin
kind, and each fault is injected on its own pin through a select compiled into an edited
netlist. Each DT fault runs up to its detecting pattern (a chain-test fault through the chain
test) and must fail a compare with the opposite value. A DT fault that the chain test credits
through the power-up rule and whose four-state run shows only unknown values runs the chain
test twice more, alone, with the one scan cell that keeps its power-up value started at 0 and
at 1 in the simulator's two-state part; both must fail a compare. TI, BL and RE faults must
show no effect at any compare, UO and AU faults no opposite value; PT faults are listed.

Release 1.3 (262 runs in 1,662 s and 6 power-up runs in 173 s, at 4 processes):

.. code-block:: text

   test coverage reported 96.226%, margin to 95% 1.274% of the detected faults
   detected faults sampled 264, agreeing 264; with no miss, the miscredit rate is under 1.136% at 95% confidence (within the margin)
   class  n   agree            class  n   agree
   DT     264 264              TI     34  34
   PT     20  20 (4 caught)    BL     28  28
   UO     16  16               RE     27  27
   AU     18  18
   confirmed with its scan cell started at 0 and at 1: faults 221, 225, 234 (clock pins stuck at 0;
     four-state 0 opposite, 657 to 661 unknown; from 0: 328 to 330 opposite, from 1: 329 to 331)
   unknown values only: trst_n stuck at 1, u_tap.mbist_run$_DFFE_PN0P_/RESET_B stuck at 1 (AU)
   caught, not credited by the generator: clk stuck at 0 and 1, test_mode stuck at 0,
     u_lane2/u_rotator.i_cos_high[2]$_DFF_P_/SCE stuck at 0 (PT)
   injection faults 407 disagreements 0 problems 0

Release 2.1 (246 runs in 2,555 s and 12 power-up runs in 361 s, at 4 processes):

.. code-block:: text

   test coverage reported 96.400%, margin to 95% 1.452% of the detected faults
   detected faults sampled 235, agreeing 235; with no miss, the miscredit rate is under 1.277% at 95% confidence (within the margin)
   class  n   agree            class  n   agree
   DT     235 235              TI     34  34
   PT     19  19 (5 caught)    BL     28  28
   UO     16  16               RE     27  27
   AU     18  18
   confirmed with its scan cell started at 0 and at 1: faults 189, 192, 202, 204, 214, 216 (clock pins
     stuck at 0 or 1; four-state 0 opposite, 774 to 786 unknown; from 0 and from 1: 386 to 392 opposite)
   unknown values only: trst_n stuck at 1, u_tap.mbist_run$_DFFE_PN0P_/RESET_B stuck at 1 (AU)
   caught, not credited by the generator: clk stuck at 0 and 1, test_mode stuck at 0,
     u_lane0/u_butterfly_gate.u_gate/SCE stuck at 0, u_lane0/rebuffer4151/A stuck at 0 (PT)
   injection faults 377 disagreements 0 problems 0

Before this run, the same check of release 2.1 ran through make on run r29's build (whose
netlists and patterns this run reproduced byte for byte) and gave the same sample and the
same summary; in run r30 release 2.1's injection had run by hand on release 2.0's hand-off
netlists. Release 1.3's sample here equals run r30's.

What the runs show and what they do not
---------------------------------------

- Every sampled credit of both products was confirmed by simulation with the fault on its
  own pin, and no sampled TI, BL, UO, RE or AU fault was caught. With no miss among 264 and
  235 detected faults, the miscredit rate is under 1.14% and 1.28% at 95% confidence, inside
  the margins of 1.27% and 1.45% to the target.
- The sample draws about 25 faults each of TI, BL and RE and 12 to 20 each of PT, UO and AU,
  so those strata bound an error rate only loosely. ND faults are not sampled.
- Which faults share one injection run, and which patterns a fault skips because its site
  keeps the stuck value, is the check's own cone analysis, not the generator's.
- The PT faults that the runs catch (``test_mode`` and ``clk`` stuck at 0, scan and clock-gate
  ``SCE`` pins) show where the generator's three-valued model is pessimistic, which only
  understates the coverage. For ``clk`` the catch comes from the parallel-load run, which
  loads the scan cells without shifting; on a tester a stuck clock stops the shift.
- Until this run the judge failed a PT fault that a pattern catches (run r30); since PT claims
  only a possible detection, a catch now is listed, and TI, BL and RE keep the strict rule.
- The simulator's two-state part, used for the power-up runs, is marked as a trial in its
  release; each such run compiles on its own.
