Integration notes
=================

``ascella_rmi`` goes into the chip as one hard block, 2,915.04 x 2,434.32 um, with its
four lanes inside it. It is routed to GDS and signed off as a whole, so the chip sees
only its outline, its 443 signal pins on the edges and its supply straps on TopMetal2.
These notes are for the chip team that places and connects it, and for the test
engineers who run its scan and memory tests. The ports, registers and TAP are in the
interface specification.

The figures below come from run r15, the release run of release 1.1 on the ECO'd layout. A new
layout changes them slightly, and ``make integration-figures`` prints every one of them
again from that layout's DEF and sign-off reports.

Outline and layers
------------------

The outline runs from (0, 0) to (2,915.04, 2,434.32) um. All positions in these notes are
in the block's own coordinates, as placed in R0.

Inside the outline the block uses every layer from Metal1 to TopMetal1 for its cells and
signals. In run r15 the top's own routing has 215 mm of wire on Metal2, 440 mm on
Metal3, 471 mm on Metal4, 556 mm on Metal5 and 295 mm on TopMetal1, and the lanes
(whose abstract blocks Metal1 to TopMetal1 over their whole area) add their own on
Metal2 to Metal5. TopMetal2 carries the supply straps and nothing else. The chip
therefore routes nothing across the block. On TopMetal2 it only brings its supply to the
straps, and the free TopMetal2 between strap pairs is not for chip signals either,
since the block was timed and checked with nothing above it.

Sign-off checked the block alone, so the spacing between the chip's shapes and the
block's is for the chip's own DRC run. Note that the straps reach to 0.96 um from the
west and east edges. A chip TopMetal2 line wider than 5 um that runs beside a strap
for more than 50 um must keep 5 um from it.

Lanes
~~~~~

The four lanes (``rmi_lane``, 1,004.62 x 1,191.665 um each) sit two by two around a
north-south spine that holds the block's own logic and its four SRAMs. Each lane is
turned so that its pins face the centre of the block:

========  ==========  =========================  ===========
lane      quadrant    lower-left corner (um)     orientation
========  ==========  =========================  ===========
u_lane0   north-west  (40.000, 1,235.445)        R0
u_lane1   north-east  (1,909.460, 1,235.445)     MY
u_lane2   south-west  (40.000, 3.780)            MX
u_lane3   south-east  (1,909.460, 3.780)         R180
========  ==========  =========================  ===========

The lanes are merged into the block's GDS and are instances in its netlist, and none of
their pins reaches the outline. They matter to the chip in two ways. The 40 um channels
between the north and south lanes carry the west and east ports' wires to the spine,
which is why those pins gather around y = 1,215 um. And the lanes draw most of the
block's power (32.1 mW each of the 158.4 mW), which reaches them from the TopMetal2
straps through their TopMetal1 supply pins.

Pins
----

Every signal pin sits on the outline. The west and east pins are on Metal3 at a pitch of
0.84 um (two tracks), each 0.72 um deep and 0.20 um wide. The bus pins are on Metal2 at
a pitch of 4.80 um over the spine, each 0.20 um wide and 0.72 um deep. Positions are
the pin centres along the edge, south to north on the west and east edges and west to
east on the south and north edges:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - from (um)
     - to (um)
     - ports, in order
   * - west
     - Metal3
     - 43
     - y 1,175.58
     - y 1,210.86
     - ``scan_out[0:19]``, ``scan_in[0:19]``, ``scan_en``, ``test_mode``, ``rst_n``
   * - west
     - Metal3
     - 1
     - y 1,215.06
     -
     - ``clk``, at the mouth of the west middle channel
   * - west
     - Metal3
     - 77
     - y 1,220.10
     - y 1,283.94
     - ``smp_valid``, ``smp_ready``, ``smp_last``, ``smp_i[0:11]``, ``smp_q[0:11]``,
       ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``cfg_clk``, ``cfg_rst_n``,
       ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr[0:7]``, ``cfg_wdata[0:15]``,
       ``cfg_rdata[0:15]``
   * - east
     - Metal3
     - 32
     - y 1,203.30
     - y 1,229.34
     - ``res_valid``, ``res_ready``, ``res_hyp[0:3]``, ``res_cell[0:9]``,
       ``res_mag[0:15]``
   * - south
     - Metal2
     - 145
     - x 1,131.36
     - x 1,822.56
     - ``bus_in[0:144]``
   * - north
     - Metal2
     - 145
     - x 1,131.36
     - x 1,822.56
     - ``bus_out[0:144]``, each bit straight above the same bit of ``bus_in``

