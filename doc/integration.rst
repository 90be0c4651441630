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

``make handoff-1.1`` builds release 1.1's hand-off in ``build/handoff/`` from the routed
layouts that ``make layouts`` leaves, and starts afresh on every run; each later release's
target builds the same files from its own layouts in a folder of its own (see below). ``LEVEL`` stands for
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

The hand-off then checks every view against the timing of its own layout at the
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
sections above hold for it, apart from what is given here.

The floorplan fixes the outline, the pins, the supply straps and the taps. Timing, power,
drop, clock latency and cell counts come from the routed layouts, and the figures given
for them here are those of |layout runs|. ``make integration-figures-b2`` prints the
outline, pins, taps, wire, clock arrival, port budgets and drop again from the final
layouts, their sign-off reports and our own drop runs (``make final-b2``). It runs
``scripts/integration_figures.py`` with ``b2/integration_figures.patch`` applied to a copy,
since the script looks for the lane by its master name.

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

As placed, the top has |top cells| standard cells of its own and each lane |lane cells|,
which makes |block cells| in all. The block uses Metal1 to TopMetal1 over its whole area.
The top's own routing has |wire m2| mm of wire on Metal2, |wire m3| mm on Metal3,
|wire m4| mm on Metal4, |wire m5| mm on Metal5 and |wire tm1| mm on TopMetal1, and the
lanes add theirs on Metal2 to Metal5. TopMetal2 carries only the supply straps.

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

B2's heaviest workload is the same functional test, and the block draws |workload power|
in it (|lane power| in each lane). That is |rail current| on each rail at 1.20 V, or
|rail current 125| at 1.25 times. We measured the drop as for release 1.1, with the top fed
at the five taps of each rail and each lane counted at its own run's power, and with each
lane fed at its own pins:

==========================================  ===============  ===============
drop, % of 1.20 V                           VDD              VSS
==========================================  ===============  ===============
top, fed at the five taps                   |top vdd|        |top vss|
lane, fed at its pins                       |lane vdd|       |lane vss|
block, at the workload's power              |block vdd|      |block vss|
block, at 1.25 times                        |block vdd 125|  |block vss 125|
left for the chip, at 1.25 times            |chip vdd|       |chip vss|
==========================================  ===============  ===============

The chip's own drop to each of the ten taps must therefore stay within |chip share| of
1.20 V (|chip share mv|) on either rail, with the chip at 1.25 times its heaviest workload.
Scan shift draws |shift power|, and the block's drop in shift at 1.25 times is
|shift vdd| on VDD and |shift vss| on VSS, so the workload sets the chip's share. The power
of a memory BIST run has not been measured for B2 either.

Clocks and port budgets of B2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the block's registers in the functional mode, counted from the clock pin,
from the top's sign-off timing:

=========  ===========  ================  ===================  ================
clock      corner       mean (ns)         range (ns)           port registers
                                                               within (ns)
=========  ===========  ================  ===================  ================
clk        slow         |clk slow mean|   |clk slow range|     |clk slow port|
clk        typical      |clk typ mean|    |clk typ range|      |clk typ port|
clk        fast         |clk fast mean|   |clk fast range|     |clk fast port|
cfg_clk    slow         |cfg slow mean|   |cfg slow range|     |cfg slow port|
cfg_clk    typical      |cfg typ mean|    |cfg typ range|      |cfg typ port|
cfg_clk    fast         |cfg fast mean|   |cfg fast range|     |cfg fast port|
tck        slow         |tck slow mean|   |tck slow range|     |tck slow port|
tck        typical      |tck typ mean|    |tck typ range|      |tck typ port|
tck        fast         |tck fast mean|   |tck fast range|     |tck fast port|
=========  ===========  ================  ===================  ================

With ``test_mode`` at 1, clk reaches 2,618 registers with a mean of |test slow mean|,
|test typ mean| and |test fast mean| ns at the slow, typical and fast corners. Its port
registers then lie within |capture slow port|, |capture typ port| and |capture fast port| ns
of the mean in capture, and within |shift slow port|, |shift typ port| and
|shift fast port| ns in shift, where the scan ports count 2,597 of them. B2's tree was built
with ECO 1's registers already in the netlist, so the late leaf drivers that ECO 1 added to
release 1.1 have no counterpart here.

