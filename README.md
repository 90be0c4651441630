# ascella-rmi

Ascella-RMI is the range-migration integrator of a stepped-frequency traffic radar:
the whole Doppler back end of the roadside radar processor. It takes one coherent
interval of 1,024 complex samples (32 bursts of 32 frequency steps), tests 16
velocity hypotheses against it, four at a time in four copies of a hardened lane,
and streams out the largest magnitude and the winning hypothesis of each of the 1,024
range-Doppler cells. It carries the chip's 145-bit DDR read-return bus through two
register stages, and has its own production test: 20 scan chains, March C- memory
BIST on every SRAM, and an IEEE 1149.1 TAP. It is built in IHP SG13G2 at 117.6 MHz
(8.5 ns).

Two products are released, each a layout with its stuck-at scan patterns:

- **Release 2.2** is derivative B2 (`ascella_rmi_b2` with four `rmi_lane_b2`): two
  butterflies per engine, 20 SRAMs, an interval in about 16,000 cycles. It is release 2.0's
  lane, unchanged, and release 2.0's routed top with ECO 3, with its own single stuck-at scan
  patterns (STIL and a plain table), fault list and coverage report.
- **Release 1.4** (`ascella_rmi` with four `rmi_lane`, 12 SRAMs) is release 1.2's lane,
  unchanged, and release 1.2's routed top with ECO 3, with its own stuck-at scan patterns.
  Release 1.2 is release 1.1 with a metal-only ECO 2 on both levels that brings the reset and
  control nets under the crosstalk bound of 0.35 of the supply.

ECO 3 mends five faults of the top level, which releases 1.1 to 1.3, 2.0 and 2.1 carry (release
1.0 carries faults 1, 2, 3 and 5):

1. A register request whose `cfg_req` stays high after its `cfg_ack`, through a core reset,
   is carried out a second time once the core runs again, from whatever the pins then carry.
2. `cfg_rst_n` during a write that a table copy holds lets the register port reload address
   and write data while the core may still carry out the write, so with skew on those wires
   a value that nobody wrote can land in the register.
3. An MBIST start whose stop comes in the cycle of cell 1,023's handshake delivers the cell
   but leaves the stream uncounted in INTERVALS and DETECTIONS.
4. Two streams behind a held cell, the first with its cell 1,023 dropped, are counted as one.
5. The TAP loads the MBIST run bit and the instruction on the rising edge of `tck` that leaves
   Update-DR or Update-IR, not on the falling edge in it, so a run starts a time after the
   update that depends on `tck`'s period, waits for `tck` if it stops after that edge, and is
   lost if `trst_n` comes before the next rising edge.

ECO 3 goes onto the routed tops with their lanes unchanged, and a timing stage after the mend
closes flat timing across the hierarchy and release 1.4's one scan-enable net over the
crosstalk bound. From a clean checkout of commit `8d7383e` with an empty `build/`, `make
signoff` rebuilt releases 1.1, 1.2 and 2.0 from their RTL, applied ECO 3 and its timing stage,
gave SIGNOFF PASS on both lanes and both ECO 3 tops with every own check of releases 1.4 and
2.2, built both products' patterns and passed every pattern check; `make handoff`, at
`b215b8d`, built both releases' views and pattern folders with every check (run r34,
`runs/r34-release-1-4-2-2.rst`, 3 h 18 min). Its layouts, netlists, chain files and patterns
equal those of run r33 byte for byte. Releases 2.1 and 1.3 stay buildable as they were
released, with the five faults.

Release 1.1 (release 1.0 with one functional ECO on the routed top) stays buildable, and its
own sign-off stays available as `make signoff-1.1`. The team's tools are listed in
`tools/README.rst`.

![routed top of release 2.0](doc/b2_top_routed.png)

## Releases 2.2 and 1.4: ECO 3 on the tops

ECO 3 is one patch of the RTL of each product's top (`eco/eco3/`), applied to the routed tops
of releases 2.0 and 1.2 by the stage in `flow/eco3/`, first as the flow variant `eco3_mend`.
The plan compares each layout's own netlist with synthesis of the patched RTL, so only the
mends go in: a flop that records a served request, the register port's address and data
loaded only when an access starts, the MBIST stop's count of a stream that ends in its first
cycle, pass 0's stage 10 waiting for the previous stream to end, and five TAP flops moved to
the falling edge of `tck` on a leaf of their own. A timing stage on the mended, routed top
(`flow/eco3/timing.tcl`, variant `eco3`) then puts a delay cell in front of every top
endpoint under 0.03 ns of hold in a flat run with the four lanes, and buffers after the weak
old drivers that a plan per top names from the flat setup paths and the crosstalk check
(`flow/eco3/timing_*.txt`). The lanes, pins, outline, every old cell's place and size and
the rest of the clock tree stay as released (`[frozen]` in both sign-off configurations).
The top bench of each product has a check for each fault, and each mend taken back out is a
sign-off fault that the bench must catch.

Every figure below comes from run r33 (`runs/r33-eco3-timing.rst`) in the working build of
run r32, at commits `e98d71a` to `8d7383e`, with the lanes and the bench figures of r32. The
release run r34 at `8d7383e` rebuilt the same layouts, netlists, chain files and patterns
byte for byte, and passed the same checks.

