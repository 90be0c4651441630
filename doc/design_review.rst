Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
concrete failing case. A second review of the plan added R11 to R15. The fix is now
part of the specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 26 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bands at the spine's ends hold 250 to 350 flops (bus stages, buffer access
       registers). With every lane's scan pins at its centre corner, a chain holding
       band flops had to link across ``u_buf0`` and ``u_max0``, about 1 mm, five
       times the 200 um limit.
     - blocks sign-off
     - Lane chains enter at the centre pin group and leave near the lane's north-east
       corner, beside a band after mirroring. A top chain is a centre share, a lane
       chain, then a band share.
     - chain-length check on the placed and final layouts; shift simulation of all 20
       chains
   * - R2
     - With only start, done and pass on the lane's MBIST port, a failing
       ``u_lane2/u_bank1`` could not be told from ``u_bank0``, so 8 of the 12
       fail bits carried nothing.
     - rework before the lane's pins freeze
     - ``mbist_fail[1:0]``, one bit per bank; pass is derived from them.
     - lane bench ``mbist`` with a faulty bank; top bench ``mbist_fault`` runs, one
       per macro position
   * - R3
     - Testing the top's six macro ports one after another takes 30,720 cycles
       against 20,000.
     - blocks an exit criterion
     - All macros run at once; only the two ports of each two-port macro run in turn,
       about 10,240 cycles.
     - top bench ``mbist`` (FIGURE mbist_cycles); final-netlist TAP and MBIST
       simulation
   * - R4
     - ``tdo`` changes on the falling edge. After 22.5 ns of output delay and 1.5 ns
       of uncertainty, 1.0 ns is left for clock-to-output and over 1 mm of route from
       the centre band.
     - sign-off risk in the tap and mbist modes
     - The falling-edge TDO register is placed beside the ``tdo`` pin and fed from
       the TAP with half a cycle.
     - output budget of ``tdo`` in every mode at both corners
   * - R5
     - A core reset after the core raised its acknowledge: the acknowledge already in
       the cfg_clk synchronizer reached ``cfg_ack`` during the reset, for a write
       that the reset erased. The TAP's copy of MBIST done had the same window.
     - function
     - The register port's front end is held by the core reset too, and the TAP's
       MBIST status copies are cleared by it. (Ordering refined in R15.)
     - top bench ``reset_core``: a core reset in each cfg_clk cycle of a read and of
       a write
   * - R6
     - With the bus flops on ``rst_n``, a core reset of 16 cycles forces ``bus_out``
       to zero for 18 cycles while the DDR controller keeps returning data.
     - function at chip level
     - The bus pipe has no reset.
     - random bus traffic checked in every top bench run, through every reset
   * - R7
     - With ratio 1.0052, output burst 31 takes position 31.16 and needs burst 32,
       which never comes on step 31, so the load never ends.
     - function
     - A position at or past burst 31 takes burst 31 alone; ratios are clamped to
       0.875 to 1.125 on write.
     - top bench ``ratio_edge`` and the ``ratio_edge`` vectors
   * - R8
     - A ratio write acknowledged at cycle 15,000 reached the lanes during pass 2, so
       one interval compared hypotheses computed on different slow-time grids.
     - function
     - The lanes get copies of the tables before pass 0 only.
     - top bench ``config``: table writes in every pass
   * - R9
     - Spine side strips of 47.8 um beside the buffers and 97.3 um beside the max
       tables broke the 40 um limit for plain channels.
     - minor
     - Spine of about 864 um; the strips hold cell rows (bus repeaters and band
       registers), and the band traffic is narrowed to 24-bit samples.
     - floorplan check in CI (channel widths, keep-outs)
   * - R10
     - No budget was given for ``smp_ready`` or ``res_ready``; ``res_ready`` had
       3.4 ns, easier than the result interface's 4.25 ns.
     - minor
     - Both ready signals take 4.25 ns, the tighter reading.
     - sign-off ``sdc`` check in every mode
   * - R11
     - The rotator applied ``k * m * inc`` to burst ``m`` of step ``k``. A target whose
       echo turns one cycle per burst then peaks at range cell ``1 - m`` in burst
       ``m``, is spread over all range cells, and the zero hypothesis wins at the
       wrong range. A model written from the same text agreed, so the tests passed.
     - function
     - The correction is ``k * inc``, the same for all bursts of step ``k``; the
       accumulator advances once per step. Range migration stays with the ratio
       table.
     - the model's physical check (a synthetic moving target must win at its range
       and Doppler cell with its own hypothesis)
   * - R12
     - Software rewriting the 32 ratios one access at a time: after 16 writes a new
       interval copies the table, so the interval uses new ratios for steps 0 to 15
       and old ones for 16 to 31, with no error.
     - function
     - ``CTRL.LOCK``: while set, intervals start without a copy; setting it is
       acknowledged only when no copy runs; the first interval after a reset waits
       for unlock if no copy was made yet. Table writes during a copy are held.
     - top bench ``config``
   * - R13
     - ``smp_last`` on the wrong sample was not defined, so after a core reset in
       mid-interval either 500 stale samples were processed as an interval or every
       later interval was shifted.
     - function
     - An interval is processed only if ``smp_last`` comes with sample 1,024;
       otherwise it is discarded through its ``smp_last``, ``FRAME_ERR`` is set, and
       counting restarts.
     - top bench ``framing`` and ``reset_core``
   * - R14
     - With a release synchronizer on ``trst_n``, the TAP stayed in Test-Logic-Reset
       for two more edges, so TMS = 0, 1, 0, 0 ended in Run-Test/Idle and no IDCODE
       came out, unlike other TAPs on the same signals.
     - function (board test)
     - ``trst_n`` resets the controller directly; ``tms`` must be 1 while it rises.
     - top bench ``reset_tap``
   * - R15
     - Clearing the register port's front end asynchronously on ``rst_n`` dropped
       ``cfg_ack`` at any time, inside the master's setup and hold window.
     - function
     - ``rst_n`` is synchronized into cfg_clk; the front end drops ``cfg_ack`` on a
       cfg_clk edge; only after that hold reaches clk are the register file and the
       core side reset. The minimum length of ``rst_n`` covers the sequence.
     - top bench ``reset_core`` (``cfg_ack`` checked on every cfg_clk edge)