The port budgets are release 1.1's in every mode, with the same numbers and the same
reference at the mean clock arrival. Only the latency that they count from changes. A chip
register clocked at the clk pin, for example, may take up to 3.40 + |clk slow short| =
|sample window| ns to bring ``smp_i`` to its pin at the slow corner, and must take at least
|clk fast short| ns at the fast corner.

Timed flat, with the lanes' netlists and extractions in place of their views, the block
meets setup by |flat setup| and hold by |flat hold| in every mode. The flat run counts the
input budgets from the mean clock arrival over all registers, the lanes' included, which
lies earlier than the top's own (|flat mean slow| against |clk slow mean| ns at the slow
corner). That leaves every input less hold margin than the top's own run shows, and the bus
inputs least of all, which is why the top has a hold ECO on them (see "What the chip must
keep").

The scan chains and the memory BIST are used as in release 1.1, except that MBIST_STATUS
has 22 bits, in the order that the interface specification gives in its section
"Derivative B2".

Bus pipe of B2
~~~~~~~~~~~~~~

The 145-bit bus keeps release 1.1's two register stages, both clocked by clk and neither
of them reset.
The ``bus_in`` pins on the south edge feed the first stage (``u_bus_stage1``) in the south
band, the 240 um of rows between the south edge and ``u_buf1``. Each bit then crosses the
spine in one cycle, on Metal5 and TopMetal1 over the spine's four macros, to the second
stage (``u_bus_stage2``) in the north band between ``u_buf0`` and the north edge, and from
there to its ``bus_out`` pin, straight above its ``bus_in`` pin. The two bands are more than
2,200 um apart.

``bus_out`` follows ``bus_in`` of exactly two clk cycles earlier in every mode but scan
shift and capture, whatever the resets do. In those two modes both stages are part of the
scan chains, so ``bus_out`` carries scan data and the chip must not take it as bus data.
``bus_in`` has release 1.1's budget of 4.70 ns at most and 0 at least, and ``bus_out`` 4.25
ns at most and 0 at least, both counted from the mean clock arrival. Note that the minimum
of 0 on ``bus_in`` rests on the hold ECO's delay cells in front of the first stage.

What the chip must keep
~~~~~~~~~~~~~~~~~~~~~~~

The block was signed off alone, exactly as it is handed off. A chip-level ECO, a netlist
clean-up or a new route on the block's database would undo that, and some parts of B2's
layout look like spare logic or wasted space to such a step. The following must stay as
they are.

Keep-outs and TopMetal2
^^^^^^^^^^^^^^^^^^^^^^^

The abstract keeps out every layer from Metal1 to TopMetal2 over
the whole outline, as release 1.1's does. The chip places and routes nothing over the block,
brings only its supply to the TopMetal2 straps, and connects all ten taps. Sign-off checked
the block alone, so the spacing between the chip's shapes and the block's is for the chip's
own DRC run. The straps reach to 0.96 um from the west and east edges, and a chip TopMetal2
line wider than 5 um that runs beside a strap for more than 50 um must keep 5 um from it
(the kit's TM2.bR).

Reset and control nets
^^^^^^^^^^^^^^^^^^^^^^

A glitch that switching neighbours couple onto a reset can clear
registers at any time, and static timing never sees it. Every net that ends at an
asynchronous reset or set pin, a clock-gate enable, a scan enable, a lane's ``rst_n``,
``scan_en``, ``test_mode`` or ``mbist_start`` pin or an SRAM's BIST enable, together with the
buffer trees that feed it, must therefore keep its glitch under 0.35 of the supply. The
specification derives that bound from the kit's cells in its section "B2 crosstalk on reset
and control nets". Both levels meet it through three measures, which all stay:

- Each such net gets an ``sg13g2_buf_16`` repeater at every 400 um, so that no load lies
  more than 400 um from its driver. The repeaters are named ``control_repeater_N``, drive
  nets named ``control_net_N`` and are marked don't-touch in the database.
- Each such net over 20 um has a driver of at least four times the least strength, where
  the netlist had an ``_1`` or ``_2`` buffer or inverter. At the top, a net over 200 um has
  the strongest buffer or inverter, or an ``sg13g2_buf_16`` named ``control_driver_N`` right
  behind the register or gate that drives it.
- Each such net over 20 um keeps three times the minimum spacing on every layer. The
  database and the DEF carry this as the non-default rule ``control_space``, which a net
  that is routed again must keep.

To an area or power recovery a repeater looks like a redundant buffer and a strong driver
like an oversized one. The check of the bound (``make final-noise-b2``) takes the reset and
test inputs (``rst_n``, ``cfg_rst_n``, ``trst_n``, ``scan_en`` and ``test_mode``) as driven by
the constraints' driving cell, an ``sg13g2_buf_4``, so the chip must drive each of them at
least as strongly. The chip's own
wire up to each of these pins lies outside the block's check, and a glitch on it adds to the
block's own, so the chip's crosstalk analysis must cover those wires.

Hold delay cells
^^^^^^^^^^^^^^^^

The hold ECO on the routed top (the flow variant
``hold``, ``flow/top_b2/hold_list.tcl`` and ``flow/top_b2/eco_hold.tcl``) puts an
``sg13g2_dlygate4sd1_1`` in front of every top register input whose flat hold at the fast
corner in the functional mode is under 25 ps. In |layout runs short| that was |hold count|
inputs, |hold where|. The cells are named ``eco_hold_N`` and sit beside their registers.
Most carry the hold of ``bus_in`` at its minimum input delay of 0 ns when the block is
timed flat, and a chip-level setup or area repair must not remove or shrink any of them.

Hand-off files of B2
~~~~~~~~~~~~~~~~~~~~

``make handoff-b2`` (``b2/handoff.mk``) builds B2's hand-off of release 2.0 in
``build/handoff_b2/`` with its work files in ``build/handoff_b2_work/``. It starts afresh on
every run, from the final layouts that ``make layouts-b2`` leaves: the lane in its ring
floorplan (the flow variant ``ring``) and the top after its hold ECO (the flow variant
``hold``), which are the layouts that sign-off reads. It has the files of the table in
"Hand-off files" with ``LEVEL`` standing for ``rmi_lane_b2`` or ``ascella_rmi_b2``. The
lane's constraints cover ``func``, ``shift``, ``capture`` and ``mbist``, and the top's also
``tap``. The top's netlist holds the four ``rmi_lane_b2`` instances, which the build checks.

The database, DEF and GDS of each level are copies of the flow's final ones. The rest is
written from them, with the views and checks run by ``b2/handoff_views.mk`` inside the
flow's make:

.. list-table::
   :header-rows: 1

   * - file
     - made by
   * - ``LEVEL.pins``
     - ``scripts/pin_order.py`` on the DEF, with the ten taps on the top
   * - ``LEVEL.chains``
     - ``flow/scan/write_chains.tcl`` on the database, the top's chains traced through the
       lane's chain file
   * - ``LEVEL.v``, ``LEVEL_CORNER.spef``
     - ``flow/handoff_layout.tcl``, which writes the netlist without fill cells and extracts
       the parasitics with the kit's rules and high-end via resistances, scaled to each
       corner in its ``*C_UNIT`` line. For the lane it ran when the lane's views were made
       (``make lane_b2-abstract``).
   * - ``LEVEL.lef``, ``LEVEL_CORNER.lib``
     - ``flow/handoff_views.tcl`` for the top, which loads one corner to a session through
       ``flow/handoff_load.tcl``. The lane's are the views that the top was laid out with
       (``flow/lane_b2/views.tcl``), and the build stops unless they equal the routed lane's
       own, byte for byte.
   * - ``LEVEL_MODE.sdc``
     - ``flow/handoff_sdc.tcl``, which writes each mode's constraints from the layout, reads
       them back and stops unless the worst setup and hold slacks at both corners agree

The views are written and checked as for release 1.1. ``flow/handoff_ports.tcl`` reports the
port timing of each layout at every corner in the flow's mode, ``func`` and ``shift``, and
``scripts/check_views.py`` holds each timing view to it within 10 ps. Both abstracts are
checked against their DEFs pin by pin, and the top's taps against its supply pins. The view
check must also fail on the top's slow view renamed as its fast view, and name the hold of
``bus_in[0]``.

On B2's final layouts every check passes, in about a minute on four threads:

==========================================  ==========================  ==========================
check                                       ``rmi_lane_b2``             ``ascella_rmi_b2``
==========================================  ==========================  ==========================
arcs compared at each corner                |lane arcs|                 |top arcs|
largest view difference (ns)                |lane view difference|      |top view difference|
constraints read back, worst setup (slow)   |lane sdc setup|            |top sdc setup|
constraints read back, worst hold (fast)    |lane sdc hold|             |top sdc hold|
abstract against its DEF                    133 pins, VDD and VSS       443 pins, VDD and VSS,
                                                                        10 taps
scan chains                                 5                           20 (15,597 flops)
==========================================  ==========================  ==========================

Release 1.2
-----------

Release 1.2 of ``ascella_rmi`` takes the place of release 1.1 in a chip built with it. It is
release 1.1's routed lane and ECO'd top with a second, metal-only ECO (ECO 2) that brings the
block's reset and control nets under the crosstalk bound of 0.35 of the supply, which the
specification derives in "B2 crosstalk on reset and control nets". In release 1.1, 7 of these
nets in the lane and 20 at the top were over the bound, the worst at 0.687 and 0.665 of the
supply. ECO 2 puts supply shields on the free tracks beside them, and where a net's
neighbouring tracks were taken it routes the net again with room for the shields first (2 nets
in the lane, 9 at the top). In release 1.2 the worst net is at 0.322 in the lane and 0.340 at
the top. Run r28 has the figures of every net.

What stays
~~~~~~~~~~

ECO 2 moves no cell and changes no connection. The outline, the 443 signal pins with their
positions, layers and order, the TopMetal2 supply straps and the ten taps are release 1.1's,
and so are both levels' netlists and the lane's LEF. The timing views have release 1.1's pins
and arcs, with delays from release 1.2's layouts, and the clocks, modes and port budgets are
those given above. A chip floorplanned and connected for release 1.1 therefore takes release
1.2 as it stands, and the sections before "Derivative B2" hold for it with the figures below.

Mask layers
~~~~~~~~~~~

The shields, their stubs and their vias are shapes of the block's own VDD and VSS inside its
outline, so the chip gets no new keep-out, pin or connection. They change Metal2 to Metal5 and
Via1 to Via4 at both levels. The XOR against release 1.1, in um2, as the hand-off's tables of
mask layers give it:

===========  =======  ==============================
layer        lane     top, with its four lanes
===========  =======  ==============================
Metal2       93.3     1,695.5
Via1         7.1      55.9
Via2         6.7      53.4
Metal3       168.7    1,443.9
Via3         4.9      36.0
Metal4       853.0    5,504.5
Via4         3.8      31.4
Metal5       495.0    4,739.7
===========  =======  ==============================

The front-end layers (well, active, implants, poly and contact), Metal1, TopVia1, TopMetal1,
TopVia2 and TopMetal2 do not change. The Metal1 via pads of the new stacks lie inside the
existing rails, so Metal1's mask is release 1.1's. The top's GDS carries its four lanes, and
their cell must equal the lane's own GDS of release 1.2, which the hand-off checks. The chip
must therefore take both levels' GDS of release 1.2 together, and release 1.2's top must not
be merged with release 1.1's lane.

Timing and drop
~~~~~~~~~~~~~~~

=========================================  ============  ============
figure                                     release 1.1   release 1.2
=========================================  ============  ============
lane setup, sign-off (ns)                  +0.254        +0.255
lane hold, sign-off (ns)                   +0.033        +0.033
top setup, sign-off (ns)                   +0.493        +0.493
top hold, sign-off (ns)                    +0.038        +0.038
flat setup (ns)                            +0.339        +0.339
flat hold (ns)                             +0.007        +0.023
block drop, VDD, 1.25 times workload (%)   0.477         0.479
block drop, VSS, 1.25 times workload (%)   0.491         0.491
block drop, VDD, shift (%)                 0.106         0.106
block drop, VSS, shift (%)                 0.112         0.112
=========================================  ============  ============

Release 1.1's flat figures in this table were measured again beside release 1.2's with the
same scripts; its drop figures are run r15's, given earlier. The chip's share of the drop is still 1.50% of 1.20 V (18.1 mV) on either rail, with the chip
at 1.25 times its heaviest workload. Current density stays within the LEF's limits, and the
closest TopMetal2 spacing inside the block is 6.000 um.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDCODE stays ``0x20A51001``. Its bits are logic gates, not ties that a metal change could
set, so a tester cannot tell release 1.2 from release 1.1 by reading it. The hand-off's records
tell them apart:

- Each level's table of mask layers (``LEVEL.mask_layers.txt``) names release 1.1's GDS and
  release 1.2's by their SHA-256, and lists the layers that differ.
- The top's build records the SHA-256 of the lane views that it read (LEF, GDS and the three
  Liberty files) in ``lane_views.sha256`` beside its results. A top built or merged with
  release 1.1's lane shows there.

A GDS carries its build time in its header, so the digest of a rebuilt GDS differs even when
its shapes do not. The chip team should keep the digests of the files it received.

Reset and test pins
~~~~~~~~~~~~~~~~~~~

``make routed-noise-1.2`` judges every reset and control net inside the block. It takes the
top's reset and test inputs (``rst_n``, ``cfg_rst_n``, ``trst_n``, ``scan_en`` and
``test_mode``) as driven by the constraints' driving cell, an ``sg13g2_buf_4``, so the chip
must drive each of them at least as strongly. The chip's own wires up to these pins lie outside
the block's check, and a glitch on them adds to the block's own, so they remain the chip's to
check for crosstalk.