Buses run with rising bit numbers, so ``scan_out[0]`` is the southernmost west pin and
``bus_in[0]`` the westernmost south pin. The position of every pin is in the hand-off's
pin list (see Hand-off files), which is written from the same layout.

Supply
------

The supply pins are the block's TopMetal2 straps. There are 15 for each rail, 16 um wide,
running east-west across the whole block from x = 0.96 to 2,914.08 um. The VDD straps
are centred at y = 155.93 um and every 152.15 um above it, up to 2,286.03 um, and each
VSS strap lies 22 um above its VDD strap, with 6 um between the two. VSS also has two
8 um stripes at y = 1,202.00 um over the middle channels (x = 18.56 to 1,130.56 um and
1,832.96 to 2,914.08 um).

The chip feeds each rail at five taps, on the strap nearest the block's centre and on the
strap nearest the centre of each quadrant:

==========  ==========================  ==========================
tap         VDD, TopMetal2 (um)         VSS, TopMetal2 (um)
==========  ==========================  ==========================
centre      (1,457.520, 1,220.980)      (1,457.520, 1,242.980)
south-west  (728.760, 612.380)          (728.760, 634.380)
south-east  (2,186.280, 612.380)        (2,186.280, 634.380)
north-west  (728.760, 1,829.580)        (728.760, 1,851.580)
north-east  (2,186.280, 1,829.580)      (2,186.280, 1,851.580)
==========  ==========================  ==========================

All ten taps must be connected. The block's drop below was found with its supply
applied at exactly these points.

IR-drop budget
~~~~~~~~~~~~~~

The requirement is a static drop of at most 2% on each rail at 1.25 times the power of
the heaviest workload. The drops of the chip's grid, the block's top and a lane add up
along the way to a cell, so the 2% is shared between them. The heaviest workload we
measured is the functional one (the top bench's workload test, read over the span in
which all four engines run butterflies while the next interval fills the input buffer),
at 158.4 mW for the block. At 1.20 V that is 132.0 mA on each rail, or 165.0 mA at 1.25
times.

We measured the block's share in two parts. The top was fed at the five taps per rail,
with each lane counted at the 32.1 mW of its own run, so its figure is an estimate. Each
lane was fed at its own TopMetal1 supply pins. The two worst points lie in different
places, so their sum is an upper bound. Static drop scales with the current, which gives
the figures at 1.25 times:

==========================================  =========  =========
drop, % of 1.20 V                           VDD        VSS
==========================================  =========  =========
top, fed at the five taps                   0.335      0.355
lane, fed at its pins                       0.046      0.038
block, at the workload's power              0.381      0.393
block, at 1.25 times                        0.476      0.491
left for the chip, at 1.25 times            1.524      1.509
==========================================  =========  =========

So the chip's own drop, from its supply to each of the ten taps, must stay within 1.50%
of 1.20 V (18.1 mV) on either rail with the chip at 1.25 times its heaviest workload.
Note that the split given in the specification's Floorplan section (1.0% for the top and
0.6% for a lane, at the workload's power) takes the whole 2% for the block. The chip's
share rests on the measured drop instead, and a new layout's figures replace it. Scan
shift draws less (60.6 mW). The power of a memory BIST run has not been measured.

Clocks
------

The block has three clock pins, all on the west edge: ``clk`` at y = 1,215.06 um,
``cfg_clk`` and ``tck`` in the northern group. Each drives its own tree, and the clk tree
also feeds the four lanes, balanced against their own insertion delay. The latency
below is the clock's arrival at the block's registers, counted from the clock pin, as
sign-off measured it on the final layout in the functional mode. The last column is
how far the registers on port paths lie from the mean, which is the skew that the chip
sees at the ports. No port reaches a lane register directly, so the lanes' registers
are not counted.

=========  =======================  ===========  =====================  ================
clock      corner                   mean (ns)    range (ns)             port registers
                                                                        within (ns)
