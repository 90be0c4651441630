r33: ECO 3's timing stage on the tops of releases 1.4 and 2.2
==============================================================

Run r32 left three of our own checks failing on the ECO 3 tops: flat timing of release 1.4
(setup -0.262 ns on the new halt term of the stream count, hold -0.007 ns), flat hold of
release 2.2 (-0.038 ns, a scan path into ``u_max_tracker``), and the crosstalk bound on
``net6438`` (scan enable) in release 1.4's top (0.370 of the supply). This run adds a scripted
stage on the mended, routed tops (commit ``e98d71a``) and signs both products off again in
the working build of run r32, from the mend onward; the hand-off targets of releases 1.4 and
2.2 came with commit ``2a6260e``.

The stage
---------

The mend now runs as the flow variant ``eco3_mend``. Run again there, it gave the same
counts as in r32 (release 1.4: 190 cells added, 21 removed, 312 nets routed again; release
2.2: 151, 32, 270). The timing stage (``flow/eco3/timing.tcl``, variant ``eco3``) reads its
routed database and two lists:

- a flat hold list (``flow/eco3/flat_hold.tcl``): the mended top's netlist and extraction
  (``flow/handoff_layout.tcl``) with the lane's under each of the four instances, one session
  a mode at the fast corner, every endpoint of the top itself under 0.03 ns of hold;
- a plan per top (``flow/eco3/timing_ascella_rmi.txt``, ``timing_ascella_rmi_b2.txt``) of
  buffers after weak old drivers, each placed beside its driver and taking all of its loads.

Each listed input gets a ``sg13g2_dlygate4sd1_1`` in front of it. Old cells are locked while
the new ones are placed, and only nets whose pins changed are routed again. The stage stops
if a delayed input has under 1.0 ns of setup in its own view; ``make eco3-timing-bad`` puts a
delay cell in front of the stream count's D pin and sees it stop
(``setup of eco1_u_result_out.stream_sent[2]$_DFFE_PN0P_/D is -0.134589 ns after its delay
cell``, FLW-0971).

The hold lists, on the flow's own extraction, were the same in all five modes:

=======================================  ==================================  ==================================
figure                                   release 1.4                         release 2.2
=======================================  ==================================  ==================================
endpoints under 0.03 ns of flat hold     18: 15 data inputs of               25: 15 scan inputs of
                                         ``u_sample_in.wr_data``, 3 of       ``u_max_tracker`` and
                                         ``u_bus_stage1``                    ``u_result_out``, 9 data inputs of
                                                                             ``u_bus_stage1``, one of
                                                                             ``u_sample_in``
worst flat hold on that extraction       -0.022 ns                           -0.037 ns
=======================================  ==================================  ==================================

Release 1.4's setup
-------------------

