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

Both levels give SIGNOFF PASS in full sign-off runs (lane r08, top r09), but the
design is **not signed off**: our own chain check finds two scan links over 200 um
in the top, listed in `signoff/pending`. The figures come from commit
`efd27bd` (the layouts and sign-off runs of r08 and r09), and the RTL is frozen at commit `52e39ef`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| one hypothesis (lane pass) | at most 7,600 cycles | 6,220 | lane bench `+test=passes` |
| one interval | at most 30,400 cycles | 24,951 | top bench `+test=workload` |
| MBIST, all 12 SRAMs, through the TAP | at most 20,000 cycles | 10,362 (RTL and final netlist) | top bench `+test=mbist`, final-netlist run |
| lane cells (first synthesis) | 18,000 planned | 17,805 | r01 |
| top cells without lanes (first synthesis) | 12,000 planned | 9,033 | r01 |
| lane timing, every mode, slow and fast | slack >= 0 | setup +0.254 ns, hold +0.033 ns | r08 sign-off |
| top timing, every mode, slow and fast | slack >= 0 | setup +0.490 ns, hold +0.072 ns | r09 sign-off |
| sign-off command, lane and top | SIGNOFF PASS | PASS, PASS | r08, r09 |
| flat timing across the hierarchy, every mode | slack >= 0 | setup +0.418 ns, hold +0.011 ns | r09 |
| scan chains | 20, longest within 5% of the mean | 20, +2.1% | r08 |
| scan links | at most 200 um | 2 links over (230.2 and 207.2 um) | r08 |
| lane utilization at the start | 53% | 54.3% at the floorplan, 55.0% routed | r08 |
| plain channels | at most 40 um | 40.0 um | r02 floorplan check |
| static IR drop, lane (workload) | at most 0.6% | 0.046% | r08 sign-off |
| static IR drop, top (workload, five taps per rail) | at most 1.0% | 0.275% (estimate: lanes from their views) | r09 |
| static IR drop in scan shift | lane 0.6%, top 1.0% | 0.013%, 0.081% | r09 |
| supply current density, at 1.25 times the workload and in shift | technology LEF's DC limits | within them at both levels | r09 |
| TopMetal2 spacing beside wide lines | 5 um | 6.0 um closest | r09 |
| reset from an unknown state, final netlist | no control output unknown | none unknown | r09 |
| IDCODE and MBIST, final netlist | 12 SRAMs pass within 20,000 cycles | 0x10A51001, all pass at 10,362 | r09 |
| shift through every chain, final netlist | all pass | 20 of 20, lane 5 of 5 | r09 |

## Closed and open

Closed: the specification, interface, design review and integration notes
(`doc/`); the bit-accurate reference model and its vectors; the full RTL of both
levels, frozen; both testbenches, with coverage above 99% of lines and branches and
mutant scores above the bars at both levels, all in CI; constraints for every mode;
synthesis; scan at both levels; clock trees, routing and GDS at both levels; full
sign-off runs of the lane and the top (both SIGNOFF PASS); our own checks of the
final layouts (flat timing, shift simulation, reset and MBIST runs of the final
netlists, IR drop in shift, current density, TopMetal2 spacing).

Open: two scan links of the top, 230.2 um and 207.2 um, both beside `u_max1`'s
access row, are over the 200 um limit (`scan_links` in `signoff/pending`, run r08).
The top's IR-drop figures count the lanes from their views and are estimates; each
lane's own drop comes from its own run. The kit's extra DRC rules, which run on one
core for over an hour on the top, are left out of the top's run, as at a release;
the lane's run includes them.

## Using it

The test command is `make ci` (what `.ci/run` calls, about 7 minutes).
`make signoff` rebuilds both levels to GDS, runs the sign-off command on the lane
and then the top, and then our own checks: scan chains and shift simulation, flat
timing, IR drop in shift, current density, TopMetal2 spacing, layout figures, and
reset and MBIST runs of the final netlists. `make handoff` collects the hand-off
views.

The project needs the sign-off command (`signoff`), the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-scripts
with its IHP SG13G2 platform, the IHP SG13G2 kit, Verilator, KLayout and Python 3
with NumPy.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | reference model, its check, the vector generator |
| `rtl/` | Verilog of both levels |
| `tb/` | testbenches, bench models of the SRAMs, shift and final-netlist benches |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `tools/` | everything specific to the team's tools |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and run records |
| `tests/cases/` | generated vectors and the checks' bad inputs |