=========  =======================  ===========  =====================  ================
clk        slow, 1.08 V, 125 °C     2.334        2.256 to 2.518         0.143
clk        typical, 1.20 V, 25 °C   1.502        1.453 to 1.612         0.101
clk        fast, 1.32 V, -40 °C     1.030        0.997 to 1.105         0.074
cfg_clk    slow                     0.913        0.896 to 0.937         0.022
cfg_clk    typical                  0.573        0.562 to 0.592         0.014
cfg_clk    fast                     0.378        0.371 to 0.389         0.010
tck        slow                     0.889        0.863 to 0.892         0.026
tck        typical                  0.575        0.573 to 0.579         0.005
tck        fast                     0.394        0.393 to 0.416         0.022
=========  =======================  ===========  =====================  ================

With ``test_mode`` at 1 (scan shift and capture) the register port runs on clk, which
then reaches 2,618 registers with a mean of 2.334, 1.502 and 1.030 ns at the slow,
typical and fast corners, and its port registers lie within 0.144, 0.101 and 0.074 ns
of the mean. The memory BIST and TAP modes have the functional figures. ECO 1 widened the
range of clk: its 55 new flops hang on eight new leaf drivers, copies of leaf drivers
of the tree placed among the new flops, up to 212 um from the driver that feeds them,
so they are clocked up to 0.15 ns after the rest at the slow corner. The port
registers' largest offset from the mean went from 0.071 ns in release 1.0 to 0.143 ns
at the slow corner, against sign-off's limit of 0.5 ns.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the block's
registers, which is the latency in the table above, at each corner. A chip register
clocked at that same arrival has the budgets as written. A chip register clocked
earlier, such as one clocked right at the block's clock pin, gains the difference on an
input's setup but loses it on an input's hold and on an output's setup. For example, a chip
register clocked at the clk pin may take up to 3.40 + 2.33 = 5.73 ns to bring ``smp_i``
to its pin at the slow corner, but that path must also take at least 1.03 ns at the fast
corner. A chip register clocked at the clk pin that captures ``res_mag`` has only
4.25 - 2.33 = 1.92 ns from the pin at the slow corner.

All budgets in ns, in the functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - inputs
     - outputs
     - clock
     - input max / min
     - output max / min
   * - samples
     - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_last``
     - ``smp_ready``
     - clk
     - 3.40 / 0
     - 4.25 / 0
   * - results
     - ``res_ready``
     - ``res_valid``, ``res_mag``, ``res_hyp``, ``res_cell``
     - clk
     - 4.25 / 0
     - 4.25 / 0
   * - bus
     - ``bus_in``
     - ``bus_out``
     - clk
     - 4.70 / 0
     - 4.25 / 0
   * - scan
     - ``scan_in``, ``scan_en``
     - ``scan_out``
     - clk
     - 3.825 / 0
     - 3.825 / 0
   * - register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_ack``, ``cfg_rdata``
     - cfg_clk
     - 18.0 / 0
     - 18.0 / 0
   * - TAP
     - ``tms``, ``tdi``
     - ``tdo``
     - tck
     - 22.5 / 0
     - 22.5 / 0

Scan, register-port and TAP budgets are 0.45 of their clock's period. In scan shift (clk at
40 ns) the scan ports and the register port therefore have 18.0 ns against clk, and in
scan capture the register port has 3.825 ns against clk, since it runs on clk in both.
The other groups keep their budgets in every mode.

``test_mode`` is a static strap, 0 in functional operation and 1 in scan shift and capture, and is not
timed. The three resets are asserted asynchronously, and the block synchronizes the
release of ``rst_n`` and ``cfg_rst_n`` itself. From its pin, each reaches its flops
within one period of the fastest clock that it resets, with clock latency left out:
8.5 ns for ``rst_n``, 40 ns for ``cfg_rst_n`` and 50 ns for ``trst_n``. With ``test_mode``
at 1 the domain of ``cfg_rst_n`` runs on clk, so ``rst_n`` and ``cfg_rst_n`` then both have
clk's period (8.5 ns in capture, 40 ns in shift). ``trst_n`` must rise with ``tms`` at 1.

Scan
----

Twenty chains run from ``scan_in[j]`` to ``scan_out[j]`` with ``test_mode`` at 1
and ``scan_en`` at 1, shifting at up to 25 MHz on the clk pin. Chain ``j`` passes
through lane ``j div 5``. The chain file lists each chain's flops in shift order,
first flop after ``scan_in`` first, with the lockup latches where a chain crosses
into or out of a lane or changes clock domain. The TAP's flops are not on a chain.