| figure | release 2.2 | release 1.4 |
|---|---|---|
| sign-off command, top (lane, r32) | PASS, 32 checks (`rmi_lane_b2` PASS, 30) | PASS, 32 checks (`rmi_lane-eco2` PASS, 31) |
| ECO against the released top (`frozen`, goals) | as for release 1.4; 176 cells added (25 of them delay cells), 32 removed, 0 moved or resized, 872 nets with changed wires | pins, pin order, outline, placement and clock tree kept (the five TAP flops excepted); 212 cells added (4 buffers and 18 delay cells of the timing stage), 21 removed, 0 moved or resized, 944 nets with changed wires |
| top timing, every mode and corner | setup +0.531 ns, hold +0.057 ns (release 2.0: +0.601, +0.057) | setup +0.286 ns, hold +0.038 ns (release 1.2: +0.493, +0.038) |
| flat timing, the top with its four lanes | setup +0.334 ns (`tdo`), hold +0.031 ns (an SRAM input in a lane) | setup +0.097 ns (the stream count, from the result queue's read pointer), hold +0.023 ns (an SRAM input in a lane) |
| one interval, MBIST through the TAP (r32) | 15,735 cycles (limit 20,000), 10,403 cycles (limit 20,000), as release 2.0 | 24,951 cycles (limit 30,400), 10,362 cycles (limit 20,000), as release 1.2 |
| coverage, lines and branches; mutants (r32) | 99.9% and 99.3%; 27 of 30 and 20 of 20 | 99.9% and 99.1%; 28 of 30 and 20 of 20 |
| faults planted (each mend taken out) | 5 of 5 caught by the bench | 5 of 5 caught by the bench |
| equivalence of the routed top with the patched RTL (bad input refuted) | EQUIVALENT (NOT-EQUIVALENT with one of ECO 3's gates changed), `equiv-eco3-b2` | EQUIVALENT (NOT-EQUIVALENT with one of ECO 3's gates changed), `equiv-eco3` |
| scan chains, links, shift | 20, +1.2% (789 against 779.9), 185.8 um; 20 of 20 shift | 20, +3.9% (681 against 655.3), 187.0 um; 20 of 20 shift |
| other own checks of the final layouts | runs with routed timing PASS, 0 timing-check violations once the clocks run (1 and 3 rows while the netlist settles with the clocks stopped, on the reclocked TAP flops, listed and not counted); IR 0.418%/0.460% (limit 2%), current density, TopMetal2, off-grid, figures, reset and MBIST runs (0x000003 after 10,403 cycles) PASS | runs with routed timing PASS (0 timing-check violations); IR 0.479%/0.492% (limit 2%), current density, TopMetal2, off-grid, figures, reset and MBIST runs (0x0003 after 10,362 cycles) PASS |
| crosstalk on reset and control nets (rule for routed layouts) | PASS: top 1,177 nets (worst 0.174), lane 1,237 (0.283), none over 0.35 | PASS: top 1,142 nets (worst 0.338; `net6438` now 0.146, its six loads behind a new buffer at 0.315), lane 971 (0.322) |
| stuck-at test coverage, uncollapsed (fault coverage) | 96.373% (94.318%) | 96.167% (94.035%) |
| patterns: chain test, reset, single, multi-capture; test time at 25 MHz | 1, 4, 2,158, 46 (2,209); 69.94 ms | 1, 4, 1,821, 29 (1,855); 50.72 ms |
| pattern checks | STIL against table PASS; every pattern loaded directly, 0 of 31,127,916 compares differ; serial at zero delay, 0 of 436,609; with routed timing at slow and fast (chain test and 8), 0 of 129,505 each and 0 timing-check violations; fault injection 239 of 239 detected confirmed (bound 1.26% against a margin of 1.43%), 0 disagreements in 380; a second generation gave the same files | STIL against table PASS; every pattern loaded directly, 0 of 22,517,687 compares differ; serial at zero delay, 0 of 385,449; with routed timing at slow and fast, 0 of 111,481 each and 0 timing-check violations; fault injection 276 of 276 detected confirmed (bound 1.09% against a margin of 1.21%), 0 disagreements in 418; a second generation gave the same files |

Closed for releases 2.2 and 1.4: the five mends in the RTL of both tops, stated in the
specification and interface; a check for each in the top bench of both products, each seen
to fail on the released logic as a sign-off fault; the ECO 3 stage on both routed tops with
its register matching, clock rewiring and `[frozen]` lists; the timing stage with its flat
hold list, its plan of buffers and its bad input; SIGNOFF PASS on both tops and both lanes;
every own check of the final layouts, flat timing and crosstalk among them; equivalence with
the patched RTL; both products' patterns from the final layouts with every pattern check;
the hand-off of both (`make handoff-1.4`, `handoff-2.2`: views and pattern folders) and the
integration notes' section on them; the release run r34 from a clean checkout. Nothing is in
`signoff/pending`, and nothing is open.

Known limits of releases 2.2 and 1.4, beside those of releases 2.1 and 1.3: the IDCODE does
not tell release 1.4 from 1.2 or 2.2 from 2.0, since ECO 3 changes no IDCODE bit; the
`reset_cfg` check places its sweep by the measured end of the table copy, so a change of that
timing would let it pass without reaching the case (the sign-off fault `port_data` shows that
it reaches it now); release 1.4's flat setup margin is 0.097 ns, on the path that ECO 3's
count of a stopped stream lengthened.

## Releases 2.1 and 1.3: stuck-at scan patterns

Releases 2.1 and 1.3 carry the five faults listed above.

From a clean checkout of commit `ba6b6d9` with an empty `build/`, `make signoff` rebuilt
releases 1.1, 1.2 and 2.0, gave SIGNOFF PASS on all four levels that it signs off
(`rmi_lane-eco2`, `ascella_rmi-eco2`, `rmi_lane_b2`, `ascella_rmi_b2`) with every own check,
built the patterns of both products and passed every pattern check, and release 1.1's
rebuilt layouts equalled run r15's; `make handoff` then built every hand-off view and the
pattern folders (run r31, `runs/r31-release-1-3-2-1.rst`, 4 h 5 min). Every figure below
comes from run r31 at `ba6b6d9`; the pattern files equal those of run r30 byte for byte.

| figure | release 2.1 | release 1.3 | run |
|---|---|---|---|
| stuck-at test coverage, uncollapsed (target at least 95%) | 96.400% | 96.226% | r31 |
| fault coverage, uncollapsed | 94.360% | 94.119% | r31 |
| faults, uncollapsed / collapsed | 910,804 / 799,479 | 682,866 / 599,801 | r31 |
| classes that limit the test coverage | PT 22,632, UO 4,597, AU 4,357, ND 508 | PT 17,755, UO 4,121, AU 2,824, ND 504 | r31 |
| patterns: chain test, reset, single, multi-capture | 1, 4, 2,184, 44 (2,233) | 1, 4, 1,797, 29 (1,831) | r31 |
| test time at 25 MHz shift | 70.70 ms (1,762,626 shift clocks, 2,316 capture pulses) | 50.07 ms (1,247,592, 1,884) | r31 |
| generator at 8 threads, seed 1, beside the other pattern jobs; a rerun byte-identical | 574 s; yes | 350 s; yes | r31 |
| STIL against table; every pattern with the scan cells loaded directly | PASS; 0 mismatches | PASS; 0 mismatches | r31 |
| serial from the STIL: zero delay (chain test, first 16, last 16), routed timing slow and fast (chain test and 8) | 0 mismatches, 0 timing-check violations | 0 mismatches, 0 timing-check violations | r31 |
| fault injection: detected sample confirmed; TI, BL, UO, RE or AU caught | 235 of 235 (bound 1.28% against a margin of 1.45%); none | 264 of 264 (bound 1.14% against 1.27%); none | r31 |
| bad inputs (flipped bit, reversed string, swapped flops, faulty netlist, the reader's three, the power-up run) | all fail | all fail | r31 |
| hand-off: STIL, table, fault list, coverage, chain file (equal to the release's), tester model; serial check of its copy | built, PASS | built, PASS | r31 `make handoff` |

The test notes (`doc/test.rst`, "Stuck-at patterns of releases 1.3 and 2.1") tell how to apply
the patterns and what covers the faults they leave; the integration notes
(`doc/integration.rst`, "Releases 1.3 and 2.1") give the pins the chip must hand to the tester
and hold in scan test. The generator is the project's own (`atpg/`), and the specification's
"Releases 1.3 and 2.1: production scan patterns" describes its model, classes and checks.

## Release 2.0 (B2): targets and measured results

From a clean checkout of commit `44ed047` with an empty `build/`, `make signoff` rebuilt
release 1.1 and release 2.0 and gave SIGNOFF PASS on all four levels with every own check
of both releases, and release 1.1's rebuilt layouts equalled run r15's. The sign-off
command's release runs passed on `rmi_lane_b2` (30 checks) and `ascella_rmi_b2` (31) with
nothing open, and `make handoff` built every hand-off view of both releases (run r25, 1 h
56 min). Every figure below comes from run r25 at `44ed047` unless the table names another
run.

| target | limit | measured | run |
|---|---|---|---|
| one hypothesis (lane pass) | at most 5,000 cycles | 3,916 | r25, lane bench `+test=passes` |
| one interval | at most 20,000 cycles | 15,735 | r25, top bench `+test=workload` |
| MBIST, all 20 SRAMs, through the TAP | at most 20,000 cycles | 10,403 (RTL, final netlists with our and the kit's SRAM models, and with routed timing at both corners), IDCODE 0x10A52001, MBIST_STATUS 0x000003 | r25 |
| size at synthesis | lane about 24,500, top about 9,500 (planned sizes as corrected) | lane 24,510, top 9,491 (sign-off's count) | r25 sign-off |
| size as placed | .. | 4 x 28,420 + 14,119 = 127,799 standard cells, 20 SRAMs | r25 layout figures |
| lane die area (outline at RTL freeze) | at most 1,530,000 um2 | 1,526,263 (1,153.35 x 1,323.33 um), 55.8% of the core routed | r25 sign-off |
| top die area (outline at RTL freeze) | at most 8,660,000 um2 | 8,657,221 (3,212.16 x 2,695.14 um) | r25 sign-off |
| lane timing, every mode, slow, typical and fast | slack >= 0 | setup +0.217 ns (shift, `scan_out[2]`), hold +0.047 ns (shift, bank 0 write data) | r25 sign-off |
| top timing, every mode, slow, typical and fast | slack >= 0 | setup +0.601 ns (func, `tdo`), hold +0.057 ns (func, `u_buf1` write data) | r25 sign-off |
| flat timing across the hierarchy, every mode | slack >= 0 | setup +0.409 ns (`tdo`, slow), hold +0.024 ns (`u_max_tracker` scan data, fast) | r25 `final-margins-b2` |
| sign-off command, lane B2 and top B2 | SIGNOFF PASS | PASS (29 checks), PASS (30 checks); release runs PASS, PASS | r25 |
| static IR drop at 1.25 x the heaviest workload, top + lane | at most 2% per rail | VDD 0.418%, VSS 0.460% | r25 `final-ir-budget-b2` |
| static IR drop in scan shift at 1.25 x its power, top + lane | at most 2% per rail | VDD 0.105%, VSS 0.115% | r25 `final-ir-budget-b2` |
| supply current density at 1.25 x both powers | technology LEF's DC limits | within them at both levels | r25 `final-current-density-b2` |
| TopMetal2 spacing beside wide lines | 5 um | 5.38 um closest | r25 |
| crosstalk on reset and control nets | at most 0.35 of the supply | lane 0.283, top 0.174 (1,237 and 1,172 nets); the router names none; the same under the rule for routed layouts | r25 `final-noise-b2`, r27 `routed-noise` |
| scan chains | 20, longest within 5% of the mean | 20, +1.2% (789 against 779.9) | r25 chain check |
| scan links | at most 200 um | 185.8 um longest (lane 176.6 um) | r25 chain check |
| shift through every chain, final netlist | all pass | top 20 of 20, lane 5 of 5; with routed timing at 40 ns, 20 of 20 at slow and fast | r25 |
| capture with routed timing at 8.5 ns | as the zero-delay run | 0 bits differ on all 20 chains, slow and fast, 0 timing-check violations | r25 `timed-sims-b2` |
| reset from an unknown state, final netlist | no control output unknown | none unknown | r25 |
| power at the heaviest workload | .. | lane 43.9 mW, top with four lanes 206.2 mW | r25 sign-off, five-tap run |
| coverage, lines and branches | 90% | lane 99.8% and 99.7%, top 99.9% and 99.3% | r25 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | lane 29 of 30 and 17 of 20, top 27 of 30 and 20 of 20 | r25 sign-off |
| top DRC with the kit's extra rules | no marker | PASS: none outside the lanes, which count by their own extra-rule run (one marker inside a lane, from the check's cut copy of the black box, see r26) | r26, `44ed047` |

The power and IR figures are read over the span in which all four engines run
butterflies while the next interval fills the input buffer (41,489 to 50,184 ns of the top's
workload run; the lane's own run over its butterfly stages, 9,474 to 33,910 ns). The top's
figures count each lane at the power of the lane's own run, at its pins. The bound of 0.35
of the supply comes from DC sweeps of the kit's cells at every process corner (the
specification's "B2 crosstalk on reset and control nets"). Since run r27 a routed layout's
net is judged by its extraction alone, the smaller of charge sharing and Devgan's bound with
the holding driver, with the router's estimates listed beside it (the specification's
"Crosstalk on a routed layout"). The worst paths of every run are in
`runs/r25-release-2-0.rst`.

## Release 1.2: targets and measured results

From a clean checkout of commit `111d349` with an empty `build/`, `make signoff` rebuilt
release 1.1's levels, applied ECO 1 and ECO 2, and gave SIGNOFF PASS on both release 1.2
levels and both release 2.0 levels with every own check of both releases, and release 1.1's
rebuilt layouts equalled run r15's. The sign-off command's release runs passed on
`rmi_lane-eco2` (31 checks) and `ascella_rmi-eco2` (32) with nothing open, and
`make handoff` built every hand-off view of both releases (run r29). Every figure below comes
from run r29 at `111d349`; release 1.1's figures beside some of them come from runs r15
and r27 (crosstalk under the rule for routed layouts).

| target | limit | measured | run |
|---|---|---|---|
| one hypothesis (lane pass) | at most 7,600 cycles | 6,220 | r29, lane bench `+test=passes` |
| one interval | at most 30,400 cycles | 24,951 | r29, top bench `+test=workload` |
| MBIST, all 12 SRAMs, through the TAP | at most 20,000 cycles | 10,362 (final netlists with our and the kit's SRAM models, and with routed timing at both corners), IDCODE 0x20A51001, status 0x0003 | r29 `final-1.2` |
| size at synthesis | about 84,000 cells, 12 SRAMs | 80,643 (4 x 17,795 + 9,463, sign-off's count), release 1.1's netlist | r29 sign-off |
| size as placed | .. | 94,544 (4 x 20,098 + 14,152), 12 SRAMs, release 1.1's cells | r29 layout figures |
| lane die area | at most 1,200,000 um2 | 1,197,170 (1,004.62 x 1,191.665 um), release 1.1's | r29 sign-off |
| top die area | at most 7,100,000 um2 | 7,096,140 (2,915.04 x 2,434.32 um), release 1.1's | r29 sign-off |
| lane timing, every mode, slow, typical and fast | slack >= 0 | setup +0.255 ns, hold +0.033 ns (release 1.1: +0.254, +0.033) | r29 sign-off |
| top timing, every mode, slow, typical and fast | slack >= 0 | setup +0.493 ns, hold +0.038 ns (release 1.1: +0.493, +0.038) | r29 sign-off |
| flat timing across the hierarchy, every mode | slack >= 0 | setup +0.339 ns (`port_rdata[9]`, slow), hold +0.023 ns (`u_lane1` bank 1 write data, fast; release 1.1: +0.007 ns) | r29 `final-1.2` |
| sign-off command, lane and top | SIGNOFF PASS with `frozen` and the goals | PASS (30 checks), PASS (31 checks); release runs PASS (31), PASS (32) | r29 |
| ECO 2 against release 1.1 (`frozen`) | netlist, base layers, pins, pin order, outline, clock tree kept; 0 cells added, removed, resized, moved; nets rerouted at most 14 and 30 | kept; 0, 0, 0, 0; 4 and 11 nets rerouted (2 and 9 listed nets, and VDD and VSS) | r29 sign-off |
| wiring against release 1.1's final DEF | no changed net off the ECO's list | none: 2 of 14 listed nets changed in the lane, 9 of 30 at the top | r29 `eco2-wiring` |
| mask layers against release 1.1 | front-end layers unchanged, the lane inside the top equal to its own GDS | only Metal2 to Metal5 and Via1 to Via4 differ at both levels; the lane cell equals `rmi_lane-eco2`'s GDS | r29 `eco2-xor` |
| final netlists and the lane's LEF | equal to release 1.1's | equal | r29 `eco2-netlists`, `make handoff` |
| crosstalk on reset and control nets, under the rule for routed layouts | at most 0.35 of the supply | lane 0.322, top 0.340 (971 and 1,141 nets, none over; release 1.1: 7 and 20 over, worst 0.687 and 0.665) | r29 `routed-noise-1.2` |
| static IR drop at 1.25 x the heaviest workload, top + lane | at most 2% per rail | VDD 0.479%, VSS 0.491% | r29 `final-ir-budget` |
| static IR drop in scan shift at 1.25 x its power, top + lane | at most 2% per rail | VDD 0.106%, VSS 0.112% | r29 `final-ir-budget` |
| supply current density at 1.25 x both powers | technology LEF's DC limits | within them at both levels | r29 `final-current-density` |
| TopMetal2 spacing beside wide lines | 5 um | 6.0 um closest | r29 |
| scan chains | 20, longest within 5% of the mean | 20, +3.9% (681 against 655.25), chain files equal to release 1.1's | r29 chain check |
| scan links | at most 200 um | 187.0 um longest (lane 158.6 um) | r29 chain check |
| shift through every chain | all pass | top 20 of 20, lane 5 of 5; with routed timing at 40 ns, 20 of 20 at slow and fast | r29 |
| capture with routed timing at 8.5 ns | as the zero-delay run | 0 of 13,105 bits differ, slow and fast, 0 timing-check violations | r29 `timed-sims` |
| reset from an unknown state, final netlist | no control output unknown | none unknown | r29 |
| power at the heaviest workload | .. | lane 32.1 mW, top with four lanes 158.4 mW | r29 sign-off |
| coverage, lines and branches | 90% | lane 99.8% and 99.6%, top 99.9% and 99.1% | r29 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | lane 86.7% and 95%, top 93.3% (90% by its own bench) and 100% | r29 sign-off |

## Release 2.0

Release 2.0 is commit `44ed047`, recorded as run r25 (`runs/r25-release-2-0.rst`);
`runs/signoff.csv` holds its figures under `rmi_lane_b2` and `ascella_rmi_b2`. It carries the
five faults of the top listed at the head of this file. What changed
from release 1.1:

- Each FFT engine runs two butterflies per cycle, so each lane bank is two
  RM_IHPSG13_1P_256x64_c2_bm_bist macros addressed by word parity: 20 SRAMs in all, a
  hypothesis in 3,916 cycles and an interval in 15,735 (release 1.1: 6,220 and 24,951).
- MBIST_STATUS is 22 bits (done, pass and 20 fail bits), and the lane reports
  `mbist_fail[3:0]`. The IDCODE is 0x10A52001 (part number 0x0A52). The function at the
  ports is release 1.1's bit for bit, ECO 1's threshold included (see `doc/interface.rst`).
- New outlines: lane 1,153.35 x 1,323.33 um with the four macros in a ring around the
  engine, top 3,212.16 x 2,695.14 um with release 1.1's structure; same pins, edges and
  taps (see `doc/integration.rst`).
- Reset and control nets are held under a crosstalk bound by repeaters, strong drivers and
  wide spacing, and `make signoff` checks them (run r24).
- The top's hold ECO takes its list from a flat run of the routed top, and the runs with
  routed timing (shift, capture, IDCODE, MBIST) cover B2 at both corners.

Release 1.1's sources and scripts are checked against their digests at `e7226a9` in CI
(`make release-1.1-check`), release 2.0's against theirs at `44ed047`
(`make release-2.0-check`), and `make signoff` compares release 1.1's rebuilt layouts with
run r15's.

## Release 1.2

Release 1.2 is commit `111d349`, recorded as run r29 (`runs/r29-release-1-2.rst`);
`runs/signoff.csv` holds its figures under `rmi_lane-eco2` and `ascella_rmi-eco2`. It carries
the five faults of the top listed at the head of this file. It is
release 1.1 with ECO 2 in the metal layers of both levels (`flow/eco2/`, run r28):

- Every reset and control net over 0.30 of the supply at release 1.1 (14 in the lane, 30 at
  the top, the four trunks from the west pins among them) gets supply shields on the free
  tracks beside it, joined to the grid; the 2 and 9 nets whose neighbouring tracks were taken
  are first routed again with room for shields, every other net held as it was. No cell is
  added, removed, resized or moved.
- Release 1.1's 7 lane nets and 20 top nets over the bound are now under it, worst 0.322 and
  0.340. A routed layout's net is judged by its own extraction (the trial of run r27), since
  the router's estimate comes from placement parasitics, which no metal change can move, or,
  from the routed extraction, counts the shields as aggressors.
- Masks: Metal2 to Metal5 and Via1 to Via4 of both levels are new; the front-end layers,
  Metal1 outside the rails, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.1's. The
  IDCODE stays 0x20A51001, because its bits are gates, so the hand-off's records tell the two
  releases apart (see `doc/integration.rst`).
- Release 1.2's lane views are built into a folder of their own, the top records their
  checksums, and a per-layer XOR of the GDS files, a wiring check against release 1.1's final
  DEF and `[frozen]` in both sign-off configurations hold the ECO to metal.

## Closed and open

Closed for releases 1.3 and 2.1: the tester model, protocol, fault model and classes in the
specification and test notes, with P1 to P4 in the design review; the generator (`atpg/`)
with its small circuits in CI; both products' patterns, STIL files, tables, fault lists and
coverage reports, each over 95% test coverage; the byte-identical rerun, the STIL/table
check, the serial runs at zero delay and with routed timing, the parallel-load run of every
pattern and the fault-injection check, each with its bad inputs, in `make signoff`; the
pattern folders of the hand-off with their own serial check; the release run r31. Nothing is
in `signoff/pending`.

Known limits of releases 1.3 and 2.1, each written down in runs r30 and r31 and the notes:

- The injection sample draws about 25 faults each of TI, BL and RE and about 12 each of PT,
  UO and AU per product, so each of those strata bounds an error rate only loosely; ND faults
  are not sampled. The detected stratum alone is sized to the margin to 95%.
- Which faults share one injection run, and which patterns a fault skips because its site
  keeps the stuck value, is the check's own cone analysis, not the generator's.
- Detected faults that the chain test credits because a scan cell without a reset keeps its
  power-up value are confirmed by two runs with that cell started at 0 and at 1 (3 of release
  1.3's sample, 6 of release 2.1's); the simulator's two-state part that does this is marked
  as a trial in its release.
- Some PT faults are caught in simulation (`test_mode` and `clk` stuck at 0, a scan cell's
  `SCE`): the generator's three-valued model is pessimistic there, which only understates the
  coverage; for `clk` the parallel-load run, which loads the scan cells without shifting,
  overstates what a tester would see. Two AU faults (`trst_n` stuck at 1, the MBIST run bit's
  reset stuck at 1) leave unknown values only, which the class PT would fit.
- The generator leaves 402 (release 1.3) and 325 (release 2.1) faults at its backtrack limit
  of 100 as AU, and does not credit faults in the clock network (ND) or in the shift logic
  (AU `shift`).
- No transition-fault, path-delay or IDDQ patterns exist.

Closed for release 2.0: the B2 specification, interface, design review, integration and
test notes (`doc/`); the traffic model and its fault vectors; the RTL of both B2 levels,
frozen at `9ca8dce`; their benches with coverage and mutant scores above the bars, in CI;
constraints for every mode; synthesis, scan, clock trees, routing and GDS at both levels;
the crosstalk bound, the fix of the reset and control nets and their check; the hold ECO
from a flat run; full sign-off and release runs of both B2 levels with the outline goals;
our own checks of the final layouts; the runs with routed timing; the hand-off views
(`make handoff`). Nothing is in `signoff/pending`.

Known limits of release 2.0, each written down in the run records and notes:

- The top's flat hold is +0.024 ns, the longest scan link 185.8 um of 200, and both move
  with a new placement (the hold ECO's list is made again from each layout's flat run).
- The crosstalk check leaves the chip's own wires to the block's reset and test pins to
  the chip, takes nets behind tie cells by charge sharing alone, and gives aggressors behind
  macros without transition tables the fastest edge of the library. The router's estimate
  covers only the nets over its own threshold.
- The timed runs leave out the wires from the top into the lanes' input pins (up to
  0.150 ns), the SRAMs' BIST read delay, which the kit's Liberty lacks, and one timing check
  with negative limits in each SRAM that the simulator could not satisfy at the slow corner.
- Release 2.0 itself carries no scan patterns (scan is checked by shift and two capture
  cycles); release 2.1 adds them.
- The top's IR-drop and power figures count the lanes from their own runs at their pins.
- The turned lane macros reach VDD through half as many vias as the upright ones (current
  density within the limits).
- The own checks' bad inputs for IR, current density, TopMetal2 spacing, off-grid shapes
  and layout figures are release 1.1's cases run with B2's scripts.
- A comment in `rtl/rmi_tap_b2.v`, copied from release 1.1's TAP, says that done is shown
  one edge after pass and fail; the code registers all three on the same edge, and the test
  notes follow the code.

Closed for release 1.2: the trial that settled how a routed layout's crosstalk is judged
(r27) and the rule in the specification; the ECO 2 stage on both levels with its shields and
held routing (r28); its sign-off configurations with `[frozen]` and the goals; the wiring,
mask-layer XOR and netlist checks with their bad inputs; every own check of release 1.1 on
the ECO 2 layouts; the crosstalk check of every reset and control net, none over the bound;
the release run and the hand-off views (`make handoff`), r29. Nothing is in
`signoff/pending`.

Known limits of release 1.2:

- The router's crosstalk estimates are listed, not judged: from placement parasitics it
  still names the four trunks at 0.72 to 0.74, and from the routed extraction at 0.66 to
  0.67, although their extracted figures are 0.001 to 0.049.
- 414 free stretches beside listed nets had no way to the grid and carry no shield; the
  worst net at the top (`net6438`, 0.340) keeps 0.010 to the bound.
- At a lane level the port nets carry the lane's own couplings, not those of the top's wire
  up to the pin; the chip's own wires to the block's reset and test pins are the chip's to
  check.
- Release 1.1's current-density check cannot read the kit's vias in a supply net, so release
  1.2's own checks use `scripts/check_current_density_vias.py`, which adds them.
- As for release 1.1: no scan patterns (release 1.3 adds them), the top's IR counts the lanes at their pins from
  their own runs, and the timed runs leave out the wires into the lanes' input pins and the
  SRAMs' BIST read delay.

## Release 1.1

**Release 1.1 is signed off.** It is release 1.0 with one functional ECO on the routed
top (ECO 1): a result threshold (THRESHOLD, register 0x04), a count of the cells sent
(DETECTIONS, 0x05) and the IDCODE version at 2. From a clean checkout of commit
`e7226a9` with an empty `build/`, `make signoff` rebuilt release 1.0's layouts, applied
ECO 1 to the routed top and gave SIGNOFF PASS on the lane (29 checks) and on the ECO'd top
(31 checks, `frozen` and the ECO's goals among them), every one of our own checks passed
on those layouts, and the release runs of the sign-off command passed on both (run r15).
The lanes are release 1.0's, untouched. Every figure below comes from run r15 at commit
`e7226a9` unless the table names another run.

Release 1.1 is commit `e7226a9`, recorded as run r15 (`runs/r15-release-1-1.rst`);
`runs/signoff.csv` holds its figures. It carries the five faults of the top listed at the
head of this file. What changed from 1.0:

- THRESHOLD (0x04) and DETECTIONS (0x05), and the result stream's filter; with THRESHOLD
  at 0 the block behaves exactly as release 1.0 (see `doc/interface.rst`).
- IDCODE 0x20A51001 (version 2).
- The top's layout is release 1.0's routed database with ECO 1 applied by `flow/eco`:
  55 new scan flops on the nearest chains, 8 clock leaf drivers for them, the patched
  logic, 27 delay cells for hold on the bus inputs, 198 gates swept. The lanes, the
  outline, the pins and their order, the placement of every other cell and the clock tree
  are release 1.0's. Its hand-off views come from the ECO'd top.
- Release 1.0's top sign-off stays available as `make signoff-ascella_rmi`: its RTL and
  bench are unchanged, and its configuration holds the same settings, now split into a
  part shared with ECO 1's (`signoff/ascella_rmi_design.toml`) and its own
  (`signoff/ascella_rmi_release1.toml`).

### Release 1.1: targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| one hypothesis (lane pass) | at most 7,600 cycles | 6,220 | r15, lane bench `+test=passes` |
| one interval | at most 30,400 cycles | 24,951 | r15, top bench `+test=workload` |
| MBIST, all 12 SRAMs, through the TAP | at most 20,000 cycles | 10,362 (RTL, final netlist with our and the kit's SRAM models, and with routed timing at both corners), IDCODE 0x20A51001 | r15 |
| size | about 84,000 cells, 12 SRAMs | 80,643 at synthesis (4 x 17,795 + 9,463, sign-off's count), 94,544 as placed (4 x 20,098 + 14,152), 12 SRAMs | r15 sign-off, layout figures |
| top die area (outline at RTL freeze) | at most 7,100,000 um2 | 7,096,140 (2,915.04 x 2,434.32 um), unchanged by the ECO | r15 sign-off |
| lane die area | at most 1,200,000 um2 | 1,197,170 (1,004.62 x 1,191.665 um) | r15 sign-off |
| lane timing, every mode, slow and fast | slack >= 0 | setup +0.254 ns (shift, `scan_out[1]`), hold +0.033 ns (func, bank 1 write data) | r15 sign-off |
| top timing, every mode, slow and fast | slack >= 0 | setup +0.493 ns (func, `u_broadcast.proc_sel` to `u_regfile.port_rdata[9]`), hold +0.038 ns (func, `u_buf0` write data) | r15 sign-off |
| flat timing across the hierarchy, every mode | slack >= 0 | setup +0.339 ns (`port_rdata[9]`), hold +0.007 ns (`smp_i[3]`) | r15 `final-margins` |
| sign-off command, lane and ECO'd top | SIGNOFF PASS | PASS, PASS; release runs PASS, PASS | r15 |
| ECO 1 against release 1.0's top (`frozen`) | pins, pin order, outline, placement and clock tree kept | kept; 728 cells added (at most 800), 198 removed (300), 0 resized (0), 0 moved (0), 2,073 nets rerouted (2,500) | r15 sign-off |
| ECO'd top against the patched RTL | equivalent | EQUIVALENT (scan_en at 0, lanes and SRAMs at their pins) | r15 `equiv-eco1` |
| scan chains | 20, longest within 5% of the mean | 20, +3.9% (681 against 655.25) | r15 chain check |
| scan links | at most 200 um | 187.0 um longest (lane 158.6 um) | r15 chain check |
| shift through every chain, final netlist | all pass | top 20 of 20, lane 5 of 5; with routed timing at 40 ns, 20 of 20 at slow and fast | r15 |
| capture with routed timing at 8.5 ns | as the zero-delay run | 0 of 13,105 bits differ, slow and fast, 0 timing-check violations | r15 `timed-sims` |
| reset from an unknown state, final netlist | no control output unknown | none unknown | r15 |
| power at the heaviest workload | .. | lane 32.1 mW, top with four lanes 158.4 mW | r15 sign-off, five-tap run |
| static IR drop at 1.25 x the heaviest workload, top + lane | at most 2% per rail | VDD 0.477%, VSS 0.491% | r15 `final-ir-budget` |
| static IR drop in scan shift at 1.25 x its power, top + lane | at most 2% per rail | VDD 0.106%, VSS 0.112% | r15 `final-ir-budget` |
| supply current density at 1.25 x both powers | technology LEF's DC limits | within them at both levels | r15 `final-current-density` |
| TopMetal2 spacing beside wide lines | 5 um | 6.0 um closest | r15 |
| lane utilization at the start | 53% | 55.0% routed | r15 sign-off |
| top DRC with the kit's extra rules | no marker | 0 markers on the ECO'd top, the lanes taken as black boxes from their own passing runs; own off-grid check PASS | r16 (release 1.1's r15 layout) |
| coverage, lines and branches | 90% | lane 99.8% and 99.6%, ECO'd top 99.9% and 99.1% | r15 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | lane 86.7% and 95%, ECO'd top 93.3% (90% by its own bench) and 100% | r15 sign-off |

The power and IR figures are read over the span in which all four engines run
butterflies while the next interval fills the input buffer and the bus carries random
data (41,489 to 50,184 ns of the top's workload run, at THRESHOLD 0; the lane's own run
over its butterfly stages, 9,474 to 53,494 ns). The top's figures count each lane at the
power of the lane's own run, at its pins, and rest on the lanes' views; the budget adds
the lane's own drop to the top's. The top's worst flat hold is a port path, measured
there against a reference register among all the lanes' registers. ECO 1 moved that
reference and left 27 of the bus's first-stage inputs with no flat hold margin (-2 ps
worst), so the ECO stage puts a delay cell in front of each. The worst paths of every run
are named in runs/r15.

### Release 1.1: closed and open

Closed: the specification, interface, design review, integration notes and the test
engineers' notes (`doc/`); the bit-accurate reference model and its vectors; the full RTL
of both levels, frozen at `52e39ef` for release 1.0, and ECO 1's patch to it
(`eco/eco1/`); both testbenches and ECO 1's bench patch, with coverage and mutant scores
above the bars, in CI; constraints for every mode; synthesis; scan at both levels, with
every link within 200 um; clock trees, routing and GDS at both levels; the ECO stage on
the routed top (`flow/eco`), with its equivalence proof; full sign-off and release runs of
the lane and the ECO'd top; our own checks of the final layouts, now with MBIST on the
kit's SRAM models and shift, capture, IDCODE and MBIST with routed timing; the top's DRC
with the kit's extra rules on release 1.0's layout (r13) and on release 1.1's ECO'd top
(r16, no marker); the hand-off views of the lane
and the ECO'd top (`make handoff`).

Open for release 1.1: nothing in `signoff/pending`. Its reset and control nets were measured
later against release 2.0's crosstalk bound of 0.35 of the supply (run r24): 7 nets in the
lane and 21 at the top are over it (20 under the rule for routed layouts, run r27), the
router naming the top's four trunks from the west pins at 0.72 to 0.74. The layouts stay as
released; release 1.2 mends them in metal. Known limits of what was run: the top's IR-drop and power figures count the lanes from
their own runs at their pins; it carries no scan patterns (scan is checked by shift and by
two capture cycles); the timed runs leave out the wires from the top into the lanes' input
pins (up to 0.145 ns) and the SRAMs' BIST read delay, which the kit's Liberty lacks (see
`doc/test.rst`).

## Release 1.0

Release 1.0 is commit `852a144`. It carries faults 1, 2, 3 and 5 of those listed at the head
of this file; fault 4 came with ECO 1's count of a stream whose last cell is dropped. Its sign-off and release runs, our own checks and the
hand-off build are run r12 (`runs/r12-release.rst`), and the figures of its top stay in
`runs/signoff.csv` under `ascella_rmi`.

## Using it

The test command is `make ci` (what `.ci/run` calls, about 18 to 21 minutes): model and vector
checks (the patched model's too), the sign-off command's function checks on the lane,
on release 1.0's top and on ECO 1's patched top, both levels through placement (the lane
routed first, for the top's views), the placed chains of both levels, an equivalence
check of the placed lane against its RTL, and the early sign-off checks. For B2 it adds
the checks that release 1.1's and release 2.0's files are as released, the memory traffic model with its
bad mappings and fault vectors, the function checks of both B2 levels, the B2 lane through
placement with its floorplan, supply, constraint and chain checks, its early sign-off
and equivalence, and the top B2's early sign-off on its netlist. It also builds the pattern generator and
runs it on its own small circuits, with their bad inputs (`make atpg-cases`), and the top bench
of both ECO 3 copies with their new checks (`make bench-ascella_rmi-eco3`,
`make bench-ascella_rmi_b2-eco3`).

`make signoff` rebuilds the releases from their RTL and signs off releases 1.4 and 2.2:
release 1.2's and release 2.0's layouts, ECO 3 on both routed tops with its timing stage, the
sign-off command on both lanes and both ECO 3 tops, the own checks below on the ECO 3 layouts with the equivalence
of each ECO 3 top with its patched RTL, and both products' patterns with every pattern check;
it also checks release 1.1's rebuilt layouts against run r15's.

`make signoff-1.2` signs off release 1.2: it builds release 1.1's levels to GDS, applies ECO 1
to the routed top and ECO 2 to the lane and the ECO'd top, runs the sign-off command on the
lane and then the top, our own checks (scan chains and shift simulation, flat timing and the
worst paths, IR drop per rail against the chip budget, current density, TopMetal2 spacing,
off-grid shapes, layout figures, reset and MBIST runs of the final netlists with our SRAM
models and with the kit's, the runs with routed timing), the netlists, wiring and mask layers
against release 1.1 and the crosstalk check, with the checks' bad inputs. Release 1.1's own
sign-off is `make signoff-1.1` and its hand-off `make handoff-1.1`. `make signoff-b2` builds
both B2 levels, the top with its hold ECO, signs them off, and runs the same own checks with
B2's names, the runs with routed timing at both corners, the crosstalk bound from the kit's
cells and the check of every reset and control net against it, with their bad inputs.
`make signoff-patterns-1.3-2.1` builds the stuck-at patterns of releases 1.3 and 2.1 from
release 1.2's and release 2.0's final netlists and chain files, runs the generator again for
a byte-identical copy, and runs the pattern checks (STIL against table, serial at zero delay
and with routed timing, every pattern loaded directly, fault injection), four side by side;
`make signoff-patterns` does the same for releases 1.4 and 2.2. `make handoff` builds the
hand-off of the released products, the views (listed in the integration notes) and pattern
folders (listed in the test notes) of releases 1.4 and 2.2, through `make handoff-1.4` and
`make handoff-2.2`. The earlier releases' hand-offs stay available as `make handoff-1.1`,
`handoff-1.2`, `handoff-b2`, and `handoff-1.3` and `handoff-2.1` once
`make signoff-patterns-1.3-2.1` has built their patterns.

The project needs the sign-off command (`signoff`), the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-scripts
with its IHP SG13G2 platform, the IHP SG13G2 kit, Verilator, KLayout, ngspice, Python 3
with NumPy, and a C++17 compiler for the pattern generator's engine.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, test notes |
| `model/` | reference model, its check, the vector generator |
| `rtl/` | Verilog of both levels |
| `tb/` | testbenches, bench models of the SRAMs, shift and final-netlist benches, the pattern benches and STIL reader |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO 1, ECO 2 and ECO 3 and hand-off scripts and settings |
| `eco/` | ECO 1's patches to the RTL, bench and model, and ECO 3's to both products' RTL and benches |
| `b2/` | B2's patches to the benches, own checks and timed runs, its bench and hand-off make rules |
| `tools/` | everything specific to the team's tools |
| `scripts/` | our own checks, the crosstalk checks and their bound, ECO 2's wiring and mask-layer checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and run records |
| `tests/cases/` | generated vectors and the checks' bad inputs |
| `tests/faults/` | ECO 3's mends taken back out, the faults that sign-off plants |
| `atpg/` | the stuck-at pattern generator (netlist reader, model, engine, STIL writer) and its small test circuits |
| `patterns/` | each product's tester model and the make rules of the patterns, their checks and hand-off |