Not a fault, but noted: the butterfly's 8-cycle latency has no spare stage, so the
wires between the banks and the engine must fit inside those stages. The model's
own check compares the integer transform with a floating-point FFT on random data.

Derivative B2
-------------

B2 changes the architecture, so its plan was reviewed the same way before design
work, by one reviewer who had no part in it and was given only the requirements and
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 26 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A 1,110 x 1,330 um lane gives a die of 40 + 2 x 1,110 + 864 = 3,124 by
       2 x 1,330 + 40 = 2,700 um, 1.157 to 1 and 8.43 mm2, not the 3,200 x 2,700 um
       and 1.2 to 1 first stated. Widening the lanes to fill 3,200 um starts them at
       51.3%, below 53%, and putting the rest in the west channel makes it 116 um,
       over 40 um. The wrong figure would have become the die-area goal.
     - minor
     - Lane about 1,135 x 1,300 um (53.0%), die about 3,175 x 2,640 um (1.20 to 1,
       about 8.4 mm2).
     - the lane B2's floorplan check in CI (utilization, keep-outs, pin sides,
       macro orientation); the top B2's floorplan check on its placement; the die
       area goal at B2's RTL freeze
   * - D2
     - ECO 1 is a patch on a copy, so release 1.1's files are the pre-ECO sources. A
       module that ECO 1 changed and B2 does not (the register file) would be read
       unpatched: THRESHOLD writes ignored and DETECTIONS reading 0, and a B2 bench
       built from the locked bench alone would not see it.
     - function
     - Every module that ECO 1 touched has B2's own file with ECO 1's change in.
       B2's benches start from release 1.1's with ECO 1's bench patch applied.
     - top B2 bench ``config`` and ``backpressure`` (thresholds that pass some cells
       and not others, every cell against the model, DETECTIONS read back)
   * - D3
     - Keeping every file that release 1.1's build reads byte-identical cannot hold,
       since the Makefile, make includes and CI script are read by that build and
       B2 must join them.
     - minor
     - Release 1.1's RTL, benches, ECO patches, constraints, layout and ECO scripts
       and sign-off configurations stay byte-identical. Shared build files only gain
       B2's targets.
     - ``make release-1.1-check`` in CI (128 files against their digests at the
       release commit); release 1.1's function, placement and early checks in CI as
       before

The reviewer also modelled the load, stages 1 to 9 at two butterflies per cycle and
stage 10 at one, against a floating-point FFT on random data, and found it exact,
with both macros of a bank read or written in every cycle and every address written
once per stage. The same model showed that the in-macro address must leave out the
same bit for the writer and the reader of a layout (see the specification's B2 bank
addressing). IR drop and current density were not assessed, since the plan gives no
power figure for B2.

Release 1.2: metal-only ECO 2
-----------------------------