In capture, ``scan_en`` is 0 and ``test_mode`` stays 1. Clock gates are then open
and the register port runs on clk.

Memory BIST
-----------

The test is started and read through the TAP:

1. Reset the TAP (``trst_n`` low with ``tms`` at 1, or five clocks with ``tms`` at 1).
2. Load instruction ``1000`` (MBIST_CTRL) and shift in 1. The rising run bit starts
   March C- on all 12 macros at once.
3. Wait at least 20,000 core clock cycles (about 10,400 are used).
4. Load instruction ``1001`` (MBIST_STATUS) and shift out 14 bits, least
   significant first: done, pass, then the fail bits of ``u_buf0``, ``u_buf1``,
   ``u_max0``, ``u_max1``, ``u_lane0/u_bank0``, ``u_lane0/u_bank1``, and so on to
   ``u_lane3/u_bank1``.
5. To run again, shift 0 into MBIST_CTRL first.

A run destroys the macros' contents and any interval in flight. The block starts
again with empty buffers once done is set.

Hand-off files
--------------

``make handoff`` builds the hand-off in ``build/handoff/`` from the routed layouts
that ``make layouts`` leaves, and starts afresh on every run. ``LEVEL`` stands for
``rmi_lane`` or ``ascella_rmi``, and ``CORNER`` for ``slow``, ``typ`` or ``fast``.

=======================  ====================================================================
file                     contents
=======================  ====================================================================
``LEVEL.odb``            the routed database, which only the layout tool reads
``LEVEL.def``            the routed layout as DEF
``LEVEL.v``              the final netlist without fill cells, in which the top holds the
                         four ``rmi_lane`` instances
``LEVEL.gds``            the layout, with the four lanes merged into the top
``LEVEL.lef``            the abstract, with signal pins on their edges and layers,
                         obstructions over every layer in use and the supply pins
                         (TopMetal1 straps on the lane, TopMetal2 straps on the top). The
                         lane's is the one that the top was laid out with.
``LEVEL_CORNER.lib``     the timing view at each of the three corners
``LEVEL_CORNER.spef``    the parasitics at the slow and fast corners, which sign-off times
``LEVEL_MODE.sdc``       the constraints of one mode, which is ``func``, ``shift``,
                         ``capture`` or ``mbist``, or ``tap`` on the top
``LEVEL.pins``           the pin order that the flow wrote (edge, position along it in um,
                         layer, pin), then the supply pin shapes, and on the top the five
                         taps of each rail
``LEVEL.chains``         the scan chains, every cell in shift order
=======================  ====================================================================

Each timing view is written in a session with its corner alone, in the flow's mode
(``test_mode`` and ``scan_en`` free), from constraints without the input driver.
Clock-to-output arcs carry no derate, and setup and hold arcs carry the block's own
5% derates but no clock uncertainty, so the top applies its own derates and
uncertainty to them. The top's views are written against the lane's views in the
same hand-off.

The parasitics come from the kit's extraction rules, with the kit's high-end via
resistances. Capacitance is 1.12 times nominal at the slow corner and 0.88 times at
the fast corner, which each file states in its ``*C_UNIT`` line.

The constraint files source nothing and need no mode variable. Port budgets keep the
numbers of the project's constraints and count from the clock at one register, named
by ``-reference_pin``, whose arrival is nearest the mean arrival of that clock. The
header gives that mean for each clock at the slow and fast corners. Every file is
read back on its layout and must give the same worst setup and hold slack at both
corners as the project's constraints.

``make handoff`` then checks every view against the timing of its own layout at the
same corner, with the same constraints and parasitics. Each clock-to-output delay
and each setup and hold requirement at a port must agree within 10 ps. An arc is
compared in the flow's mode where that mode times it, else in ``func`` (the register
port against ``cfg_clk``) or in ``shift`` (``scan_out`` of the lane). The resets and
the crossings that the constraints bound by a maximum delay have no clock check and
are listed as not compared. The top's abstract is checked against its DEF, pin by
pin, and each of the ten taps must lie on a supply pin of its rail. The check must
fail on ``tests/cases/views_bad_fast.lib``, a fast view that carries the slow
clock-to-output (``make handoff-bad-inputs``).

Derivative B2
-------------