Hand-off files of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-1.2`` builds release 1.2's hand-off in
``build/handoff_1.2/``, with its work files in ``build/handoff_1.2_work/``, beside B2's. It
starts afresh on every run. Release 1.1's hand-off is built by ``make handoff-1.1`` in
``build/handoff/``. Release 1.2's has the files of the table in "Hand-off files", made in the
same way from ECO 2's final layouts and release 1.2's lane views, and one more of each level:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``, ``LEVEL.def``, ``LEVEL.gds``
     - copies of ECO 2's final database, DEF and GDS, the lanes merged into the top's GDS
   * - ``LEVEL.v``, ``LEVEL.lef``
     - the netlist and the abstract. The build checks both netlists and the lane's abstract
       equal to release 1.1's.
   * - ``LEVEL_CORNER.lib``, ``LEVEL_CORNER.spef``, ``LEVEL_MODE.sdc``
     - timing views, parasitics and constraints of release 1.2's layouts
   * - ``LEVEL.pins``, ``LEVEL.chains``
     - the pin order with the taps, and the scan chains, both written from release 1.2's
       layouts
   * - ``LEVEL.mask_layers.txt``
     - the XOR against release 1.1's GDS, layer by layer, with both files' SHA-256

The views are checked against their layouts as for release 1.1, and the build stops unless the
top's netlist holds the four ``rmi_lane`` instances.