The plan for release 1.2 was reviewed in the same way before design work, against the
requirements and the plan alone, with the specification's crosstalk section and run r24 for
the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 26 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The router estimates crosstalk from placement parasitics, and a metal-only ECO
       leaves every cell where it was. On any release 1.2 layout the router names the
       four west trunks at 0.72 to 0.74 again, so a trunk whose shields bring its routed
       extraction under 0.35 still fails a check that takes the larger of the two
       figures. The four worst nets, which are the reason for the release, would ship
       unmended.
     - function (the release cannot close as planned)
     - A trial with one trunk shielded settles how a net is judged before ECO 2 is
       written. The router's estimate did not follow the wiring, so the specification
       has one rule for every routed layout, release 2.0's included, in which the routed
       extraction judges and the router's figures are listed beside it. The bound stays
       0.35 of the supply.
     - run r27 (the trial); the specification's "Crosstalk on a routed layout";
       ``make routed-noise`` on release 2.0 and ``make routed-noise-1.2`` on release
       1.2 (``scripts/check_routed_noise.py``)
   * - M2
     - ``[frozen]`` compares the clock tree's cells, places and sinks and counts the
       rerouted nets, but cannot see which nets moved. Ripping up the trunks'
       neighbours in the west channel can move the ``clk`` trunk there or a lane's clock
       wires and still pass, while the top's tree is balanced against the lanes' latency
       and release 1.1's flat hold is 7 ps. A count loose enough for the ECO passes
       anything.
     - timing
     - The ECO routes with every net off its list held as fixed wiring. A project check
       compares each net's wires with release 1.1's final DEF and fails on a changed net
       that is not on the list. ``nets_rerouted`` is the list's length.
     - the ECO stage, which holds every unlisted net while it routes
       (``flow/eco2/reroute.tcl``); ``make eco2-wiring``
       (``scripts/check_eco_wiring.py``), which compares every net's wires and
       connections with release 1.1's final DEF and fails on a changed net off the list,
       clock nets listed first; ``make eco2-wiring-bad``, failing on a moved clock wire;
       the ``[frozen]`` table of both configurations; flat timing of release 1.2 (``make
       final-1.2``). Run r28 gives the figures.
   * - M3
     - Nothing would catch the old lane inside the new top. The lane's LEF and netlist
       equal release 1.1's, so a top built against release 1.1's lane views merges the
       old lane GDS, and every check still passes. ``[frozen]`` reads the DEF, LVS sees
       the same netlist, DRC is clean, the XOR finds no front-end change and the top's
       crosstalk check judges only the top's nets. The lane's seven nets over the bound
       would ship, and the hand-off would not tell the releases apart.
     - function
     - Release 1.2's lane views go to a folder of their own, and each top build records
       the checksums of the views it read. The XOR compares the lane cell inside the
       top with ``rmi_lane-eco2``'s own GDS (equal on every layer) and the lane with
       release 1.1's (metal and vias only).
     - lane views in ``build/flow/views/rmi_lane_eco2``; their SHA-256 in
       ``lane_views.sha256`` beside the top's results; ``make eco2-xor``
       (``scripts/check_mask_xor.py``), which lists the mask layers that differ and
       checks the lane cell inside the top against ``rmi_lane-eco2``'s own GDS;
       ``make eco2-xor-bad``, failing on a moved cell and on release 1.1's top (the top
       merged with release 1.1's lane)

Also noted, not faults: no supply metal runs east-west in the west middle channel on a
layer that the top routes signals on, so the trunks can only be shielded. Behind an
``sg13g2_nand2_1`` of 4 to 7 kohm, Devgan's bound for the lane's worst net is several times
the supply, so charge sharing alone judges it. The fourfold gain of triple spacing in B2
would leave it at about 0.356, and it is shielded too. Shields at the present spacing keep
the neighbours' load and therefore their hold at the fast corner. The bound's cell sweep
must cover release 1.2's receiving cells, and a lane input pin behind an unbuffered top
trunk must be held through the trunk as well as the top's driver. Keeping the IDCODE at
``0x20A51001`` is right, since its bits are gates.

Releases 1.3 and 2.1: production scan patterns
-----------------------------------------------

