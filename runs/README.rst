Runs
====

One row per run that decided something. Slack is at the slow corner with the
flow's extraction unless a sign-off run is named, and area is standard-cell area.
Each run's record is the file of its name.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WS (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - both
     - synthesis
     - +0.09 (estimate)
     - 0
     - ..
     - ..
     - ..
     - 272,186 (lane), 183,469 (top)
   * - r02
     - both
     - detailed placement
     - +1.27 (lane), -0.04 (top)
     - 0 (lane), -0.08 (top)
     - ..
     - 0.099, 0.096 (placement)
     - ..
     - ..
   * - r03
     - lane
     - GDS, sign-off run
     - +2.03
     - 0
     - +0.087
     - 0
     - 0
     - 291,932
   * - r04
     - top
     - global route, nine tries
     - +0.49
     - 0
     - +0.100
     - 5,812 to 0
     - ..
     - ..
   * - r05
     - lane
     - GDS with scan
     - +1.15
     - 0
     - +0.058
     - 0
     - 0
     - 334,038
   * - r06
     - top
     - GDS with scan
     - +0.545
     - 0
     - +0.045
     - 690 to 3
     - 0
     - 256,357
   * - r07
     - both
     - GDS, sign-off runs
     - +1.60 (lane), +0.572 (top)
     - 0
     - +0.059 (lane), +0.048 (top)
     - 0
     - 0
     - 254,526 (top)
   * - r08
     - both
     - GDS, lane sign-off PASS
     - +1.55 (lane), +0.55 (top)
     - 0
     - +0.033 (lane, sign-off)
     - 0
     - 0
     - 331,665 (lane)
   * - r09
     - top
     - GDS, sign-off PASS
     - +0.490 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0
     - 259,944
   * - r10
     - top
     - GDS, sign-off timing and layout groups
     - +0.565 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - ..
     - 258,660
   * - r11
     - top
     - GDS, sign-off timing and layout groups
     - +0.595 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - ..
     - 261,870
   * - r12
     - both
     - release 1.0: sign-off and release runs PASS
     - +0.254 (lane), +0.595 (top)
     - 0
     - +0.033 (lane), +0.038 (top)
     - 0
     - 0
     - 331,665 (lane), 261,874 (top)
   * - r13
     - top
     - DRC with the kit's extra rules
     - ..
     - ..
     - ..
     - ..
     - 8,192 (kit SRAM cells only, tool row)
     - ..
   * - r14
     - top
     - ECO 1 stage on release 1.0's routed top, to sign-off checks
     - +0.35 (flow's report)
     - 0
     - ..
     - 0
     - 0
     - ..
   * - r15
     - both
     - release 1.1: ECO 1 on the routed top; sign-off and release runs PASS
     - +0.254 (lane), +0.493 (ECO'd top)
     - 0
     - +0.033 (lane), +0.038 (ECO'd top)
     - 0
     - 0
     - 331,665 (lane), 270,097 (ECO'd top)
   * - r16
     - top
     - DRC with the kit's extra rules on release 1.1's ECO'd top
     - ..
     - ..
     - ..
     - ..
     - 0
     - ..
   * - r17
     - lane B2
     - placement, two floorplans (ring chosen, strip)
     - -0.178 (ring), +1.085 (strip)
     - -1.063 (ring), 0 (strip)
     - ..
     - 0 (ring), 1,933 (strip)
     - ..
     - 430,991 (ring)
   * - r18
     - lane B2
     - GDS and views, SIGNOFF PASS (29 checks, with --record)
     - +0.210 (sign-off, shift), +1.462 (func)
     - 0
     - +0.052
     - 0
     - 0
     - 445,294
   * - r19
     - top B2
     - placement against the routed lane B2's views
     - +0.151
     - 0
     - +0.100 (after global route)
     - 4 (global route)
     - ..
     - 251,000
   * - r20
     - top B2
     - GDS with a hold ECO (118 delay cells), SIGNOFF PASS (30 checks, with --record), flat timing passing
     - +0.576 (sign-off, tdo)
     - 0
     - +0.061 (sign-off), +0.029 (flat)
     - 0
     - 0
     - 268,341
   * - r21
     - both B2
     - our own checks of the final layouts, all passing
     - +0.466 (flat)
     - 0
     - +0.029 (flat)
     - ..
     - ..
     - ..
   * - r22
     - top B2
     - DRC with the kit's extra rules
     - ..
     - ..
     - ..
     - ..
     - 0
     - ..
   * - r23
     - all four
     - make signoff from a clean checkout: SIGNOFF PASS on all four levels, every own check
     - +0.466 (B2 flat), +0.339 (release 1.1 flat)
     - 0
     - +0.029 (B2 flat), +0.007 (release 1.1 flat)
     - 0
     - 0
     - ..
   * - r24
     - both B2
     - crosstalk check of the reset and control nets, repeaters, drivers and spacing
     - +0.601 (sign-off, top), +0.217 (sign-off, lane)
     - 0
     - +0.057 (top), +0.047 (lane), +0.024 (flat)
     - 0
     - 0
     - 449,719 (lane)
   * - r25
     - all four
     - release 2.0: make signoff from a clean checkout, release runs of both B2 levels, make handoff
     - +0.409 (B2 flat), +0.339 (release 1.1 flat)
     - 0
     - +0.024 (B2 flat), +0.007 (release 1.1 flat)
     - 0
     - 0
     - 449,719 (lane B2), 275,602 (top B2)
   * - r26
     - top B2
     - DRC with the kit's extra rules on release 2.0's top
     - ..
     - ..
     - ..
     - ..
     - 0
     - ..
   * - r27
     - all four
     - crosstalk rule for routed layouts from a trial with one shielded trunk of release 1.1's ECO'd top, release 2.0 passing and release 1.1 recorded under it
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - r28
     - both
     - release 1.2: ECO 2 on release 1.1's routed lane and ECO'd top, every control net under the crosstalk bound, own checks passing
     - +0.255 (lane, sign-off), +0.493 (top, sign-off), +0.339 (flat)
     - 0
     - +0.033 (lane), +0.038 (top), +0.023 (flat)
     - ..
     - 0
     - 331,665 (lane), 270,097 (ECO'd top)
   * - r29
     - all four
     - release 1.2: make signoff from a clean checkout of 111d349 (release 1.2 and release 2.0), release runs of both release 1.2 levels, make handoff
     - +0.339 (release 1.2 flat), +0.409 (B2 flat)
     - 0
     - +0.023 (release 1.2 flat), +0.024 (B2 flat)
     - 0
     - 0
     - 331,665 (lane), 270,097 (top)
   * - r30
     - flat products of releases 1.3 and 2.1
     - stuck-at patterns of both products on run r29's build: test coverage 96.23% and 96.40%, every pattern, the serial and timed runs and the bad inputs passing; the injection check confirms every sampled credit but the chain test's power-up credits
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - r31
     - releases 1.3 and 2.1, all four levels
     - release run from a clean checkout: sign-off of releases 1.2 and 2.0, both products' patterns (equal to r30's) and every pattern check, the injection check confirming every sampled credit; hand-off with the pattern folders
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - r32
     - ECO 3 tops of releases 1.4 and 2.2
     - ECO 3 stage and sign-off in the working build: SIGNOFF PASS on both tops and lanes; flat timing and one crosstalk net (1.4) fail; the timed runs pass with the benches' settling window left out; patterns over 95%
     - +0.023 (1.4), +0.531 (2.2), sign-off; -0.262 (1.4) flat
     - ..
     - +0.038 (1.4), +0.029 (2.2), sign-off; -0.007, -0.038 flat
     - ..
     - 0
     - ..
   * - r33
     - ECO 3 tops of releases 1.4 and 2.2
     - timing stage on the mended tops (flat hold list, buffers after weak drivers) in the working build: SIGNOFF PASS on both tops; every own check passes, flat timing and crosstalk among them; new patterns of both products pass every pattern check
     - +0.286 (1.4), +0.531 (2.2), sign-off; +0.097 (1.4), +0.334 (2.2) flat
     - ..
     - +0.038 (1.4), +0.057 (2.2), sign-off; +0.023, +0.031 flat
     - ..
     - 0
     - ..
   * - r34
     - releases 1.4 and 2.2
     - release run from a clean checkout of ``8d7383e``: SIGNOFF PASS on both lanes and both ECO 3 tops with every own check, patterns of both products with every pattern check, release 1.1's layouts equal to r15's; the hand-off of both; files equal to r33's byte for byte
     - +0.286 (1.4), +0.531 (2.2), sign-off; +0.097 (1.4), +0.334 (2.2) flat
     - ..
     - +0.038 (1.4), +0.057 (2.2), sign-off; +0.023, +0.031 flat
     - ..
     - 0
     - ..