Releases 1.3 and 2.1
--------------------

Release 1.3 is release 1.2 and release 2.1 is release 2.0, each with single stuck-at scan
patterns. No layout, netlist, view or chain file changes: the chip integrates the block
exactly as for release 1.2 or 2.0, and the tester gets the patterns. The test notes, section
"Stuck-at patterns of releases 1.3 and 2.1", tell how to apply them and what they cover. The
pins in scan test below hold for releases 1.4 and 2.2 as well.

Pins in scan test
~~~~~~~~~~~~~~~~~

To apply the patterns, the chip must give the tester these block pins, each driven or
observed cycle by cycle, with no retiming between the tester and the pin other than the
chip's pads and buffers:

=========================  =====================================================================
block pin                  in scan test
=========================  =====================================================================
``clk``                    driven by the tester: 25 MHz pulses in shift, single 8.5 ns pulses
                           in capture, stopped between them. The chip's clock source (PLL or
                           divider) must be bypassed, so that every tester edge reaches the
                           pin and no other does.
``scan_in[19:0]``          driven by the tester, each changing once per 40 ns shift cycle
``scan_out[19:0]``         observed by the tester, strobed 15 ns into each shift cycle
``scan_en``                driven by the tester: 1 in shift, 0 in capture and around resets
``rst_n``, ``cfg_rst_n``   driven by the tester: pulsed low by the setup and by reset patterns,
                           1 otherwise
