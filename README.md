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

**Release 1.0 is signed off.** From a clean checkout of commit `852a144` with an empty
`build/`, `make signoff` gave SIGNOFF PASS at both levels (lane 29 checks, top 30), every
one of our own checks passed on those layouts, and the release runs of the sign-off
command passed at both levels (run r12). The kit's extra DRC rules, which a release
leaves out above 10,000 cells, then ran on the top's final layout on their own (run r13):
every extra rule passed, and the grid rule for Metal1 pins flagged 8,192 edges 1 nm off
the grid, all inside the kit's SRAM cell `RM_IHPSG13_1P_BLDRV` within the lanes, which
the sign-off command checks there although it treats the kit's SRAMs as black boxes
elsewhere. That item stays open in `signoff/pending` as a `tool:` row, and our own
off-grid check stands in and passes (no shape of ours is off the grid). Every figure below
comes from run r12 at commit `852a144` unless the table names another run.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| one hypothesis (lane pass) | at most 7,600 cycles | 6,220 | r12, lane bench `+test=passes` |
| one interval | at most 30,400 cycles | 24,951 | r12, top bench `+test=workload` |
| MBIST, all 12 SRAMs, through the TAP | at most 20,000 cycles | 10,362 (RTL and final netlist), IDCODE 0x10A51001 | r12, top bench `+test=mbist`, final-netlist run |
| size | about 84,000 cells, 12 SRAMs | 80,253 at synthesis, 94,013 as placed (4 x 20,098 + 13,621), 12 SRAMs | r12 layout figures |
| top die area (outline at RTL freeze) | at most 7,100,000 um2 | 7,096,140 (2,915.04 x 2,434.32 um) | r12 sign-off |
| lane die area | at most 1,200,000 um2 | 1,197,170 (1,004.62 x 1,191.665 um) | r12 sign-off |
| lane timing, every mode, slow and fast | slack >= 0 | setup +0.254 ns (shift, `scan_out[1]`), hold +0.033 ns (func, bank 1 write data) | r12 sign-off |
| top timing, every mode, slow and fast | slack >= 0 | setup +0.595 ns (`tdo`), hold +0.038 ns (func, `u_buf0` write data) | r12 sign-off |
| flat timing across the hierarchy, every mode | slack >= 0 | setup +0.428 ns (`tdo`), hold +0.007 ns (`bus_in[137]`) | r12 `final-margins` |
| sign-off command, lane and top | SIGNOFF PASS | PASS, PASS; release runs PASS, PASS | r12 |
| scan chains | 20, longest within 5% of the mean | 20, +1.1% | r12 chain check |
| scan links | at most 200 um | 187.0 um longest (lane 158.6 um) | r12 chain check |
| shift through every chain, final netlist | all pass | top 20 of 20, lane 5 of 5 | r12 |
| reset from an unknown state, final netlist | no control output unknown | none unknown | r12 |
| power at the heaviest workload | .. | lane 32.1 mW, top with four lanes 158.1 mW | r12 sign-off, five-tap run |
| static IR drop at 1.25 x the heaviest workload, top + lane | at most 2% per rail | VDD 0.476%, VSS 0.491% | r12 `final-ir-budget` |
| static IR drop in scan shift at 1.25 x its power, top + lane | at most 2% per rail | VDD 0.106%, VSS 0.112% | r12 `final-ir-budget` |
| supply current density at 1.25 x both powers | technology LEF's DC limits | within them at both levels | r12 `final-current-density` |
| TopMetal2 spacing beside wide lines | 5 um | 6.0 um closest | r12 |
| lane utilization at the start | 53% | 55.0% routed | r12 sign-off |
| top DRC with the kit's extra rules | no marker | extra rules 0; grid rule 8,192 edges inside the kit's SRAMs (`tool:` row), own off-grid check PASS | r13 |
| coverage, lines and branches | 90% | lane 99.8% and 99.6%, top 99.9% and 99.1% | r12 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | lane 86.7% and 95%, top 90% and 100% | r12 sign-off |

The power and IR figures are read over the span in which all four engines run
butterflies while the next interval fills the input buffer and the bus carries random
data (41,489 to 50,184 ns of the top's workload run; the lane's own run over its
butterfly stages, 9,474 to 53,494 ns). The top's figures count each lane at the power
of the lane's own run, at its pins, and rest on the lanes' views; the budget adds the
lane's own drop to the top's. The top's worst flat hold is a port path, measured there
against a reference register among all the lanes' registers; the top's own sign-off
gives that path +0.078 ns. The worst paths of every run are named in runs/r12.

## Closed and open

Closed: the specification, interface, design review, integration notes and the test
engineers' notes (`doc/`); the bit-accurate reference model and its vectors; the full RTL
of both levels, frozen at `52e39ef`; both testbenches, with coverage and mutant scores
above the bars, in CI; constraints for every mode; synthesis; scan at both levels, with
every link within 200 um; clock trees, routing and GDS at both levels; full sign-off and
release runs of both levels; our own checks of the final layouts; the top's DRC with the
kit's extra rules, on record (r13); the hand-off views (`make handoff`).

No timing violation was left after routing at either level, so the flow has no ECO
stage. Open: one `tool:` row in `signoff/pending`, the grid markers inside the kit's SRAMs
in the top's extra-rule DRC (run r13), where `scripts/check_offgrid.py` stands in; the
design's own shapes are all on the grid. Known limits of what was run: the
top's IR-drop and power figures count the lanes from their own runs at their pins; no
ATPG patterns exist (scan is checked by shift simulation only); MBIST ran against the
bench models of the SRAMs only.

## Release 1.0

Release 1.0 is commit `852a144`. Its sign-off and release runs, our own checks and the
hand-off build are run r12 (`runs/r12-release.rst`), and `runs/signoff.csv` holds its
figures.

## Using it

The test command is `make ci` (what `.ci/run` calls, about 8 minutes): model and vector
checks, the sign-off command's function checks on both levels, both levels through
placement (the lane routed first, for the top's views), the placed chains of both
levels, an equivalence check of the placed lane against its RTL, and the early sign-off
checks.
`make signoff` rebuilds both levels to GDS, runs the sign-off command on the lane and
then the top, and then our own checks: scan chains and shift simulation, flat timing and
the worst paths, IR drop per rail against the chip budget, current density, TopMetal2
spacing, off-grid shapes, layout figures, and reset and MBIST runs of the final netlists. `make handoff`
builds the hand-off views (listed in the integration notes).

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
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and hand-off scripts and settings |
| `tools/` | everything specific to the team's tools |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and run records |
| `tests/cases/` | generated vectors and the checks' bad inputs |
