r30: stuck-at scan patterns for releases 1.3 and 2.1
=====================================================

Releases 1.3 and 2.1 are releases 1.2 and 2.0 with single stuck-at scan patterns (the
specification's "Releases 1.3 and 2.1: production scan patterns"). This run made the
patterns of both products with the project's generator (``atpg/``) from the final netlists
and chain files of release run r29's build, and took them through the checks of
``patterns/patterns.mk`` and the simulator's rules in ``tools/``. No layout, netlist, chain
file or sign-off file of releases 1.2 and 2.0 was touched; the flat product is the top's
``6_final.netlist.v`` with its lane's bound into the four lane instances, and the chain file
is the top's ``6_final.chains``, which equals the hand-off's ``ascella_rmi.chains`` (and
``ascella_rmi_b2.chains``) byte for byte.

The generator ran at commit ``de87309`` (engine) with ``atpg/report.py`` of ``9eacee7``, at
8 threads and seed 1, backtrack limit 100; the STIL files were written again from the same
tables by ``atpg/write_stil.py`` of ``45958a5``, which states every input in each procedure.
A second run at the same thread count and seed gave the same table, STIL, fault list and
coverage report byte for byte for both products (``make patterns-rerun-release-1.3`` and
``-2.1``).

Attempts
--------

The target is 95% test coverage per product (uncollapsed). The first complete run of
release 1.3 reached 93.28%: the chain test started from an unknown state, so every fault that
leaves a scan flop holding its power-up value (a stuck clock pin, a scan enable stuck at 0 on
a holding register) showed X at the scan outputs and counted as PT (36,789 faults), and the
capture searches had classed 6,690 scan-enable stuck-at-0 faults as redundant, though only the
shift can show them. Two changes, both in the model and both simulated, not ruled:

- The test setup pulses ``rst_n`` and ``cfg_rst_n`` with the clock stopped, so every flop
  that those resets clear starts the chain test at 0.
- A chain-test PT fault on a pin of one scan flop is simulated again with that flop's
  power-up value at 0 and at 1, everything else unknown, and is credited only if both runs
  detect it (17,718 of 22,833 were).
- A fault in the shift logic whose capture searches find no test is AU with reason
  ``shift``, never RE or UO, since a capture search says nothing of the shift.

With them release 1.3 reached 96.23% and release 2.1 96.40%, so no further attempt was
needed.

Figures
-------

From ``coverage.txt`` and ``run.txt`` of each product:

========================================  ==================  ==================
figure                                    release 1.3         release 2.1
========================================  ==================  ==================
cells with fault sites, SRAMs             94,012, 12          127,235, 20
physical-only cells (fill, antenna)       864,156             1,017,741
scan flops, chains, longest chain         13,105, 20, 681     15,597, 20, 789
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
shift clocks                              1,247,592           1,762,626
test time at 25 MHz shift                 50.07 ms            70.70 ms
generator run time at 8 threads           383 s               556 s
========================================  ==================  ==================

UO by port group, release 1.3 (2.1): bus 2,895 (3,423), samples 510 (473), register_port
378 (374), results 334 (323), tap 4 (4). AU by reason, release 1.3 (2.1): sram 2,291
(3,854), limit 402 (325), shift 131 (178). ND is the clock network's faults that the chain
test does not detect (504 and 508), which the generator never searches.

SRAM pins by macro, release 1.3 (each lane bank alike; release 2.1's 256x64 banks alike):

.. code-block:: text

   macro NAME DT PT TI BL UO RE AU ND
   macro u_buf0.u_mem 368 154 81 0 0 0 89 4
   macro u_lane0/u_bank0.u_mem 384 154 65 0 0 0 89 4
   macro u_max0.u_mem 308 138 176 0 0 0 122 8
   macro u_max1.u_mem 308 149 176 0 0 0 111 8

The AU pins are the functional address pins and the pins that a write and read of the same
word cannot tell apart; the test notes list them among the faults that only functional
operation reaches.

Checks
------

========================================  ==================================  ==================================
check                                     release 1.3                         release 2.1
========================================  ==================================  ==================================
STIL against table                        PASS, 1,831 patterns, 22,214,362    PASS, 2,233 patterns, 31,455,984
(``make pattern-table-*``)                expected bits                       expected bits
serial from the STIL, zero delay: chain   PASS, 33 patterns, 383,600          PASS, 33 patterns, 434,223
test, first 16, last 16                   compares, 0 mismatches              compares, 0 mismatches
(``make pattern-serial-*``)
serial with routed timing, slow corner    PASS, 9 patterns, 110,494           PASS, 9 patterns, 129,613
(``make pattern-timed-*``)                compares, 0 timing-check            compares, 0 timing-check
                                          violations                          violations
serial with routed timing, fast corner    PASS, 110,494 compares, 0           PASS, 129,613 compares, 0
                                          violations                          violations
every pattern, loading the scan cells     PASS, 1,831 patterns, 22,214,362    PASS, 2,233 patterns, 31,455,984
directly (``make pattern-parallel-*``)    compares, 0 mismatches, 113 s at 4  compares, 0 mismatches, 109 s at 4
                                          processes                           processes
========================================  ==================================  ==================================

Release 1.3's parallel-load run took the flow's netlists (``6_final.netlist.v``, with the
fill cells) through ``make pattern-parallel-release-1.3``; release 2.1's took the hand-off's
netlists of release 2.0 (``ascella_rmi_b2.v``, ``rmi_lane_b2.v``, the same cells without the
fill), with the same rules run by hand. The timed runs take the chain test and patterns 1 to 6 and the last two (4 reset, 2 single, 2
multi), with the captures at the STIL's 8.5 ns. The zero-delay runs take 4 reset, 12 single
and 16 multi-capture patterns.

Bad inputs, each seen to fail (release 1.3; release 2.1 alike):

.. code-block:: text

   reversed scan-in string of chain 0 in the chain test   serial patterns 1 compares 13105 mismatches 326
   flops 5 and 6 of chain 3 swapped in the chain file     stil_reader: ... ScanCells differ from the chain file at 2 positions
                                                          check_stil_table: chain 3: ScanCells differ ...
   the same, with the patterns built from that file       serial patterns 9 compares 114138 mismatches 1
   one expected bit flipped in the table                  check_stil_table: FAIL, 1 difference
   a string one character short, an undefined waveform    stil_reader: ... disagree in length / ... is not defined /
   character, an unknown statement                        statement 'Stop' is not understood
   one expected bit flipped, loaded directly              parallel patterns 1 compares 13105 mismatches 1
   a netlist with a detected fault (_07078_/Y stuck at    parallel mismatches opposite 2 unknown 0
   0, DT p443) injected

Fault injection
---------------

``make pattern-inject-*`` draws the sample from the fault list with a fixed seed, stratified
by class and pin kind, and injects each fault on its own pin through a select compiled into
an edited netlist (a lane fault in its own copy of the lane). Each DT fault is simulated up
to its detecting pattern (a chain-test fault by shifting the chain test through the chains)
and must make a compare fail with the opposite value; every TI, BL, UO, RE and AU fault is
simulated with every pattern and must never show the opposite value. The DT part is sized
from the margin: at 96.400% for release 2.1 the margin is 1.452% of the detected faults, so
at least 3 / 0.01452 = 207 faults, and 235 were drawn.

Release 1.3 (``make pattern-inject-release-1.3`` at ``56ad092``, on the flow's netlists, 262
runs, 27 min at 4 processes; the margin is 1.274% of the detected faults, so at least 236, and
264 were drawn):

.. code-block:: text

   detected faults sampled 264, agreeing 261; with no miss, the miscredit rate is under 1.136% at 95% confidence
   class  kind       n simulated  agree disagree
   DT     out       55        55     55        0
   DT     in       127       127    127        0
   DT     scan      52        52     49        3
   DT     seq/macro/port  10 each, all agree
   TI     34, none caught;  BL 28, none caught;  UO 16, none caught;  RE 27, none caught
   AU     18, none caught (trst_n stuck at 1 and u_tap.mbist_run/RESET_B stuck at 1 leave unknown values only)

Release 2.1 (the same rules, run by hand on release 2.0's hand-off netlists, 246 runs, 36 min
at 4 processes):

.. code-block:: text

   detected faults sampled 235, agreeing 229; with no miss, the miscredit rate is under 1.277% at 95% confidence
   class  kind       n simulated  agree disagree
   DT     out       50        50     50        0
   DT     in       114       114    114        0
   DT     scan      41        41     35        6
   DT     seq/macro/port  10 each, all agree
   TI     34, none caught;  BL 28, none caught;  UO 16, none caught;  RE 27, none caught
   AU     18, none caught (trst_n stuck at 1 and u_tap.mbist_run/RESET_B stuck at 1 leave unknown values only)

The check fails for both products. The DT faults that disagree (3 and 6) are all clock pins of scan flops without a
functional reset, credited by the chain test through the power-up rule (detected with the
flop's power-up value at 0 and at 1). The four-state simulator starts the flop unknown, so the
compares see X, never the opposite value, and the bench does not yet start one flop at a
chosen value. The simulator can start one instance at a chosen value (seen on a single flop with its
clock tied low, which then reads 0 or 1 as asked), so the next step is to run these faults'
chain tests twice that way. Every other credit in the sample was confirmed, and no TI, BL, UO,
RE or AU fault was caught by a pattern. PT faults that the patterns do detect understate the
coverage and are not errors.

Weak points, as found
---------------------

- The sample draws fewer non-DT faults than DT faults: about 25 each of TI, BL and RE (which
  leave the denominator) and 12 each of PT, UO and AU, so each of those strata bounds an error
  rate only loosely. ND faults are not sampled; an earlier trial run caught some of them with
  the patterns, which only understates the coverage.
- Faults that share one injection run are chosen by the check's own analysis of fault-effect
  cones, and each mismatch is traced back to one fault; a fault whose site keeps the stuck value
  through a pattern skips that pattern. Both are the check's own reasoning, not the generator's.
- Some PT faults (``test_mode`` and ``clk`` stuck at 0, a clock gate's ``SCE``) show definite
  opposite values in simulation: the generator's three-valued model is pessimistic there.
- Release 2.1's whole injection check took 36 minutes at 4 processes, against an aim of 30.