=========================  =====================================================================

and must hold these, for the whole test:

=========================  ============  ==========================================================
block pin                  held at       why
=========================  ============  ==========================================================
``test_mode``              1             scan mode: clock gates open, reset bypass, the register
                                         port on clk
``trst_n``                 0             the TAP and the MBIST stay in reset
``tms``                    1             the TAP stays in Test-Logic-Reset
``tck``, ``tdi``           0             no TAP clock
``cfg_clk``                0             the register port's own clock is not used
=========================  ============  ==========================================================

The chip may drive the functional inputs (``smp_*``, ``res_ready``, ``bus_in``, ``cfg_req``,
``cfg_we``, ``cfg_addr``, ``cfg_wdata``) with any value, and they may change during the test:
the patterns take them as unknown. The functional outputs toggle in scan test and are not
compared, so the chip's logic behind them must tolerate that or be held in its own test
mode. ``tdo`` is not compared by the patterns. The timing windows at the block's pins in
shift are those of "Port budgets" (18.0 ns for the scan ports against clk at 40 ns); the
chip's pad and wire delays must fit inside them, and the tester's strobe must allow for the
delay from the pin to the chip's pad.

One layout, one pattern set
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patterns place every bit by the chain file of one layout: the order of the scan cells in
each chain, with the lockup latches. ``TOP.chains`` in the pattern folder is that file, and
the hand-off build stops unless it equals the release's own. ``views.sha256`` lists the
digests of the release's views that the patterns belong to. Any new layout, ECO or re-stitch
of either level changes the chain file and needs new patterns, made again by ``make
signoff`` from that layout; a pattern set must never be applied to a layout whose chain file
differs from the one beside it.

