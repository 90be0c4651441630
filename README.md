# ascella-rmi

Ascella-RMI is the range-migration integrator of a stepped-frequency traffic radar:
the whole Doppler back end of the roadside radar processor. It takes one coherent
interval of 1,024 complex samples (32 bursts of 32 frequency steps), tests 16
velocity hypotheses against it, four at a time in four copies of the hardened
partition `rmi_lane`, and streams out the largest magnitude and the winning
hypothesis of each of the 1,024 range-Doppler cells. It carries the chip's 145-bit
DDR read-return bus through two register stages, and has its own production test:
20 scan chains, March C- memory BIST on all 12 SRAMs, and an IEEE 1149.1 TAP. It
is built in IHP SG13G2 at 117.6 MHz (8.5 ns).

![routed top](doc/layout.png)

**Release 1.1 is signed off.** It is release 1.0 with one functional ECO on the routed
top (ECO 1): a result threshold (THRESHOLD, register 0x04), a count of the cells sent
(DETECTIONS, 0x05) and the IDCODE version at 2. From a clean checkout of commit
`e7226a9` with an empty `build/`, `make signoff` rebuilt release 1.0's layouts, applied
ECO 1 to the routed top and gave SIGNOFF PASS on the lane (29 checks) and on the ECO'd top
(31 checks, `frozen` and the ECO's goals among them), every one of our own checks passed
on those layouts, and the release runs of the sign-off command passed on both (run r15).
The lanes are release 1.0's, untouched. Every figure below comes from run r15 at commit
`e7226a9` unless the table names another run.

## Targets and measured results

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

## Closed and open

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

Open for release 1.1: nothing in `signoff/pending`. Known limits of what was run: the top's IR-drop and power figures count the lanes from
their own runs at their pins; no ATPG patterns exist (scan is checked by shift and by two
capture cycles); the timed runs leave out the wires from the top into the lanes' input
pins (up to 0.145 ns) and the SRAMs' BIST read delay, which the kit's Liberty lacks (see
`doc/test.rst`).

## Release 1.1

Release 1.1 is commit `e7226a9`, recorded as run r15 (`runs/r15-release-1-1.rst`);
`runs/signoff.csv` holds its figures. What changed from 1.0:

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

## Release 1.0

Release 1.0 is commit `852a144`. Its sign-off and release runs, our own checks and the
hand-off build are run r12 (`runs/r12-release.rst`), and the figures of its top stay in
`runs/signoff.csv` under `ascella_rmi`.

## Derivative B2

B2 runs two butterflies per engine, so each lane bank is two 256x64 macros (20 SRAMs in
all) and an interval takes about 16,000 cycles. Its levels are `rmi_lane_b2` and
`ascella_rmi_b2`, with release 1.1's function at the ports bit for bit, ECO 1's
threshold included, and its own IDCODE (0x10A52001). Release 1.1 is untouched: its
sources and scripts are checked against their digests at `e7226a9` in CI (`make
release-1.1-check`), and `make signoff` checks its rebuilt layouts against run r15's.

**B2 is signed off.** From a clean checkout of `76b40dd`, `make signoff` (run r23) gave
SIGNOFF PASS on all four levels, release 1.1's lane and ECO'd top as well as `rmi_lane_b2`
(28 checks) and `ascella_rmi_b2` (29), the lock check being not applicable in a folder
without the locked files and passing in the working checkout, every one of our own checks passed on both
releases' final layouts, and release 1.1's rebuilt layouts equalled run r15's. The B2
figures below are those of its recorded sign-off runs (r18 for the lane, r20 for the top)
and own checks (r21), which r23 repeated with the same layouts and results. B2's RTL is
frozen at `9ca8dce`.

| target | limit or plan | measured | run, commit |
|---|---|---|---|
| one hypothesis (lane pass) | at most 5,000 cycles | 3,916 | r18, `23e8eb4` |
| one interval | at most 20,000 cycles | 15,735 | r20, `3f5031b` |
| MBIST, 20 SRAMs, through the TAP | at most 20,000 cycles | 10,403 (RTL and final netlists, our and the kit's SRAM models), IDCODE 0x10A52001 | r20, r21 |
| memory traffic against the model | equal | equal on 12 random passes; fails on a wrong address bit | `make b2-model-check`, `9d75ce4` |
| size | lane 22,000, top 12,000 at synthesis (plan) | lane 24,514, top 9,499 (plan corrected); as placed 4 x 28,403 + 13,905 = 127,517, 20 SRAMs | r17, r19, r21 |
| lane die | about 1,135 x 1,300 um, 53% at the start | 1,153.35 x 1,323.33 um, 55.5% routed | r17, r18 |
| top die | about 3,175 x 2,640 um, 1.2 to 1 | 3,212.16 x 2,695.14 um, 1.192 to 1 | r19, r20 |
| lane floorplan | the better of two at placement | ring: 23% less wire than the strip, no overflow | r17, `7a46fc6` |
| lane timing, every mode, slow and fast | slack >= 0 | setup +0.210 ns (shift, `scan_out[2]`), hold +0.052 ns (bank write data) | r18 |
| top timing, every mode, slow and fast | slack >= 0 | setup +0.576 ns (`tdo`), hold +0.061 ns (`u_buf1`) | r20 |
| flat timing across the hierarchy | slack >= 0 | setup +0.466 ns (`tdo`), hold +0.029 ns (`bus_in[71]`, after the hold ECO) | r21 |
| sign-off command, lane B2 and top B2 | SIGNOFF PASS | PASS (29 checks), PASS (30 checks) | r18, r20 |
| scan chains | 20, longest within 5% of the mean | 20, +1.4% (791 against 779.9) | r21 |
| scan links | at most 200 um | 191.5 um longest (lane 176.6 um) | r21 |
| shift through every chain, final netlist | all pass | top 20 of 20, lane 5 of 5 | r21 |
| reset from an unknown state, final netlist | no control output unknown | none unknown | r21 |
| static IR drop at 1.25 x the workload, top + lane | at most 2% per rail | VDD 0.436%, VSS 0.462% | r21 |
| static IR drop in shift at 1.25 x, top + lane | at most 2% per rail | VDD 0.103%, VSS 0.111% | r21 |
| current density at 1.25 x both powers | technology LEF's DC limits | within them at both levels | r21 |
| TopMetal2 spacing beside wide lines | 5 um | 5.38 um closest | r21 |
| coverage, lines and branches | 90% | lane 99.8% and 99.7%, top 99.9% and 99.3% | r18, r20 |
| mutants caught | 26 of 30 and 14 of 20 | lane 29 and 17, top 27 and 20 | r18, r20 |

Open for B2: the runs with routed timing (SDF) have not been made for B2. The top B2's
DRC with the kit's extra rules passed with no marker (r22). `make handoff` builds B2's
views beside release 1.1's (see the integration notes). Its plan and figures are in the
specification's Derivative B2 section and runs r17 to r23.

## Using it

The test command is `make ci` (what `.ci/run` calls, about 17 minutes): model and vector
checks (the patched model's too), the sign-off command's function checks on the lane,
on release 1.0's top and on ECO 1's patched top, both levels through placement (the lane
routed first, for the top's views), the placed chains of both levels, an equivalence
check of the placed lane against its RTL, and the early sign-off checks. For B2 it adds
the check that release 1.1's files are as released, the memory traffic model with its
bad mappings and fault vectors, the function checks of both B2 levels, the B2 lane through
placement with its floorplan, supply, constraint and chain checks, its early sign-off
and equivalence, and the top B2's early sign-off on its netlist.
`make signoff` rebuilds both levels to GDS, applies ECO 1 to the routed top, runs the
sign-off command on the lane and then the ECO'd top, and then our own checks: scan chains
and shift simulation, flat timing and the worst paths, IR drop per rail against the chip
budget, current density, TopMetal2 spacing, off-grid shapes, layout figures, reset and
MBIST runs of the final netlists (with our SRAM models and with the kit's), the runs with
routed timing, and the ECO'd top's equivalence with the patched RTL. It then checks release
1.1's rebuilt layouts against run r15's, and builds, signs off and checks both B2 levels the
same way. `make handoff` builds the hand-off views of release 1.1 and B2 (listed in the
integration notes).

The project needs the sign-off command (`signoff`), the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-scripts
with its IHP SG13G2 platform, the IHP SG13G2 kit, Verilator, KLayout and Python 3
with NumPy.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, test notes |
| `model/` | reference model, its check, the vector generator |
| `rtl/` | Verilog of both levels |
| `tb/` | testbenches, bench models of the SRAMs, shift and final-netlist benches |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and hand-off scripts and settings |
| `eco/` | ECO 1's patches to the RTL, bench and model |
| `b2/` | B2's patches to the benches and own checks, its bench and hand-off make rules |
| `tools/` | everything specific to the team's tools |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and run records |
| `tests/cases/` | generated vectors and the checks' bad inputs |