Every failing endpoint (the eleven ``stream_sent`` bits and ``stream_done``) starts at the
result queue's read pointer, runs through the read multiplexers of the queue's magnitude bits
(a ``sg13g2_nand4`` per bit), the comparison with the stream's threshold that decides whether
cell 1,023 is dropped, and ends in ECO 3's multiplexers of the count. The ECO 1 counters sit
about 550 um west of the queue, and the path crosses that distance on weak old drivers. The
flow's extraction reads these paths 0.11 ns slower than sign-off's (the mended top: -0.375 ns
flat on it, -0.262 ns on sign-off's). Attempts, each a run of the stage, judged by flat setup
at the slow corner on the flow's extraction:

==============================================================  ===============================
buffers in the plan (and ``fanout6495`` for ``net6438``)        worst flat setup
==============================================================  ===============================
none (the mended top)                                           -0.375 ns
``_07181_`` (nand4_1, 64 fF, 1.09 ns with a 1.16 ns edge)       -0.281 ns, now through the
                                                                next bit's ``eco1__07313_``
                                                                (inv_1, 49 fF, 0.47 ns); the
                                                                ``_07181_`` branch +0.536 ns
and ``eco1__07313_``, ``load_slew6592`` (buf_1 on the shared    +0.012 ns, three other branches
part, 275 um, 49 fF, 0.37 ns), a ``sg13g2_buf_8`` there         within 0.06 ns of it
and ``rebuffer6948`` (buf_4, 71 fF) and ``remap7097``           -0.030 ns: each new stage took
(a21oi_2, 53 fF) on the shared end                              more than it saved on the wire
==============================================================  ===============================

The third plan stands. The crosstalk plan line puts a ``sg13g2_buf_4`` after ``fanout6495``,
the ``sg13g2_buf_1`` that held ``net6438``'s six scan-enable loads through 4,353 ohm. The
stage added 4 buffers and 18 delay cells at release 1.4 and routed 44 nets again, and 25 delay
cells with 50 nets at release 2.2; detailed routing ended with no violation and no antenna
violation at either.

Sign-off and own checks
-----------------------

Both lanes stay as signed off in r32 (``rmi_lane-eco2`` PASS with 31 checks, ``rmi_lane_b2``
PASS with 30). The tops, with ``--record``:

.. code-block:: text

   SIGNOFF PASS ascella_rmi-eco3: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS ascella_rmi_b2-eco3: 32 passed; not applicable: rebuilt, record

=============================================  ============================  ============================
figure                                         release 1.4                   release 2.2
=============================================  ============================  ============================
top setup, sign-off, every mode and corner     +0.286 ns (r32: +0.023)       +0.531 ns (r32: +0.531)
top hold, sign-off                             +0.038 ns (+0.038)            +0.057 ns (+0.029)
cells added, removed, moved, resized           212, 21, 0, 0                 176, 32, 0, 0
nets with changed wires                        944                           872
flat setup, slow (sign-off's files)            +0.097 ns at                  +0.334 ns at ``tdo``
                                               ``stream_sent[2]``
                                               (r32: -0.262)
flat hold, fast                                +0.023 ns, in a lane (an      +0.031 ns, in a lane (an
                                               SRAM's ``A_DIN[7]``)          SRAM's ``A_DIN[54]``)
                                               (r32: -0.007)                 (r32: -0.038)
crosstalk, top and lane nets over 0.35         0 of 1,142 (worst 0.338,      0 of 1,177, 0 of 1,237
                                               ``net6519``), 0 of 971
IR, 1.25 times workload, VDD / VSS             0.479% / 0.492%               0.418% / 0.460%
IR in shift, VDD / VSS                         0.107% / 0.112%               0.105% / 0.115%
=============================================  ============================  ============================

``net6438`` now joins ``fanout6495`` to the new buffer alone (27.7 um, 0.146 of the supply);
the buffer's own net carries the six loads at 0.315. In the lane-pin columns of the flat run,
release 1.4's worst setup across a lane pin is +0.413 ns and hold +0.177 ns. Every other own
check of ``make final-1.4`` and ``make final-2.2`` passed with its bad inputs: chains (1.4:
20, longest 681, +3.9%, links 187.0 um; 2.2: 20, 789, +1.2%, 185.8 um) and shift 20 of 20,
current density, TopMetal2 spacing, off-grid shapes, layout figures, the reset run (0 unknown)
and the MBIST runs of the final netlists with our and the kit's SRAM models (0x0003 after
10,362 cycles and 0x000003 after 10,403), the runs with routed timing at both corners (0
timing-check violations once the clocks run; release 2.2's runs listed 1 and 3 rows in the
benches' settling window, on the reclocked TAP flops, not counted), and equivalence with the
patched RTL (EQUIVALENT, and NOT-EQUIVALENT with one of ECO 3's gates changed) at both.

Patterns
--------

The patterns of both products were made again from these layouts, with the generator at 8
threads and seed 1:

==========================================  ========================  ========================
figure                                      release 1.4               release 2.2
==========================================  ========================  ========================
faults, uncollapsed                         683,910                   911,592
test coverage, uncollapsed (fault cov.)     96.167% (94.035%)         96.373% (94.318%)
patterns (chain, reset, single, multi)      1, 4, 1,821, 29 (1,855)   1, 4, 2,158, 46 (2,209)
test time at 25 MHz                         50.72 ms                  69.94 ms
loaded directly, compares that differ       0 of 22,517,687           0 of 31,127,916
serial at zero delay, compares that differ  0 of 385,449              0 of 436,609
fault injection, detected sample confirmed  276 of 276 (bound         239 of 239 (bound
                                            1.087%, margin 1.214%),   1.255%, margin 1.425%),
                                            0 disagreements in 418    0 disagreements in 380
second generation                           the same four files       the same four files
with routed timing, slow and fast,          0 of 111,481 each, no     0 of 129,505 each, no
chain test and 8 patterns                   timing-check violation    timing-check violation
==========================================  ========================  ========================

Every check's bad inputs failed as they must.

What was not run
----------------

- The release run from a clean checkout, which is run r34. Both products' views were built in
  the working build (``make handoff-views-1.4``, 33 files, and ``handoff-views-2.2``), every
  view check passing; the pattern folders were not built there.