Releases 1.4 and 2.2
--------------------

Release 1.4 of ``ascella_rmi`` takes the place of releases 1.2 and 1.3, and release 2.2 of
``ascella_rmi_b2`` that of releases 2.0 and 2.1. Each keeps its earlier release's lane as it
is and has a top with ECO 3, which mends five faults of the top level (the README lists
them), and a timing stage after it. The figures in this section come from run r33; the
release run r34 rebuilt the same layouts byte for byte.

What stays
~~~~~~~~~~

The outline, the 443 signal pins with their positions, layers and order, the TopMetal2
supply straps and the ten taps are those of release 1.2 (release 1.4) and release 2.0
(release 2.2); so are the lanes, whose GDS, LEF, netlist and timing views the hand-off checks
equal to the earlier release's. The clocks, modes and port budgets are those given above and
in "Derivative B2". The chip floorplanned and connected for release 1.2 or 2.0 takes the new
release in the same place, with the same pins and supply.

What changes
~~~~~~~~~~~~

- The top's cells and netlist. ECO 3 adds cells at the top (212 at release 1.4's, 176 at
  release 2.2's, among them one flop each, ``served``, stitched into a scan chain), removes 21
  and 32 gates, and moves or resizes no old cell. New cells mean new shapes on every layer,
  the front-end layers too, so the chip must take the top's whole GDS, with its lanes, of the
  new release.