``ascella_rmi_b2`` takes the place of ``ascella_rmi`` in a chip built with the derivative
B2. It goes in the same way, as one hard block with its four lanes (``rmi_lane_b2``)
inside, and has release 1.1's ports, pin order, clocks, modes and port budgets. The
sections above hold for it, apart from the figures given here. These come from B2's own
runs: run r18 for the lane, run r20 for the top after its hold ECO, and our own drop runs
on both final layouts (``make final-b2``). ``make integration-figures-b2`` prints them
again. It runs ``scripts/integration_figures.py`` with ``b2/integration_figures.patch``
applied to a copy, since the script looks for the lane by its master name.

Outline and lanes
~~~~~~~~~~~~~~~~~

The outline runs from (0, 0) to (3,212.16, 2,695.14) um, which is 297 um wider and 261 um
taller than release 1.1's. Each lane is 1,153.35 x 1,323.33 um and holds four
RM_IHPSG13_1P_256x64_c2_bm_bist macros, so the block contains 20 SRAMs with the four on
the spine. The lanes sit as before, with their pins towards the spine:

========  ==========  =========================  ===========
lane      quadrant    lower-left corner (um)     orientation
========  ==========  =========================  ===========
u_lane0   north-west  (40.000, 1,367.110)        R0
u_lane1   north-east  (2,057.850, 1,367.110)     MY
u_lane2   south-west  (40.000, 3.780)            MX
u_lane3   south-east  (2,057.850, 3.780)         R180
========  ==========  =========================  ===========

The keep-outs are release 1.1's. The block uses Metal1 to TopMetal1 over its whole area
(in r20 the top's own routing has 213 mm of wire on Metal2, 452 mm on Metal3, 452 mm on
Metal4, 539 mm on Metal5 and 325 mm on TopMetal1), and TopMetal2 carries only the supply
straps. The chip routes nothing across the block, and the 5 um rule for wide TopMetal2
lines beside a strap applies as before, with the straps again 0.96 um from the west and
east edges.

Pins and supply
~~~~~~~~~~~~~~~

The 443 signal pins keep release 1.1's edges, layers, pitches, shapes and order, pin for
pin. Only their positions move with the outline:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - centres (um)
     - ports
   * - west
     - Metal3
     - 43
     - y 1,307.46 to 1,342.74
     - ``scan_out[0:19]``, ``scan_in[0:19]``, ``scan_en``, ``test_mode``, ``rst_n``
   * - west
     - Metal3
     - 1
     - y 1,346.94
     - ``clk``, at the mouth of the west middle channel
   * - west
     - Metal3
     - 77
     - y 1,351.14 to 1,414.98
     - ``smp_valid`` to ``cfg_rdata[15]``, in release 1.1's order
   * - east
     - Metal3
     - 32
     - y 1,335.18 to 1,361.22
     - ``res_valid`` to ``res_mag[15]``, in release 1.1's order
   * - south
     - Metal2
     - 145
     - x 1,280.16 to 1,971.36
     - ``bus_in[0:144]``
   * - north
     - Metal2
     - 145
     - x 1,280.16 to 1,971.36
     - ``bus_out[0:144]``

There are again 15 TopMetal2 straps for each rail, 16 um wide, from x = 0.96 to 3,211.20
um. The VDD straps are centred at y = 172.23 um and every 168.45 um above it, up to
2,530.53 um, and each VSS strap lies 22 um above its VDD strap. The two 8 um VSS stripes
over the middle channels are at y = 1,334.00 um (x = 18.56 to 1,231.36 um and 2,034.56 to
3,211.20 um). The ten taps are placed by the same rule as release 1.1's:

==========  ==========================  ==========================
tap         VDD, TopMetal2 (um)         VSS, TopMetal2 (um)
==========  ==========================  ==========================
centre      (1,606.080, 1,351.380)      (1,606.080, 1,373.380)
south-west  (803.040, 677.580)          (803.040, 699.580)
south-east  (2,409.120, 677.580)        (2,409.120, 699.580)
north-west  (803.040, 2,025.180)        (803.040, 2,047.180)
north-east  (2,409.120, 2,025.180)      (2,409.120, 2,047.180)
==========  ==========================  ==========================

IR-drop budget of B2
~~~~~~~~~~~~~~~~~~~~

B2's heaviest workload is the same functional test, and the block draws 206.0 mW in it
(43.9 mW in each lane). That is 171.7 mA on each rail at 1.20 V, or 214.6 mA at 1.25
times. We measured the drop as for release 1.1, with the top fed at the five taps of
each rail and each lane counted at its own run's power, and with each lane fed at its
own pins:

