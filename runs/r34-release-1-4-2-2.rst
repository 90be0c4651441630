r34: releases 1.4 and 2.2
=========================

Releases 1.4 and 2.2 are ECO 3 with its timing stage on the routed tops of releases 1.2 and
2.0, with those releases' lanes, and their stuck-at patterns, commit ``8d7383e``. In a new
checkout of that commit, with ``build/`` a link to a new, empty folder, ``make -k signoff``
ran, then ``make handoff``, one after the other in one script. ``make signoff`` rebuilt
releases 1.0 to 1.2 and 2.0 from their sources, applied ECO 3 and its timing stage to both
routed tops, signed off both lanes and both ECO 3 tops with every own check of releases 1.4
and 2.2, compared release 1.1's rebuilt layouts with run r15's, and then built the patterns
of both products and ran every pattern check with its bad inputs, four checks side by side.
``make handoff`` built the views and pattern folders of releases 1.4 and 2.2. The commits
after ``8d7383e`` change documents, records and the make rules of the hand-off alone (see
below).

A first start at ``2a6260e`` stopped after 20 minutes: synthesis of the ECO 3 tops gave its
content stamp to the file-list step, which failed on it. The working build had made those
netlists before the stamp came in, so only a build from an empty folder met the rule.
Commit ``8d7383e`` mends it, and the run below started again from an empty folder.

.. code-block:: text

   === 17:23:20 release run at 8d7383e, build/ empty: 0 entries
   === 17:23:20 make -k signoff
   SIGNOFF PASS rmi_lane-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi-eco3: 32 passed; not applicable: rebuilt, record
   SIGNOFF PARTIAL rmi_lane-eco2 (not signed off): 2 passed; not run: lock, design, bench, ... (the drop runs, --only power,ir)
   SIGNOFF PARTIAL ascella_rmi-eco3 (not signed off): 2 passed; not run: lock, design, bench, ... (the drop runs, --only power,ir)
   SIGNOFF PARTIAL ascella_rmi-eco3 (not signed off): 2 passed; not run: lock, design, bench, ... (the drop runs, --only power,ir)
   SIGNOFF PASS rmi_lane_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ascella_rmi_b2-eco3: 32 passed; not applicable: rebuilt, record
   SIGNOFF PARTIAL rmi_lane_b2_shift (not signed off): 2 passed; not run: lock, design, bench, ... (the drop runs, --only power,ir)
   SIGNOFF PARTIAL ascella_rmi_b2-eco3 (not signed off): 2 passed; not run: lock, design, bench, ... (the drop runs, --only power,ir)
   SIGNOFF PARTIAL ascella_rmi_b2-eco3 (not signed off): 2 passed; not run: lock, design, bench, ... (the drop runs, --only power,ir)
   build/rmi_lane/final.def: OK
   build/rmi_lane/rmi_lane.lef: OK
   build/ascella_rmi/final.def: OK
   build/eco1/final.def: OK
   patterns release-1.4: a rerun gave the same patterns.txt patterns.stil faults.txt coverage.txt
   patterns release-2.2: a rerun gave the same patterns.txt patterns.stil faults.txt coverage.txt
   make signoff exit 0
   === 20:29:33 make handoff
   handoff 1.2: netlists of both levels and the lane's LEF equal release 1.1's
   make: *** No rule to make target '/work/release/build/flow/results/ihp-sg13g2/ascella_rmi/eco2/6_final.netlist.v', needed by 'build/patterns/release-1.3/coverage.txt'.  Stop.
   make handoff exit 2
   === 20:32:10 done
   === 20:33:48 make handoff at b215b8d
   handoff 1.4: the lane's LEF and netlist equal release 1.2's
   check_stil_table: PASS
   serial patterns 7 compares 84944 mismatches 0
   handoff release-1.4: patterns, fault list, coverage, chain file (equal to the release's) and tester model in build/handoff_1.4_patterns
   handoff 2.2: views of ECO 3's top with release 2.0's lane in build/handoff_2.2
   check_stil_table: PASS
   serial patterns 7 compares 97418 mismatches 0
   handoff release-2.2: patterns, fault list, coverage, chain file (equal to the release's) and tester model in build/handoff_2.2_patterns
   make handoff exit 0
   === 20:40:51 done

The whole run took 3 h 18 min of wall time: 3 h 6 min in ``make signoff``, and 7 min in the
second ``make handoff``. The first ``make handoff`` stopped after release 1.2's views, at
release 1.3's pattern folder: ``make signoff`` now builds the patterns of releases 1.4 and 2.2,
not those of 1.3. Commit ``b215b8d`` makes ``make handoff`` hand off releases 1.4 and 2.2 alone
(the earlier releases' hand-offs keep their own targets); the checkout was moved on to it, a
change of two make files and documents, and ``make handoff`` ran again in the same build,
starting afresh as it always does. ``make signoff`` reported no failed target under ``-k`` (its
log holds no ``***`` line). The ``SIGNOFF PARTIAL`` lines of the log are our own drop runs,
which run the sign-off command with ``--only power,ir`` on their variants; they are not
sign-offs. The sign-off runs' ``record`` check is not applicable with ``--record``; the figures
they wrote to the checkout's ``runs/signoff.csv`` equal those that run r33 wrote.

Layouts and patterns against run r33
------------------------------------

Byte for byte, the release run's files equal those of the working build's run r33: ECO 3's
final DEFs of both tops and ECO 2's of release 1.2's lane and top, the netlists of both ECO 3
tops' synthesis, the timing stage's hold lists, release 1.4's final netlist and chain file
and release 2.2's scan netlist and chain file, the patterns, tables, fault lists and coverage
reports of both products, and the figures that the four sign-off runs wrote to
``runs/signoff.csv``. So run r33's figures stand for this commit, and its record has them.

Figures
-------

==========================================  =========================  =========================
figure (this run)                           release 1.4                release 2.2
==========================================  =========================  =========================
sign-off command, lane and top              PASS (30), PASS (32)       PASS (29), PASS (32)
flat timing, slow setup and fast hold       +0.097 ns, +0.023 ns       +0.334 ns, +0.031 ns
crosstalk, top and lane nets over 0.35      0 of 1,142, 0 of 971       0 of 1,177, 0 of 1,237
equivalence, and with a gate changed        EQUIVALENT, and            EQUIVALENT, and
                                            NOT-EQUIVALENT             NOT-EQUIVALENT
runs with routed timing                     PASS, 0 timing-check       PASS, 0 timing-check
                                            violations                 violations once the clocks
                                                                       run
patterns loaded directly, differing         0 of 22,517,687            0 of 31,127,916
serial at zero delay, differing             0 of 385,449               0 of 436,609
fault injection, detected sample confirmed  276 of 276, 0 disagreeing  239 of 239, 0 disagreeing
                                            in 418                     in 380
second generation                           the same four files        the same four files
hand-off views, 33 files each               every view check PASS      every view check PASS
hand-off pattern folder, serial check       PASS, 0 of 84,944          PASS, 0 of 97,418
==========================================  =========================  =========================

Release 1.1's rebuilt layouts equal run r15's digests, every own check's bad inputs failed as
they must, and the lock check passed in each of the four sign-off runs.