- The behaviour at the pins, as the interface now states it: a register request whose
  ``cfg_req`` stays high after its ``cfg_ack`` is not carried out again after a core reset;
  the register port keeps address and write data from the access's start, so ``cfg_rst_n``
  during a held write can only let the write complete or not; a stream that an MBIST stop
  ends in its last handshake, and each of two streams behind a held cell, is counted; the
  TAP updates its instruction and the MBIST run bit on the falling edge of ``tck`` in
  Update-IR and Update-DR, as IEEE 1149.1 has it. A chip whose register master already
  follows the interface needs no change.
- Timing views, parasitics and constraints by mode are written again from the new layouts.
- The scan chains hold one more flop each product (13,106 at release 1.4, 15,598 at release
  2.2), so the patterns of releases 1.3 and 2.1 do not apply: each new release has its own
  pattern set, with its chain file (see "One layout, one pattern set").

Timing and drop
~~~~~~~~~~~~~~~

=========================================  ============  ============  ============  ============
figure                                     release 1.2   release 1.4   release 2.0   release 2.2
=========================================  ============  ============  ============  ============
top setup, sign-off (ns)                   +0.493        +0.286        +0.601        +0.531
top hold, sign-off (ns)                    +0.038        +0.038        +0.057        +0.057
flat setup (ns)                            +0.339        +0.097        +0.409        +0.334
flat hold (ns)                             +0.023        +0.023        +0.024        +0.031
block drop, VDD, 1.25 times workload (%)   0.479         0.479         0.418         0.418
block drop, VSS, 1.25 times workload (%)   0.491         0.492         0.460         0.460
block drop, VDD, shift (%)                 0.106         0.107         0.105         0.105
block drop, VSS, shift (%)                 0.112         0.112         0.115         0.115
=========================================  ============  ============  ============  ============

Release 1.4's flat setup path runs from the result queue's read pointer to ECO 3's count of
a stream that an MBIST stop ends; its flat hold, and release 2.2's, is at an SRAM data input
inside a lane. The chip's share of the drop stays as given for releases 1.2 and 2.0.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3 changes no IDCODE bit: release 1.4 reads ``0x20A51001`` as releases 1.1 to 1.3 do, and
release 2.2 reads ``0x10A52001`` as releases 2.0 and 2.1 do. The hand-off's files and their
digests tell them apart, as for release 1.2; a tester tells them apart only by the patterns'
chain files, which differ.