The plan for releases 1.3 and 2.1 was reviewed in the same way before the pattern generator
was written, against the requirements and the plan, with the released design's test notes,
specification, interface, RTL and the kit's Liberty for the facts. Four findings were
serious.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 26 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The STIL file for the tester was only compared with the plain table by the
       project's own reader, and every simulation read the table. A convention that the
       writer and the reader share (which end of a scan string shifts first, where the
       padding of a 645-flop chain goes against the 681-flop longest, when ``scan_out``
       is strobed) would pass every check and fail every pattern on a good die. The
       planned bad input, the other product's chain file, fails at instance lookup and
       says nothing about chain order.
     - function
     - The serial runs are driven cycle by cycle from the STIL file itself, with its
       procedures, waveform tables and scan strings, and the table feeds only the
       parallel-load runs. Two bad inputs test the order: one chain's scan string
       reversed in the STIL file, and two adjacent flops of one chain swapped in the
       product's chain file.
     - ``make pattern-serial-release-1.3`` and ``-2.1`` (the chain test and the first
       and last 16 patterns from the STIL file at zero delay); ``make
       pattern-timed-release-1.3`` and ``-2.1`` (the chain test and 8 patterns with
       routed timing at both corners); the reversed scan string and the swapped flops,
       each of which must fail
   * - P2
     - Faults that only functional operation reaches were tested by nothing. A stuck-at
       0 on ``A_ADDR[3]`` of ``u_lane2/u_bank1`` sits behind a black box for scan, and
       the memory BIST drives the BIST address, not ``A_ADDR``, so the die passes both
       and corrupts every FFT pass. The same holds for ``A_DIN``, ``A_BM``, ``A_MEN``,
       ``A_WEN`` and ``A_REN`` of every macro, about 1,700 functional input pins in
       release 1.3. With ``test_mode`` at 1 the clock-gate enables, the ``cfg_clk`` leg
       of the register port's clock mux, the synchronized reset legs and the register
       file's hold reset are blocked, and they would have left the denominator unseen.
     - test escape
     - The macros' pins are in the fault list. Multi-capture patterns write a word
       through the functional port, read it back and capture the read data, with a
       model of each macro's port in the generator. The test notes list the faults that
       only functional operation reaches by group, each with the functional test that
       the chip must run.
     - the SRAM pins in the fault list; the multi-capture patterns; the coverage
       report's table by macro; the test notes' list of faults that only functional
       operation reaches
   * - P3
     - A scan enable stuck at 1 cannot be seen in a flush, since every flop shifts
       anyway, and only a capture shows it. With scan cells as bare pseudo-inputs, all
       13,105 scan-enable stuck-at-1 faults (15,597 in release 2.1) and the end of the
       scan-enable tree stay undetected, about 2% of some 650,000 faults. Scan-data
       faults and scan-enable stuck-at 0 (about 6%) need the chain test fault-simulated,
       and reset-pin stuck-at 1 needs reset patterns, which the plan had held back as a
       fallback.
     - coverage figure, schedule
     - Each scan cell is modelled from its Liberty description with its scan mux and
       asynchronous reset, its scan data wired to the previous element through the
       lockup latch where there is one. A capture credits scan-enable stuck-at 1, the
       chain test is fault-simulated with many faults per word, and reset patterns are
       in the first set. No fault is credited by rule.
     - scan cells modelled from the Liberty with scan mux and reset; the chain test
       fault-simulated shift by shift; the reset patterns; the generator's own circuits
       in CI (``make atpg-cases``)
   * - P4
     - The injection check could not show that 95% is met. 200 random faults miss a
       generator error that miscredits 1% of the detected faults (every input branch of
       one state-table cell type, such as a clock gate) with a probability of 13%, and
       no miss in 200 bounds the error only at 1.5%, so a coverage of 95.0% to 96.4%
       would prove nothing. Forcing a cell's input pin in a simulator that collapses
       ports forces the whole net and turns a branch fault into its stem. Tied and
       blocked faults, which leave the denominator, were never sampled.
     - coverage figure
     - The sample is stratified by class and by pin kind, includes TI, BL, UO, RE and
       AU faults, and is sized from the margin (at least 3 over the margin as a fraction
       of the detected faults, and at least 200). Faults are injected on their own pin
       by an edited netlist, never by forcing a net, and each detected fault is
       simulated up to its detecting pattern.
     - ``make pattern-inject-release-1.3`` and ``-2.1``, stratified by class and pin
       kind, sized from the margin, each fault injected on its own pin by an edited
       netlist, the chain test's power-up credits confirmed with the scan cell started at
       0 and at 1 (run r31: every sampled DT fault confirmed, none of the other classes
       caught)

Also noted, not faults: the chain figures (681 and 13,105 flops for release 1.3, 789 and
15,597 for release 2.1) are right, and the test notes' shift text, which called chain 11 at
660 clocks the longest, now gives chain 16 at 681. In shift and capture the register port's
domain runs on clk through its mux and is timed with hold, so a capture crosses no untimed
path. Every asynchronous reset comes straight from ``rst_n`` or ``cfg_rst_n`` in test mode.
The lockup latches pass the captured value before the first unload edge and lie on no
functional path, and no chain inverts, since the stitch joins scan data to the previous
flop's ``Q``. Every macro output is registered beside the macro before any logic. The only
TAP signal into the core, the MBIST run bit, is cleared by ``trst_n`` and is therefore a
constant 0. The TAP-side flops that ``rst_n`` clears (18 in release 1.3 and 26 in release
2.1) are not scanned and reach no observed bit.