==========================================  =========  =========
drop, % of 1.20 V                           VDD        VSS
==========================================  =========  =========
top, fed at the five taps                   0.325      0.348
lane, fed at its pins                       0.024      0.021
block, at the workload's power              0.349      0.369
block, at 1.25 times                        0.436      0.462
left for the chip, at 1.25 times            1.564      1.538
==========================================  =========  =========

The chip's own drop to each of the ten taps must therefore stay within 1.53% of 1.20 V
(18.4 mV) on either rail, with the chip at 1.25 times its heaviest workload. That is a
little more than release 1.1 leaves, although B2 draws 30% more power. Scan shift draws
82.4 mW. The power of a memory BIST run has not been measured for B2 either.

Clocks and port budgets of B2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the block's registers in the functional mode, counted from the clock pin,
from r20's sign-off timing:

=========  ===========  ===========  =====================  ================
clock      corner       mean (ns)    range (ns)             port registers
                                                            within (ns)
=========  ===========  ===========  =====================  ================
clk        slow         2.384        2.317 to 2.459         0.053
clk        typical      1.514        1.472 to 1.549         0.031
clk        fast         1.022        0.983 to 1.043         0.030
cfg_clk    slow         0.990        0.985 to 0.998         0.008
cfg_clk    typical      0.632        0.628 to 0.640         0.006
cfg_clk    fast         0.425        0.422 to 0.430         0.004
tck        slow         1.041        1.028 to 1.044         0.013
tck        typical      0.688        0.677 to 0.690         0.011
tck        fast         0.484        0.474 to 0.486         0.010
=========  ===========  ===========  =====================  ================

With ``test_mode`` at 1, clk reaches 2,618 registers with a mean of 2.385, 1.515 and
1.022 ns at the slow, typical and fast corners. Its port registers then lie within 0.052,
0.031 and 0.030 ns of the mean in capture, and within 0.074, 0.042 and 0.038 ns in shift,
where the scan ports count 2,597 of them. B2's tree was built with ECO 1's registers
already in the netlist, so the late leaf drivers that ECO 1 added to release 1.1 have no
counterpart here.

The port budgets are release 1.1's in every mode, with the same numbers and the same
reference at the mean clock arrival. Only the latency that they count from changes. A chip
register clocked at the clk pin, for example, may take up to 3.40 + 2.38 = 5.78 ns to bring
``smp_i`` to its pin at the slow corner, and must take at least 1.02 ns at the fast corner.

The scan chains and the memory BIST are used as in release 1.1, except that MBIST_STATUS
has 22 bits, in the order that the interface specification gives in its section
"Derivative B2".

Hand-off files of B2
~~~~~~~~~~~~~~~~~~~~

``make handoff`` also builds B2's hand-off, through ``make handoff-b2``, in
``build/handoff_b2/`` with its work files in ``build/handoff_b2_work/``. It has the files
of the table in "Hand-off files" with ``LEVEL`` standing for ``rmi_lane_b2`` or
``ascella_rmi_b2``. The top's files come from the flow variant ``hold``, the layout that
sign-off reads, and its netlist holds the four ``rmi_lane_b2`` instances. The lane's
abstract and timing views are the ones that the top was laid out with, and the build
stops if they differ from the routed lane's own. The views are written and checked as
for release 1.1. In addition, the lane's abstract is checked against its DEF pin by pin,
and the view check must fail on the top's slow view renamed as its fast view.

On B2's final layouts every check passes, in about a minute on four threads:

==========================================  ==========================  ==========================
check                                       ``rmi_lane_b2``             ``ascella_rmi_b2``
==========================================  ==========================  ==========================
arcs compared at each corner                264 (254 in flow, 10 in     960 (874 in flow, 86 in
                                            shift)                      func)
largest view difference (ns)                0.0027 (``mbist_fail[0]``,  0.0069 (``scan_out[11]``,
                                            early, slow)                late, slow)
constraints read back, worst setup (slow)   +0.106 (shift), +1.370      +0.539 (every mode)
                                            (the other modes)
constraints read back, worst hold (fast)    +0.049 (every mode)         +0.070 (every mode)
abstract against its DEF                    133 pins, VDD and VSS       443 pins, VDD and VSS,
                                                                        10 taps
scan chains                                 5                           20 (15,597 flops)
==========================================  ==========================  ==========================