Hand-off files of releases 1.4 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` hands off the released products: ``make handoff-1.4`` builds release 1.4's
views in ``build/handoff_1.4/`` and ``make handoff-2.2`` release 2.2's in
``build/handoff_2.2/``, each with its work files beside it, starting afresh on every run, and
each its pattern folder (``build/handoff_1.4_patterns/``, ``build/handoff_2.2_patterns/``) as
for releases 1.3 and 2.1. The earlier releases' hand-offs stay available as their own targets,
``make handoff-1.3`` and ``handoff-2.1`` once ``make signoff-patterns-1.3-2.1`` has built their
patterns. The views are the files of
the table in "Hand-off files" (B2's names for release 2.2), made from ECO 3's final layouts and
the earlier release's lane views, and checked against the layouts in the same way. The build
stops unless the top's netlist holds the four lane instances, and, for release 1.4, unless the
lane's LEF and netlist equal release 1.2's.

.. Layout figures of B2, each defined once. Every one changes with a new layout.

.. Runs that the figures come from

.. |layout runs| replace:: the layouts of run r25 (the lane, and the top after its hold
   ECO), with our own checks of them in the same run
.. |layout runs short| replace:: r25

.. Cells and wire, from the sign-off reports (placed_cells, wire_length_*)

.. |top cells| replace:: 14,119
.. |lane cells| replace:: 28,420
.. |block cells| replace:: 127,799
.. |wire m2| replace:: 205
.. |wire m3| replace:: 454
.. |wire m4| replace:: 464
.. |wire m5| replace:: 593
.. |wire tm1| replace:: 318

.. Power and drop, from make final-b2 (the five-tap and shift drop runs and the lane's sign-off)

.. |workload power| replace:: 206.2 mW
.. |lane power| replace:: 43.9 mW
.. |rail current| replace:: 171.8 mA
.. |rail current 125| replace:: 214.7 mA
.. |shift power| replace:: 82.6 mW
.. |top vdd| replace:: 0.311
.. |top vss| replace:: 0.347
.. |lane vdd| replace:: 0.023
.. |lane vss| replace:: 0.021
.. |block vdd| replace:: 0.334
.. |block vss| replace:: 0.368
.. |block vdd 125| replace:: 0.418
.. |block vss 125| replace:: 0.460
.. |chip vdd| replace:: 1.582
.. |chip vss| replace:: 1.540
.. |chip share| replace:: 1.54%
.. |chip share mv| replace:: 18.4 mV
.. |shift vdd| replace:: 0.105%
.. |shift vss| replace:: 0.115%

.. Clock arrival, from the top's sign-off timing (func, then capture and shift)

.. |clk slow mean| replace:: 2.529
.. |clk slow range| replace:: 2.349 to 2.572
.. |clk slow port| replace:: 0.060
.. |clk typ mean| replace:: 1.593
.. |clk typ range| replace:: 1.473 to 1.631
.. |clk typ port| replace:: 0.043
.. |clk fast mean| replace:: 1.042
.. |clk fast range| replace:: 0.968 to 1.088
.. |clk fast port| replace:: 0.045
.. |cfg slow mean| replace:: 1.042
.. |cfg slow range| replace:: 1.034 to 1.062
.. |cfg slow port| replace:: 0.008
.. |cfg typ mean| replace:: 0.651
.. |cfg typ range| replace:: 0.646 to 0.667
.. |cfg typ port| replace:: 0.005
.. |cfg fast mean| replace:: 0.433
.. |cfg fast range| replace:: 0.430 to 0.442
.. |cfg fast port| replace:: 0.004
.. |tck slow mean| replace:: 1.238
.. |tck slow range| replace:: 1.192 to 1.241
.. |tck slow port| replace:: 0.046
.. |tck typ mean| replace:: 0.813
.. |tck typ range| replace:: 0.802 to 0.817
.. |tck typ port| replace:: 0.011
.. |tck fast mean| replace:: 0.563
.. |tck fast range| replace:: 0.558 to 0.568
.. |tck fast port| replace:: 0.005
.. |test slow mean| replace:: 2.529
.. |test typ mean| replace:: 1.593
.. |test fast mean| replace:: 1.042
.. |capture slow port| replace:: 0.060
.. |capture typ port| replace:: 0.043
.. |capture fast port| replace:: 0.046
.. |shift slow port| replace:: 0.086
.. |shift typ port| replace:: 0.057
.. |shift fast port| replace:: 0.046

.. The clk means rounded to 0.01 ns, and 3.40 ns plus the slow one

.. |clk slow short| replace:: 2.53
.. |clk fast short| replace:: 1.04
.. |sample window| replace:: 5.93

.. Flat timing and the hold ECO, from make final-b2 and the top's hold list

.. |flat setup| replace:: +0.409 ns (at ``tdo``, slow corner)
.. |flat hold| replace:: +0.024 ns (at a scan data input of ``u_max_tracker``, fast corner)
.. |flat mean slow| replace:: 2.401
.. |hold count| replace:: 136
.. |hold where| replace:: 128 data inputs of ``u_bus_stage1`` and eight more in ``u_sample_in``
   (two data inputs), ``u_result_out`` (a data and a scan data input) and ``u_max_tracker``
   (four scan data inputs)

.. Hand-off checks, from make handoff-b2

.. |lane arcs| replace:: 264 (254 in flow, 10 in shift)
.. |top arcs| replace:: 960 (874 in flow, 86 in func)
.. |lane view difference| replace:: 0.0025 (``mbist_fail[1]``, early, slow)
.. |top view difference| replace:: 0.0052 (``scan_out[16]``, early, slow)
.. |lane sdc setup| replace:: +0.113 (shift), +1.428 (the other modes)
.. |top sdc setup| replace:: +0.549 (every mode)
.. |lane sdc hold| replace:: +0.054 (every mode)
.. |top sdc hold| replace:: +0.060 (every mode)
