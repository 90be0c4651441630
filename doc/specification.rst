Ascella-RMI specification
=========================

Ascella-RMI is the Doppler back end of the roadside radar processor. It takes one
coherent interval of 1,024 complex samples (32 bursts of 32 frequency steps, 12-bit
I and Q), tests 16 velocity hypotheses against it, and streams out, for each of the
1,024 range-Doppler cells, the largest magnitude found and the hypothesis that gave
it. It is built in IHP SG13G2 with a core clock of 117.6 MHz (8.5 ns) and has two
levels: the top ``ascella_rmi`` and the hardened partition ``rmi_lane``, placed four
times as ``u_lane0`` to ``u_lane3``. The block also carries the chip's 145-bit DDR
read-return bus through two register stages, and has its own production test: 20
balanced scan chains, memory BIST on all 12 SRAMs, and an IEEE 1149.1 TAP.

The ports and registers are in the interface specification. This document gives the
processing, numerics, schedule, resets, test structures, floorplan and clocking.

Data flow
---------

Samples arrive on the ``smp_`` stream in burst-major order: steps 0 to 31 of burst 0,
then burst 1, and so on. Sample number ``n`` (0 to 1,023) of an interval is step
``k = n[4:0]`` of burst ``m = n[9:5]``. The top writes the interval into one of two
input buffers (``u_buf0``, ``u_buf1``) while the other buffer is read for the interval
in flight.

An interval is processed in four passes. In pass ``p`` (0 to 3), lane ``i`` tests
hypothesis ``h = 4p + i``. For each pass the top reads the whole buffer in step-major
order (all 32 bursts of step 0, then step 1) and broadcasts one sample per cycle to
the four lanes at once. The lanes run in lockstep, so they start, finish and deliver
results in the same cycles. The top checks that their result strobes agree.

Inside a lane a pass has three phases:

1. Load. The phase rotator removes the hypothesis's range-velocity coupling, the
   interpolator re-samples slow time for each step, and the results are written into
   bank 0, one point per cycle.
2. Transform. Ten stages of 512 radix-2 butterflies ping-pong between bank 0 and
   bank 1. Stages 1 to 5 form a 32-point slow-time FFT for every step, and stages 6
   to 10 form a 32-point range IFFT for every Doppler bin.
3. Result. Stage 10 writes nothing back. Each of its butterflies gives two cells,
   whose magnitudes leave on the lane's ``mag_`` port.

The top's max tracker picks, for each cell, the largest of the four lanes'
magnitudes, compares it with the running maximum held in ``u_max0`` and ``u_max1``,
and writes the larger back. After pass 3 the top streams the 1,024 cells on the
``res_`` port in cell-address order.

Numerics
--------

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic shift
right (a floor division by a power of two). "Wraps to 16 bits" keeps the low 16 bits
as a two's-complement number. The reference model (``model/``) follows this section
bit for bit.

Samples
~~~~~~~

``smp_i`` and ``smp_q`` are signed 12-bit two's-complement numbers.

Phase rotator
~~~~~~~~~~~~~

Each hypothesis has a 16-bit unsigned phase increment ``inc`` in units of
1/65,536 of a turn. The correction for step ``k`` is the same for all 32 bursts of
that step:

``phase(k) = (k * inc) mod 65536``

A 16-bit phase accumulator is cleared at the start of each pass and advanced by
``inc`` after the 32 samples of each step, so it holds ``phase(k)`` while step ``k``
passes.

The sine and cosine come from a quarter-wave table of 65 entries::

   T[j] = floor(2047 * sin(2 * pi * j / 256) + 0.5),   j = 0 .. 64

With ``a = phase(k)[15:8]``, ``q = a[7:6]`` and ``j = a[5:0]``:

====  ==============  ==============
q     S(a)            C(a)
====  ==============  ==============
0     T[j]            T[64 - j]
1     T[64 - j]       -T[j]
2     -T[j]           -T[64 - j]
3     -T[64 - j]      T[j]
====  ==============  ==============

The rotated sample is the input times ``exp(-j * 2 * pi * a / 256)``::

   ri = (I * C + Q * S + 128) >>> 8
   rq = (Q * C - I * S + 128) >>> 8

Both results fit in 16 bits (their magnitude is at most 32,752), so no saturation is
needed.

Interpolator
~~~~~~~~~~~~

Each step ``k`` has a ratio ``r[k]``, a 16-bit unsigned number in UQ1.15 format
(``0x8000`` is 1.0). The legal range is ``0x7000`` (0.875) to ``0x9000`` (1.125). The
register file clamps every written code into that range, so the lanes only ever see
legal ratios.

Output burst ``m`` of step ``k`` takes position ``m * r[k]`` in the step's rotated
samples ``x[0..31]``::

   pos = m * r[k]                 (21 bits)
   n   = pos >> 15
   f   = (pos >> 7) & 255
   y   = x[31]                                   if n >= 31
   y   = x[n] + (((x[n+1] - x[n]) * f + 128) >>> 8)   otherwise, for I and Q apart

A position at or past burst 31 takes burst 31 alone, so the interpolator never
waits for a sample of the next step. ``y`` lies between ``x[n]`` and ``x[n+1]`` and
fits in 16 bits.

With ratios limited to 0.875 to 1.125, output ``m`` never needs a sample more than
seven bursts older than the newest one received, so the interpolator works from a
short window of the step's samples.

FFT word format and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

A point is a complex number with 16-bit signed I and Q. A 64-bit bank word holds two
points: bits [15:0] and [31:16] are I and Q of the low point, bits [47:32] and
[63:48] those of the high point.

Point ``(k, m)`` has the 10-bit index ``p = {k[4:0], m[4:0]}``. Stage ``s`` pairs the
points that differ only in bit ``b(s)`` of ``p``:

=====  =========  ==============================
stage  b(s)       pairs along
=====  =========  ==============================
1..5   5 - s      burst bits m[4] down to m[0]
6..10  15 - s     step bits k[4] down to k[0]
=====  =========  ==============================

In the layout for stage ``s`` a point's word address is ``p`` with bit ``b(s)``
removed, and ``p[b(s)]`` picks the half. So a stage reads one word per butterfly and
gets both of its inputs. The load writes bank 0 in the layout for stage 1, one point
per cycle through the macro's bit mask. Stage ``s`` reads bank 0 when ``s`` is odd and
bank 1 when it is even, and writes the other bank in the layout for stage ``s + 1``.
Two butterflies whose word addresses differ only in the bit that becomes ``b(s + 1)``
run in successive cycles, and one output of the first is held for a cycle, so each
write carries a pair for the next stage. The corner turn between stage 5 and stage 6
is only this change of pairing bit.

Butterfly
~~~~~~~~~

The butterfly is decimation in frequency. For the pair ``a = X[p0]`` and
``c = X[p1]``, with ``p0[b] = 0`` and ``p1 = p0 + 2^b``, the twiddle exponent is:

- stages 1 to 5: ``e = (p0 mod 2^b) << (4 - b)``
- stages 6 to 10: ``e = ((p0 >> 5) mod 2^(b-5)) << (9 - b)``

``e`` runs from 0 to 15. The twiddle table is::

   TC[e] = floor(32767 * cos(2 * pi * e / 32) + 0.5)
   TS[e] = floor(32767 * sin(2 * pi * e / 32) + 0.5)

Stages 1 to 5 use ``W = TC[e] - j * TS[e]`` (forward transform) and stages 6 to 10
use ``W = TC[e] + j * TS[e]`` (inverse transform, conjugate twiddles). With
``Wr`` and ``Wi`` the real and imaginary parts::

   a'  = (a + c + 1) >>> 1                         for I and Q apart
   d   = (a - c + 1) >>> 1, wrapped to 16 bits      for I and Q apart
   c'.I = (d.I * Wr - d.Q * Wi + 16384) >>> 15, wrapped to 16 bits
   c'.Q = (d.I * Wi + d.Q * Wr + 16384) >>> 15, wrapped to 16 bits

Each stage therefore scales by one half with rounding, and the whole transform by
1/1,024. The multiplies are 16 by 16 bits.

Output cells
~~~~~~~~~~~~

After stage 10, the point at index ``p = {kp, mp}`` holds Doppler bin
``d = bitrev5(mp)`` and range cell ``r = bitrev5(kp)``. Its cell address is
``{d[4:0], r[4:0]}`` (cell = 32 d + r). The two outputs of one stage-10 butterfly
differ only in ``r[4]``: ``a'`` has ``r[4] = 0`` and ``c'`` has ``r[4] = 1``. The lane
presents them together as ``mag_lo`` and ``mag_hi`` with ``mag_cell = {d, r[3:0]}``.

Magnitude
~~~~~~~~~

For a point with components ``I`` and ``Q``::

   mx  = max(|I|, |Q|)
   mn  = min(|I|, |Q|)
   mag = mx + ((3 * mn) >> 3)

This is the alpha-max-plus-beta-min estimate with alpha 1 and beta 3/8, within
about -5% and +7% of the true magnitude. ``|-32768|`` is 32,768, so ``mag`` is at most
45,056 and fits in the 16-bit ``res_mag`` without saturation.

Max tracker
~~~~~~~~~~~

For each cell the four lanes' magnitudes are compared, and the largest wins, with
the lower lane number winning a tie. The winner's hypothesis is ``4p + lane``. In
pass 0 the winner is written to the max table without a compare. In passes 1 to 3 it
replaces the stored entry only if its magnitude is strictly larger, so on equal
magnitudes the lower hypothesis number is kept.

A max-table word holds the magnitude in bits [15:0] and the hypothesis in bits
[19:16]; bits [31:20] are written as zero. Cells with ``r[4] = 0`` live in ``u_max0``
and cells with ``r[4] = 1`` in ``u_max1``, at word address ``{d, r[3:0]}``, so the two
cells of one cycle go to different macros.

Result threshold (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 lets software keep the weak cells off the result stream. The result output
copies THRESHOLD when a stream starts and keeps that copy for the whole stream, so a
write never splits one interval's stream between two thresholds. Each cell is compared
as it leaves the result queue. A cell whose magnitude is below the copy is dropped there
and never enters the skid buffer, so the reads from the max table and the queue work as
in release 1.0 and a stream still takes 1,024 reads. The stream counts the cells that
are taken with ``res_ready``, and at its end the register file copies that count into
DETECTIONS in the same cycle in which INTERVALS counts the interval.

The stream ends with the handshake of cell 1,023, as before. Where cell 1,023 is dropped,
a flag marks the stream's last cell as decided, and the stream ends once the output
register and the skid buffer are both empty. The flag keeps the result clock gate open
and BUSY high until then. With THRESHOLD at 0 no cell is dropped, and the stream is
cycle for cycle that of release 1.0.

An MBIST start stops a stream uncounted, except where the stream ends in the stop's first
cycle, which still holds the output register: its cell 1,023 taken then, or cell 1,023
dropped and every cell that it sent taken by then.

The change was made as an ECO on release 1.0's routed top (ECO 1): 55 registers were
added (THRESHOLD and its per-stream copy, 16 each, DETECTIONS and the stream's count, 11
each, and the flag), and the IDCODE version went from 1 to 2.

Interval framing
----------------

The sample input counts accepted samples from 0. An interval is complete when
``smp_last`` comes with sample 1,023 (the 1,024th). Any other framing is an error:

- ``smp_last`` on an earlier sample: the samples so far are discarded, the framing
  error flag is set, and counting starts again at 0 with the next sample.
- sample 1,023 without ``smp_last``: the interval is discarded, the framing error flag
  is set, and every further sample is accepted and dropped up to and including the
  next ``smp_last``. Counting then starts again at 0.

A discarded interval produces no results. After a core reset the count starts at 0,
so a source that continues in mid-interval gives one framing error and then falls
back into step. An MBIST start also restarts the count at 0, as a core reset does.

Schedule
--------

An interval starts when a buffer holds a complete interval, the lanes are idle, and
the tables are ready (see Table copies). The top then broadcasts pass 0, waits for the
lanes to go idle, broadcasts pass 1, and so on. The buffer is released for new
samples as soon as pass 3 has been broadcast. Pass 0's stage 10 waits, through the
lanes' ``mag_ready``, until the previous interval's result stream has ended: every
cell read from the max tables, every cell that it sends taken with ``res_ready``
(nothing left in the result queue, the skid buffer or the output register), and the
stream counted in INTERVALS. So a slow result consumer delays only that stage, never
corrupts the max table, and each stream is counted on its own. The result stream of
an interval starts after pass 3's last max-table write.

Lanes never stall inside a stage. A stage starts only when everything that it needs
is ready.

Cycle budget for one pass at one butterfly per cycle (the figures measured on the RTL
are in the README):

=================================================  ======
phase                                              cycles
=================================================  ======
load, 1,024 samples plus pipeline fill             1,040
stages 1 to 9, 512 butterflies plus drain each     4,680
stage 10 with magnitudes out                       520
control between phases                             100
total (limit 7,600)                                6,340
=================================================  ======

An interval is four passes, about 25,400 cycles against the limit of 30,400. The
limit holds both for an interval's latency, from the cycle that takes its last sample
to its first ``res_valid`` with THRESHOLD at 0, and for the period of back-to-back
intervals.

The butterfly's read-to-write-back latency is at most 8 cycles: SRAM read (the macro
registers the address), the read-data register beside the macro, two multiply stages,
the add and rounding stage, the re-pairing hold, and the write register. Each stage
drains this pipe before the next starts, since the next stage reads what it writes.

Table copies
------------

The register file holds the master copies of the 16 phase increments and the 32
ratios. Before pass 0 of each interval, the top copies the ratio table into all four
lanes over the ``tbl_`` port, and each lane's four increments (hypotheses ``i``,
``4 + i``, ``8 + i`` and ``12 + i`` for lane ``i``) over its ``hyp_`` port. It drives
neither port at any other time. A copy takes 32 cycles.

A register write to a table, or to ``CTRL``, that arrives during a copy is held, and
acknowledged, after the copy ends. So each interval uses one consistent snapshot of
the tables.

Software that changes several entries sets ``CTRL.LOCK`` first. While ``LOCK`` is
set, intervals start without a copy and keep the lanes' tables from the last copy.
If no copy has been made since the core reset, an interval waits for ``LOCK`` to
clear, and ``STATUS.WAIT_UNLOCK`` shows this. The write that sets ``LOCK`` is
acknowledged only when no copy is running, so after its acknowledge no copy starts
until ``LOCK`` is cleared.

Clocks
------

=======  =======  =======================  ======================================
clock    port     period                   contents
=======  =======  =======================  ======================================
clk      clk      8.5 ns, 40 ns in shift   everything not listed below
cfg_clk  cfg_clk  40 ns                    the register port's front end
tck      tck      50 ns                    the TAP and its data registers
=======  =======  =======================  ======================================

The three clocks are asynchronous to each other. Every crossing is a two-flop
synchronizer on a control signal, with the data that goes with it held stable while
it is sampled:

- register port: ``cfg_req`` into clk, the core's acknowledge into cfg_clk; address,
  write data and read data are held stable by the four-phase handshake. The front end
  loads address and write data only when it starts an access, and keeps them until
  the next one, which waits for the acknowledge to fall, so they never change while
  the core may use them, also after ``cfg_rst_n``;
- MBIST: the run bit from tck into clk, and done, pass and the fail bits from clk
  into tck (the fail bits are stable while done is high);
- resets: ``rst_n`` into cfg_clk (see Resets), and each reset's release in its own
  domain.

With ``test_mode`` at 1 the cfg_clk domain runs on clk through a clock mux, every
clock gate is forced on, and the reset synchronizers are bypassed so that the tester
controls ``rst_n`` directly.

Clock gates (a latch-based gate with a test enable, behind the clock-gate wrapper)
stop the lane's load datapath outside the load phase and its butterfly datapath
outside the transform, and the top's max tracker and result path while no pass is
delivering results and no result stream runs.

Resets
------

Each clock domain has its own active-low reset. Each is asserted asynchronously.

==========  ==========================================  =============================
reset       minimum length                              release
==========  ==========================================  =============================
rst_n       40 clk cycles and 8 cfg_clk cycles, with     two-flop synchronizer on clk;
            both clocks running                          see below for cfg_clk
cfg_rst_n   3 cfg_clk cycles                             two-flop synchronizer on
                                                         cfg_clk
trst_n      50 ns, with ``tms`` at 1 while it rises       none (direct)
==========  ==========================================  =============================

``rst_n`` alone resets the whole core domain: both input buffers are marked empty (an
interval in flight or waiting is lost), the lanes are reset through their own
``rst_n``, which the top drives from its synchronizer, the result stream stops,
``smp_ready`` and ``res_valid`` go low at once, MBIST engines stop with ``done`` low,
and the TAP's copies of the MBIST status are cleared. ``smp_ready`` rises at the third
clk edge after ``rst_n`` rises (at the fourth when ``rst_n`` rises close to an edge).
The max tables are not cleared:
pass 0 of the next interval overwrites every cell before any is streamed. The bus
pipe has no reset, and ``bus_out`` carries ``bus_in`` of two cycles earlier whatever
the resets do.

The register file and the core side of the register port are reset in a fixed
order, so that ``cfg_ack`` only ever changes on a cfg_clk edge:

1. ``rst_n`` is synchronized into cfg_clk by two flops.
2. On the next cfg_clk edge the front end drops ``cfg_ack`` and stops forwarding
   requests, and holds both low while the core is in reset.
3. The front end's hold is synchronized into clk, and only then are the register
   file and the core side of the port reset.

An access acknowledged before step 2 completed before the reset, and the reset then
erases it. Its request, if still high, is not carried out again: the front end keeps a
record that it has been served, which only its fall or ``cfg_rst_n`` clears. An access
requested after step 2 waits until the reset ends and then completes. The minimum
length of ``rst_n`` covers these steps.

``cfg_rst_n`` alone resets the front end only. An access in flight may or may not
complete (the order is free). The core side finishes its handshake by itself within
a few clk cycles, long before ``cfg_rst_n`` has been low for its minimum length, so the
first access after the reset sees the register either with or without that write.
Register contents are kept.

``trst_n`` alone resets the TAP controller directly, without a release synchronizer,
so the controller leaves Test-Logic-Reset on the first rising edge of ``tck`` with
``tms`` at 0, like any other TAP on the same signals. It puts the instruction
register at IDCODE and clears the MBIST run bit. A running MBIST test is not
stopped.

No port accepts a transfer while the logic behind it is in reset: ``smp_ready``,
``res_valid`` and ``cfg_ack`` stay low then.

Memory BIST
-----------

Every macro is tested through its own BIST port with March C-, at one operation per
cycle:

==  =========  ===========
#   order      operations
==  =========  ===========
M0  up         w0
M1  up         r0, w1
M2  up         r1, w0
M3  down       r0, w1
M4  down       r1, w0
M5  up         r0
==  =========  ===========

"0" is a word of all zeros and "1" a word of all ones, with every bit-mask bit set.
Each port takes 10 x 512 = 5,120 operations. A read's data is registered beside the
macro and compared in the next cycle; a mismatch sets that macro's fail bit, which
stays set until the next run.

There is one engine in each lane, which tests ``u_bank0`` and ``u_bank1`` together,
and one in the top. The top engine tests ``u_buf0``, ``u_buf1`` and port A of
``u_max0`` and ``u_max1`` together, then port B of ``u_max0`` and ``u_max1``. All
engines start together, so a run takes about 10,240 cycles plus synchronization,
against the limit of 20,000 core cycles.

Each engine raises a macro's ``BIST_EN`` two cycles before its first operation and
drops it two cycles after its last, so no read or write is issued in the cycle before
or after ``BIST_EN`` changes, as the macro's datasheet requires. The BIST port
registers beside each macro have no reset and hold ``BIST_EN`` for two cycles after
the last access, so the rule also holds when a core reset stops a run.

The run starts when the TAP's MBIST run bit, synchronized into clk, rises. The core's
functional logic then stops: an interval in flight or waiting is lost, both buffers
are marked empty, ``smp_ready`` and ``res_valid`` stay low, and the lanes abort their
pass. The register file keeps its contents. Done and pass are reported only after
every march element has finished on every macro: the top's done is set when its own
engine has finished both runs and all four lanes report ``mbist_done``. Pass is done
with no fail bit set. Functional processing resumes, with empty buffers, when done is
set, and ``smp_ready`` rises on the clk edge after done is set. The lanes keep their
tables from the last copy through a run, so with LOCK set the next interval uses them.

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary-scan register. The instruction
register is 4 bits and captures ``0001``. After Test-Logic-Reset it holds IDCODE.
The instruction and the MBIST run bit are updated on the falling edge of ``tck`` in
Update-IR and Update-DR, so a run starts a fixed number of clk cycles after that edge
whatever the period of ``tck``, and a ``tck`` stopped after it does not lose the bit.

=====  ============  ===========================================================
code   instruction   data register
=====  ============  ===========================================================
0001   IDCODE        32 bits, ``0x20A51001`` (``0x10A51001`` in release 1.0)
1000   MBIST_CTRL    1 bit, the run bit
1001   MBIST_STATUS  14 bits, read only
1111   BYPASS        1 bit
other  BYPASS        1 bit
=====  ============  ===========================================================

The IDCODE fields are version 2 (bits 31:28; 1 in release 1.0), part number ``0x0A51`` (bits 27:12) and
manufacturer code 0 (bits 11:1), with bit 0 at 1. The manufacturer code is to be
replaced with the chip's at integration.

MBIST_STATUS is, from bit 0: done, pass, then one fail bit for each macro:
``u_buf0``, ``u_buf1``, ``u_max0``, ``u_max1``, ``u_lane0/u_bank0``,
``u_lane0/u_bank1``, ``u_lane1/u_bank0`` and so on to ``u_lane3/u_bank1`` (bits 2 to
13). Data registers shift least significant bit first. ``tdo`` changes on the falling
edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

Scan
----

Scan has 20 chains, run by ``scan_en`` at 25 MHz on the clk pin with ``test_mode`` at
1. Each lane has five internal chains of equal length, which enter at the lane's main
pin group near the die's centre and leave at a second pin group near the lane's
north-east corner. After mirroring, that corner lies beside the spine's north band
for ``u_lane0`` and ``u_lane1`` and beside the south band for ``u_lane2`` and
``u_lane3``.

Top chain ``j`` (0 to 19) runs through lane ``j div 5``'s chain ``j mod 5``. It is an
equal share of the centre band's flops, then that lane chain, then an equal share of
the flops of the band beside that lane's exit. The bus flops are in the band shares.
So all 20 chains have the same length and no link crosses the spine's macros. The
TAP's own flops are not scanned, since the TAP is the test access.

A lockup latch sits wherever a chain passes between the top and a lane (the lane's
own at its outputs) and wherever it changes clock domain. Chains are stitched in
placement order with no flop-to-flop link over 200 um. The longest chain is at most
5% above the mean.

The RTL declares the scan ports. Their outputs are tied low in the RTL and the flops
are swapped and stitched in the layout database.

Floorplan
---------

The four lanes sit two by two around a north-south spine: ``u_lane0`` north-west
(R0), ``u_lane1`` north-east (MY), ``u_lane2`` south-west (MX) and ``u_lane3``
south-east (R180). In a lane, ``u_bank0`` lies along the north edge (R0, pins facing
south) and ``u_bank1`` along the south edge (MX, pins facing north), with the engine
between them. The lane's pins are on its east edge near its south-east corner, so
after mirroring all four pin groups face the spine near the die's centre.

From north to south the spine holds the north band (bus stage 2 and ``u_buf0``'s
access registers), ``u_buf0`` (MX, pins north), ``u_max0`` (R0, pins south), the
centre band, ``u_max1`` (MX, pins north), ``u_buf1`` (R0, pins south), and the south
band (bus stage 1 and ``u_buf1``'s access registers). The centre band holds the
broadcast, max tracker, result output, register file, register port, TAP and top
MBIST. The bus enters on the south edge, is registered in the south band, crosses the
spine in one cycle, is registered again in the north band and leaves on the north
edge. To keep the spine's traffic small, the bands mux the buffer's read data down to
one 24-bit sample before sending it to the centre, take 24-bit write data, and make
the bit mask and BIST patterns locally.

Sizes, from the estimates (replaced with measured figures after the first synthesis,
see the run records):

======================  ============================================================
item                    derivation
======================  ============================================================
lane cells with scan    18,000 planned, about 0.31 mm2 of cells
lane core at 53%        (0.31 + 2 x 0.150 macro) / 0.53, about 1.15 mm2,
                        980 x 1,170 um
spine width             784 um macro plus 40 um each side, about 864 um
channels                40 um along the west edge and between the north and south
                        lanes on each side
die                     about 2,870 x 2,400 um (1.2 to 1), about 6.9 mm2
======================  ============================================================

Power: the lane's grid is Metal1 rails, Metal5 straps crossing the macros' Metal4
supply pins, and TopMetal1 straps, which are its supply pins. The top adds Metal1
rails and Metal5 straps in the spine, TopMetal1 straps in the spine and channels, and
TopMetal2 straps across the die that land on the lanes' TopMetal1. TopMetal2 carries
power only. The chip's floorplan puts five taps per rail on TopMetal2, at the die's
centre and at the centre of each quadrant. TopMetal2 lines wider than 5 um keep 5 um
from a neighbour that runs beside them for over 50 um.

The static IR-drop limit of 2% at 1.25 times the heaviest workload is 1.6% at the
workload's own power. The levels' drops add, so it is shared as 1.0% for the top and
0.6% for the lane.

Clock tree: the clk pin is on the west edge beside the middle channel. The trunk
runs to the die's centre, which feeds the four lanes' clock pins and the spine's
tree, balanced against the latency that the lanes' timing views give.

Sizing parameter
----------------

``BUTTERFLIES``, the butterflies per engine, is a parameter of the lane with the
planned value 1, the only value that gives 12 macros. The first synthesis at 8.5 ns
(run r01 in the run records) gave the lane 17,805 cells, 2,609 of them flip-flops,
against the planned 18,000, so ``BUTTERFLIES`` stays at 1 and the planned size
stands. The RTL supports only the value 1. At 2, each bank would become two 256x64
macros and the macro count 20.

The top gave 9,033 cells without its lanes, against the planned 12,000. Every unit of
the top is present, and synthesis kept all 2,606 of its RTL registers (none was
removed as constant or merged):

====================  =========  ==================================================
unit                  registers  what they hold
====================  =========  ==================================================
u_regfile             808        configuration and status registers, ratio tables
u_max_tracker         410        four-way compare pipeline, max-table access
u_result_out          273        result stream and its skid buffer
u_broadcast           163        sample broadcast, pass sequencing, table copies
u_bus_stage1, 2       145 each   the two stages of the 145-bit bus
u_band_north, south   82 each    buffer access, BIST patterns, sample mux
u_buf0, u_buf1,       64 each    registers at the SRAM pins
u_max0, u_max1
u_top_mbist           74         March C- engine of the four top SRAMs
u_tap                 62         TAP controller, IR, IDCODE, MBIST control, status
u_sample_in           52         sample handshake and framing
u_cfg_port            48         register port front end
synchronizers         6          three reset synchronizers
====================  =========  ==================================================

The top is mostly registers and wiring, with little arithmetic, so the planned 12,000
was high. Its planned size is corrected to what the full function needs, 9,033 cells
at synthesis.

Size as placed
--------------

Scan, the clock trees, timing repair and antenna diodes add to the synthesized cells.
Standard cells as placed, with fill and decap left out (run r11):

=======================================  ============  ======
level                                    cells         SRAMs
=======================================  ============  ======
rmi_lane                                 20,098        2
ascella_rmi without its lanes            13,621        4
whole design (four lanes and the top)    94,013        12
ascella_rmi after ECO 1 (release 1.1)    14,152        4
whole design, release 1.1                94,544        12
=======================================  ============  ======

Against the block's size of about 84,000 cells, the whole design has 80,253 cells at
synthesis (four lanes of 17,805 and the top's 9,033) and 94,013 as placed. The top's
count includes 523 antenna diodes beside the lanes' pins. ECO 1 added 728 cells to the
top and removed 198 (run r15), and the ECO'd top has 524 antenna diodes.

RTL freeze
----------

The RTL of both levels is frozen at commit ``52e39ef``, the last RTL change, after
the first full layouts and sign-off runs of both levels. A later RTL change needs a
reason from a sign-off report, a review finding or a failing test, and is made as
an ECO on the frozen layouts.

Derivative B2
-------------

B2 is a second product built from this repository. Each lane's FFT engine runs two
butterflies per cycle, each bank is two RM_IHPSG13_1P_256x64_c2_bm_bist macros side by
side, and the block has 20 SRAMs. Its function at the ports is release 1.1's, with
the result threshold, and for the same inputs and configuration it gives the same
results bit for bit. Only the cycle counts, the memories, the MBIST status, the
IDCODE and the layout differ. Release 1.1 stays as it is and is still built and
signed off by make.

==========  ==================  =================================  ==========================
level       top module          configuration                      instances
==========  ==================  =================================  ==========================
lane B2     ``rmi_lane_b2``     ``signoff/rmi_lane_b2.toml``       ``u_lane0`` to ``u_lane3``
top B2      ``ascella_rmi_b2``  ``signoff/ascella_rmi_b2.toml``    one
==========  ==================  =================================  ==========================

Clocks, resets, modes, port names and the top's pins are release 1.1's. A module
that B2 changes has its own file and a name ending in ``_b2``, and so has every
module that ECO 1 patched (the top, the register file, the result output and the
TAP), so that B2 carries ECO 1's function in ordinary sources. Every other module is
read from release 1.1's file.

B2 memories
~~~~~~~~~~~

=============================================  ===================================  ======
instance                                       macro                                level
=============================================  ===================================  ======
``u_buf0``, ``u_buf1``                         RM_IHPSG13_1P_512x64_c2_bm_bist      top
``u_max0``, ``u_max1``                         RM_IHPSG13_2P_512x32_c2_bm_bist      top
``u_bank0_0``, ``u_bank0_1`` (bank 0),         RM_IHPSG13_1P_256x64_c2_bm_bist      lane
``u_bank1_0``, ``u_bank1_1`` (bank 1)          (784.48 x 118.78 um)
=============================================  ===================================  ======

The lane macros have the wrapper, read-data register, tied ``A_DLY`` and ``B_DLY``
and ``BIST_EN`` sequencing of release 1.1's banks.

B2 bank addressing
~~~~~~~~~~~~~~~~~~

Words keep release 1.1's format and layouts: in the layout with in-word bit ``w``
a word holds the two points that differ only in bit ``w`` of ``p``, and its nine-bit
index ``W`` is ``p`` with bit ``w`` removed. B2 splits the 512 words of a bank over its
two macros:

- the macro is the parity of ``W`` (the XOR of its nine bits): ``u_bankN_0`` for even,
  ``u_bankN_1`` for odd
- the address in the macro is ``W[7:0]``, so the bit left out is ``W[8]``, which the
  parity and the other eight bits give back

The writer and the reader of a layout use the same rule with the layout's own ``w``,
so each word is read where it was written. Two words whose indices differ in exactly
one bit always lie in different macros. The two macros of a bank get their own
addresses, because the two words of a cycle often differ in a bit other than
``W[8]``. Taking one address for both macros (leaving out the bit on which the cycle's
pair differs) would put writer and reader at different addresses in stages 1 to 8.

Stages 1 to 9 take 256 cycles each. In cycle ``c`` of stage ``s``, with ``bs = b(s)``
and ``bn = b(s + 1)``, the base point ``x`` is ``c`` with zeros inserted at bits
``bs`` and ``bn`` (the lower position first). The engine reads:

- word A, ``W(x)`` in layout ``bs``, for butterfly 1 on points ``x`` and ``x + 2^bs``
- word B, ``W(x + 2^bn)`` in layout ``bs``, for butterfly 2 on points ``x + 2^bn`` and
  ``x + 2^bn + 2^bs``

A and B differ only in the bit that ``bn`` becomes, so both macros of the read bank
are read in every cycle. The four outputs are re-paired at once into the two words
of layout ``bn``: word X at ``W(x)`` holds both sums (butterfly 1's low, butterfly 2's
high), and word Y at ``W(x + 2^bs)`` holds both products. X and Y differ only in the
bit that ``bs`` becomes, so both macros of the write bank are written in the same
cycle. For example, in stage 1 (``bs`` = 4, ``bn`` = 3) cycle 0 reads the words of
points {0, 16} and {8, 24} and writes {0, 8} and {16, 24}.

Each butterfly takes the twiddle of its own lower point, so the engine looks up two
twiddles per cycle. The two exponents differ in stages 1 to 4 and 6 to 9, where
``bn`` lies below ``bs`` in the same five-bit field, and are equal in stage 5, whose
next pairing bit lies in the step field.

The corner turn at stage 6 is again only a change of pairing bit, and the parity
rule holds across it. The load writes each point into bank 0 in layout 4, to the
macro that holds its word, through the half-word bit mask, one point per cycle.

The ``mag_`` port and the top's max tracker take two cells per cycle, because each of
the two 2P max macros gives one read and one write per cycle. Stage 10 therefore runs
one butterfly per cycle, 512 cycles, in release 1.1's order and with release 1.1's
outputs, reading one word per cycle from whichever macro of bank 1 holds it.

The memory traffic of a pass is modelled by ``model/b2_traffic.py``: every stage's
reads and writes by macro and address, the load included, through four word arrays.
``make b2-model-check`` compares its magnitudes with the reference model's on random
data and also checks that every cycle reads two macros and writes two, and that each
stage writes every macro address once. ``make b2-model-bad`` runs it on a mapping
with one write address bit inverted and on a mapping with one address per bank, and
passes only when both fail. The same replay with a stuck bit writes the lane bench's
fault vectors ``tests/cases/b2_bad_bank*``.

B2 pipeline and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each butterfly keeps the split multiply (partial products, then a sum stage). With
no re-pairing hold, the read-to-write-back latency is one cycle shorter than release
1.1's and stays within 8 cycles.

Cycle budget for one pass (estimate; the figures measured on the RTL are in the
README):

=================================================  ======
phase                                              cycles
=================================================  ======
load, 1,024 samples plus pipeline fill             1,040
stages 1 to 9, 256 cycles plus drain each          2,376
stage 10 at one butterfly per cycle                520
control between phases                             100
total (limit 5,000)                                4,036
=================================================  ======

An interval is four passes, about 16,200 cycles against the limit of 20,000. The
limit holds both for an interval's latency, from the cycle that takes its last sample
to its first ``res_valid`` with THRESHOLD at 0, and for the period of back-to-back
intervals. The pass limit is release 1.1's 7,600 scaled by 20,000 over 30,400.

B2 memory BIST
~~~~~~~~~~~~~~

The lane's engine runs March C- on its four macros at the same time, 10 x 256 =
2,560 operations, and reports one fail bit per macro on ``mbist_fail[3:0]``. The top's
engine is release 1.1's and still sets the length of a run, about 10,240 cycles plus
synchronization. Done and pass come only after every march element has finished on
all 20 macros. MBIST_STATUS grows to 22 bits: done, pass, then fail bits for
``u_buf0``, ``u_buf1``, ``u_max0``, ``u_max1``, and for each of ``u_lane0`` to
``u_lane3`` in turn its ``u_bank0_0``, ``u_bank0_1``, ``u_bank1_0`` and ``u_bank1_1``
(bits 2 to 21). B2's IDCODE is ``0x10A52001``: version 1 of part number ``0x0A52``,
so that a tester can tell B2 from release 1.x.

B2 sizing
~~~~~~~~~

The first synthesis at 8.5 ns gave the lane B2 24,514 cells, 3,250 of them flip-flops,
against the planned 22,000 (release 1.1's lane had 17,805). One butterfly alone is about
5,000 cells, and the four macros' access registers, the read and write muxes and the
second address path take about 1,650 more. The top B2 gave 9,499 cells without its
lanes, 28 more than release 1.1's ECO'd top for the eight new status bits, against the
planned 12,000, which release 1.0 had already found high. Synthesis kept every RTL
register of both levels but 18 unused top bits of release 1.1's lane modules, as in
release 1.1. The planned sizes are corrected to these counts, about 24,500 cells for the
lane and 9,500 for the top, 107,500 for the whole design at synthesis, well under the
limits' ceilings of 44,000 and 24,000.

B2 floorplan
~~~~~~~~~~~~

In the lane B2 the four macros sit around the engine, each with its pin row facing it:
``u_bank0_0`` on the north edge (R0), ``u_bank0_1`` on the west edge (R90),
``u_bank1_0`` on the south edge (MX) and ``u_bank1_1`` on the east edge (R270). The east
macro starts 20 um above the halo of the lane's main pin group near the south-east
corner and ends 140 um below the north macro, which leaves the north-east corner to
the scan outputs. Pins, halos (20 um), placement density and the start at 53% are
release 1.1's.

We placed the other candidate too, each bank's two macros stacked along the north or
south edge with their pins facing across a 160 um access strip (run r17). The ring
had 23% less wire at global route, no track over capacity where the strip had 1,933
at its strip ends, and scan links under 180 um where the strip had up to 13 over
200 um, because the stacks leave the engine a 465 um band between them. The strip only
saves wire on the bank nets themselves (133 mm against 157 mm), so the ring is B2's
floorplan.

A turned macro's Metal4 supply pins run along the lane's Metal5 straps. The lane's
TopMetal1 straps therefore come every 33.6 um instead of 50.4 um, so that a whole VDD
strap crosses the 38.8 um of VDD next to the signal pins wherever a macro lies, and
reach the pins through a Metal5 landing at each crossing. Every supply pin shape of
every macro is reached, the turned ones through half as many vias on VDD.

The lane B2 core is sized from the netlist at 53%: 1,132.80 x 1,300.32 um, with a die
of 1,153.35 x 1,323.33 um, 1.6% wider and 1.8% taller than the estimate because the
placed cells come to 431,000 um2 against 410,000.

The top B2 keeps release 1.1's structure: the lanes two by two around the spine,
mirrored so that their pins face it near the die's centre, 40 um plain channels, the
pin sides, the bus from south to north in two cycles and five taps per rail on
TopMetal2. Its outline comes from the lane's LEF: 40 + 2 x 1,153.35 + 864.50 =
3,212.16 um wide and 2 x 1,323.33 + 40 = 2,695.14 um high (with the die margins),
1.192 to 1 and 8.657 mm2, against D1's estimate of about 3,175 x 2,640 um. Two things
differ from release 1.1's spine, both for the scan links (run r19). The ring lane's
exit latches sit about 66 um inside its east edge, so the north and south bands are
240 um deep instead of 200. The centre band keeps its 1,000 um, and the extra height
becomes a 192.78 um gap between each input buffer and its max table, so that the links
from the macros' access rows into the centre band stay under 200 um.

B2 crosstalk on reset and control nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A glitch that switching neighbours couple onto a net that ends at an asynchronous reset or
set pin can clear a register at any time, and static timing never sees it. One on a
clock-gate enable, a scan enable, a lane's ``rst_n``, ``scan_en``, ``test_mode`` or
``mbist_start`` pin or an SRAM's ``A_BIST_EN`` or ``B_BIST_EN`` upsets the next capture.
Every such net, and every net of the buffer, inverter, delay-cell and reset-bypass trees
that feed them, is a control net. On each of them the glitch must stay under 0.35 of the
supply, measured from the rail at which the net rests, at both B2 levels.

The kit's Liberty has no noise immunity data, so the bound comes from the kit's cells.
``scripts/noise_immunity.py`` (``make noise-bound``) takes every cell type that B2 uses on
these pins, with the buffers and inverters ahead of them, from the kit's transistor
netlists into ngspice with the kit's models. The pin moves by a DC sweep from its quiet
rail in steps of 1/250 of the supply, while the other inputs take every combination of
levels and the storage nodes start from each state that the cell can hold. A cell's
figure is the excursion at which its output or a storage node first moves by 0.1 of the
supply. A sweep that jumps is released again at that point from the state just before it,
so that a jump of the solver alone does not count. The sweeps run at the three sign-off
corners and at both skewed process corners at each end of supply and temperature.

The smallest figure is 0.396 of the supply, on ``RESET_B`` of the scan flip-flops at the
skewed corner with slow NMOS and fast PMOS (1.08 V, 125 C): with the clock low, the master
latch's storage node follows the NAND of data and reset as the reset pin sags. Rounded down
to 0.05, the bound is 0.35 of the supply, 0.046 under it. The sweep is static, so the bound
holds for a glitch of any width. A coupled glitch is short and the cell's own delay filters
it further, so the bound is conservative.

==================  ===========  =====  =====  =======  =====  ==========  ==========
cell (sg13g2\_)     pin          quiet  slow   typical  fast   skewed,     skewed,
                                                                1.08 V      1.32 V
==================  ===========  =====  =====  =======  =====  ==========  ==========
sdfrbpq_1, _2       ``RESET_B``  high   0.452  0.452    0.437  **0.396**   0.429
dfrbpq_1, _2        ``RESET_B``  high   0.452  0.452    0.437  0.396       0.429
dllrq_1             ``RESET_B``  high   0.466  0.468    0.460  0.422       0.445
sdfrbpq_1, _2       ``SCE``      low    0.500  0.496    0.496  0.468       0.472
slgcp_1             ``GATE``     low    0.468  0.464    0.456  0.421       0.442
slgcp_1             ``SCE``      low    0.472  0.470    0.462  0.427       0.448
buf_1, _2           ``A``        high   0.489  0.490    0.489  0.456       0.468
buf_4               ``A``        high   0.477  0.476    0.472  0.437       0.453
buf_8, _16          ``A``        high   0.492  0.492    0.492  0.458       0.469
buffers             ``A``        low    0.501  0.501    0.504  0.473       0.480
inv_1 to _16        ``A``        high   0.463  0.464    0.459  0.421       0.442
inv_1 to _16        ``A``        low    0.472  0.472    0.469  0.433       0.451
==================  ===========  =====  =====  =======  =====  ==========  ==========

The skewed columns give the lower of the two skews. ``make noise-bound`` writes the full
table from the final layouts and fails if its figure falls under the check's bound.

What a net can move by is judged three ways. The router's own estimate is read on each
final layout (``tools/router_noise.tcl``), which names its worst nets one by one. Every
control net also gets two upper bounds from the extraction: charge sharing (coupling over
total capacitance with the pins), which leaves out the driver that holds the net, and
Devgan's bound, the sum over the coupling capacitors of the resistance back to the
holding driver times the capacitance over the aggressor's edge. The driver's resistance is
the slope of its delay against load at the net's load at the slow corner, and each
aggressor's edge its driver's fastest output transition at the fast corner with its own
load. Input ports are held and driven by the constraints' driving cell (``sg13g2_buf_4``).
Both are upper bounds of the same peak, so the smaller one is too. A net's figure is the
larger of that and the router's estimate, taken over sign-off's extraction and the flow's
own, which keeps small couplings that sign-off folds into ground.
``scripts/check_control_noise.py`` (``make final-noise-b2``) lists every control net with
its figures and fails above the bound. Since run r27 a routed layout is judged by the rule in
"Crosstalk on a routed layout" below instead, in which the router's estimate no longer counts.

The first B2 layouts (run r20) missed the bound badly. The router named four trunks from the west
pins to the spine, about 1.2 mm of unbuffered wire through the west middle channel, at 0.71
to 0.77 of the supply (``net3018`` into the reset of ``u_tap``'s ``tdo`` register among
them), and the extracted bounds put 14 nets of the top and 21 of the lane over 0.35. We
mended them at their cause, net by net, before global routing at both levels
(``flow/control_nets.tcl``):

- Every control net whose loads lie beyond 400 um of its driver gets an ``sg13g2_buf_16``
  repeater at each 400 um towards them. Repeaters that fall into the middle channels, which
  are closed to cells, are put on free sites of the rows there and the channel is opened at
  their columns alone. Shorter steps of weaker buffers cost the scan enable and
  ``test_mode`` paths up to 0.9 ns at the slow corner.
- The driver of every control net over 20 um is at least four times the least strength
  (``_1`` and ``_2`` buffers and inverters become ``_4``), so that it pulls a coupled net
  back quickly. At the top, a net over 200 um gets the strongest buffer or inverter
  (``_16``), or an ``sg13g2_buf_16`` right at its driver where that is a register or a
  gate. The first release attempt showed the need: two MBIST enables of the top, one
  511 um from a register to both max tables, came out at 0.48 and 0.38 of the supply.
- Every control net over 20 um keeps three times the minimum spacing on every layer
  (``flow/control_space.tcl``, applied again before detailed routing to the nets that the
  repairs made). The global router drops the rule on a few nets in the full middle channels.

The rest of the design keeps the stock repair. Run r24 has the figures before and after. Release 1.1's layouts are not changed:
their figures are on record there, and the nets over the bound are a known weakness of
release 1.1 for a later metal-only ECO.

B2 RTL freeze
~~~~~~~~~~~~~

B2's RTL is frozen at commit ``9ca8dce``, the last change to its sources, after the
first full layouts and sign-off runs of both B2 levels (runs r18 and r20). Neither
called for an RTL change. The one path that missed at placement, the lane MBIST's
single data register driving the BIST data pins of all four macros, met after the
clock tree's repair (+3.11 ns routed), and the top's flat hold on the bus inputs was
mended by a hold ECO on the routed layout. A later change to B2's RTL needs a reason
from a sign-off report, a review finding or a failing test.

At the freeze the lane B2's die is 1,153.35 x 1,323.33 um (1,526,263 um2, 55.5% of its
core routed, from 53% at the start) and the top B2's is 3,212.16 x 2,695.14 um
(8,657,221 um2, 80.8% of its core with the lanes and macros). These outlines join B2's
limits as goals on the die area.

Crosstalk on a routed layout
----------------------------

Every routed layout is judged by one rule, release 2.0's and release 1.2's levels
included. The control nets and the bound are those of "B2 crosstalk on reset and control
nets", and the routed extraction alone judges a net. From an extraction with coupling
capacitors each control net gets the two upper bounds of that section, charge sharing
(coupling over total capacitance with the pins) and Devgan's driven bound. Charge sharing
leaves out the driver that holds the net, so it is the ceiling for the routed net, and the
smaller of the two is the net's figure on that extraction. The figure that is judged is the
worse of two extractions, sign-off's at the slow corner and the flow's own.

The router's two estimates are listed beside each net and are not judged. One comes from
placement parasitics, the other from the routed layout's own extraction with couplings.
``scripts/check_routed_noise.py`` applies the rule. ``make routed-noise`` runs it on release
2.0's levels and ``make routed-noise-1.2`` on release 1.2's, and both fail on a net over the
bound. ``make routed-noise-1.1`` lists release 1.1's nets without judging them, because those
layouts stay as released.

We took this rule after a trial on release 1.1's ECO'd top, in which one trunk from the west
pins was shielded (run r27). The router's estimate from placement parasitics cannot see a
change of metal, so it named the same four trunks at 0.72 to 0.74 before and after the shields.
Its estimate from the routed extraction is made only after its own repair has changed
thousands of nets. Before the shields it missed the trunk, whose coupling was 0.87 of its
capacitance, and after them it named the trunk at 0.66, although its own coupling report
bounds the glitch at 0.10 by charge sharing. The extracted bounds follow the wiring (0.665
before the shields, 0.051 after them), so they judge.

The bound stays 0.35 of the supply. ``make noise-bound`` now sweeps release 1.1's receiving
cells as well as release 2.0's, since release 1.2 keeps release 1.1's cells, and it gives the
same bound. The smallest excursion is again 0.396 of the supply, on ``RESET_B`` of
``sg13g2_sdfrbpq_1`` at the skewed corner with slow NMOS and fast PMOS (1.08 V, 125 C).

At a lane level, an input port net is held by the top's driver through the top's wire up to
the lane's pin. ``scripts/lane_port_hold.py`` reads that resistance from the top's routed
layout and extraction and takes the worst of the four lanes for each port. Before, the
constraints' driving cell (``sg13g2_buf_4``) alone was taken, which understates the driven
bound behind a long unbuffered trunk of the top. Run r27 lists the holding resistances of
both tops. Input ports of a top still take the constraints' driving cell.

The rule leaves two things out:

- At a lane level the port net carries the lane's own couplings only. The coupling along the
  top's trunk up to the lane's pin is not added to it, and the top's check judges that trunk
  as a net of its own.
- The router's repair changes many nets before it estimates from the routed extraction (3,812
  at release 1.1's ECO'd top), so that figure is of a repaired netlist and not of the layout
  as built. This is one more reason why it is only listed.

Release 1.2: metal-only ECO 2
-----------------------------

Release 1.2 is the successor of release 1.1, the 12-SRAM product, with a second ECO that
brings its reset and control nets under the crosstalk bound of 0.35 of the supply. Release
1.1's base layers are taken as taped out, so ECO 2 works in the metal layers alone. It changes
no function and no cell, and release 2.0 is not touched.

====================  ===================================  =============================  ============================
level                 configuration                        starts from                    routes on
====================  ===================================  =============================  ============================
``rmi_lane-eco2``     ``signoff/rmi_lane_eco2.toml``,      release 1.1's routed lane      Metal1 to Metal5, supply
                      with ``rmi_lane``'s limits                                          grid on Metal5 and TopMetal1
``ascella_rmi-eco2``  ``signoff/ascella_rmi_eco2.toml``,   release 1.1's ECO'd top, with  Metal1 to TopMetal1,
                      with ``ascella_rmi``'s limits        four ``rmi_lane-eco2`` lanes   TopMetal2 for supply only
====================  ===================================  =============================  ============================

Clocks, modes, ports, pins, pin order, outline, taps, scan chains and the IDCODE are release
1.1's. The IDCODE stays ``0x20A51001`` because its bits are logic gates, not ties that a metal
change could set, so a tester cannot tell release 1.2 from release 1.1 by reading it. Only the
release records tell them apart.

ECO 2 may change wires, vias and supply metal on the routing layers of each level. Every
cell with its master, place and orientation, every fill and decap cell, every connection, the
pins and their order, the outline and the clock tree stay release 1.1's, and so does the
wiring of every net that is not on the ECO's list. The ``[frozen]`` table of each
configuration holds the cells, connections and pins against release 1.1's final DEF of the
level:

=====================================  ==========================================================
item                                   rule
=====================================  ==========================================================
``keep``                               ``netlist``, ``base_layers``, ``pins``, ``pin_order``,
                                       ``outline`` and ``clock_tree``
cells added, removed, resized, moved   0 each (goals)
``nets_rerouted``                      at most the length of the net list, 14 in the lane and 30
                                       at the top
=====================================  ==========================================================

Without new cells no driver can be made stronger, so ECO 2 lowers each listed net's coupling
against the rest of its capacitance. Every listed net gets supply shields on the free tracks
beside it. A shield is joined to the grid by a short stub to the via stack of a TopMetal1
strap, or by a via stack down to a Metal1 rail. Where a net's neighbouring tracks are taken,
the net is first routed again with a spacing rule that keeps one track free on each side
(0.76 um on Metal2 and Metal4, 0.64 um on Metal3 and Metal5), and every other net is held as
fixed wiring meanwhile. Since no cell may be added, an antenna is mended by a change of layer
and a hold miss by a detour, never by a diode or a delay cell.

The nets are listed in ``flow/eco2/rmi_lane_nets.txt`` and ``flow/eco2/ascella_rmi_nets.txt``.
They are every reset and control net whose figure was over 0.30 of the supply at release 1.1,
0.05 below the bound, and at the top also the trunk ``net5510``, which the router
had named at 0.74. A net marked ``reroute`` is routed again before it is shielded.

Setup and hold stay non-negative at both levels and flat, in every mode at every corner.
Release 1.1's flat hold is +0.007 ns, so nets on hold paths that the ECO reroutes must be
watched. IR drop, current density and TopMetal2 spacing are checked again on the new supply
metal.

A per-layer XOR of each level's GDS against release 1.1's lists the mask layers that differ.
The front-end layers (well, active, implants, poly, contact) must not differ, and the lane cell
inside release 1.2's top must equal ``rmi_lane-eco2``'s own GDS on every layer. Release 1.2's
lane views (GDS, LEF, Liberty by corner, SPEF) are built into a folder of their own
(``build/flow/views/rmi_lane_eco2``), and the top's build records their SHA-256 in
``lane_views.sha256`` beside its results, so that a top merged with release 1.1's lane can be
found. For the ECO's results, see run r28.

Releases 1.3 and 2.1: production scan patterns
-----------------------------------------------

Releases 1.2 and 2.0 have scan chains and a shift test, but no patterns that test the
logic. Releases 1.3 and 2.1 add single stuck-at scan patterns, with their fault lists and
coverage, made by the project's own pattern generator. Their layouts, netlists, chain files
and sign-off are those of releases 1.2 and 2.0, and no cell changes, so the patterns test
the design as it was signed off. No new sign-off level is made.

=======  =====================================================  ======  =======  ==========  =====
release  layouts and netlists                                   chains  longest  scan flops  SRAMs
=======  =====================================================  ======  =======  ==========  =====
1.3      release 1.2, ``ascella_rmi-eco2`` with four            20      681      13,105      12
         ``rmi_lane-eco2``
2.1      release 2.0, ``ascella_rmi_b2`` with four              20      789      15,597      20
         ``rmi_lane_b2``
=======  =====================================================  ======  =======  ==========  =====

Patterns are made for the flat product, which is the top's final netlist with the four
lanes' final netlists bound in. They load and unload the 20 top chains in the order of the
chain file that the release's hand-off carries (``ascella_rmi.chains`` for release 1.3 and
``ascella_rmi_b2.chains`` for release 2.1). The tester model of each product is in
``patterns/release-1.3.tester`` and ``patterns/release-2.1.tester``.

Tester model
~~~~~~~~~~~~

The tester keeps the block in test mode and the TAP in reset for the whole test. Per
pattern it drives the scan pins, the clock and the two core-side resets. The functional
inputs belong to the chip's other logic, so the patterns take them as unknown, and only the
scan outputs are observed.

==========================  ==============================================================
ports                       in the scan test
==========================  ==============================================================
``test_mode``               held at 1
``trst_n``                  held at 0, which keeps the TAP's flops in reset
``tms``                     held at 1
``tck``, ``tdi``            held at 0
``cfg_clk``                 held at 0 (in test mode the register port's domain runs on clk)
``scan_in[19:0]``           load data in shift, 0 in capture
``scan_en``                 1 in shift, 0 in capture
``clk``                     one pulse per shift cycle and one per capture
``rst_n``, ``cfg_rst_n``    1 in shift and capture, pulsed low with the clock stopped in the
                            setup and in reset patterns
functional inputs           ``smp_valid``, ``smp_last``, ``smp_i``, ``smp_q``, ``res_ready``,
                            ``bus_in``, ``cfg_req``, ``cfg_we``, ``cfg_addr`` and
                            ``cfg_wdata``, unknown (X) in every cycle
``scan_out[19:0]``          observed
other outputs               not observed
==========================  ==============================================================

The SRAMs' contents are unknown at the start of every pattern. A non-scan flop that no held
input keeps in reset is unknown at the start of every capture pattern. Nothing in a pattern
relies on state that the pattern did not load or write itself.

A fault that only the functional ports can reach is counted in its own class (UO) under the
port group through which a test would reach it:

=================  =====================================================================
group              ports
=================  =====================================================================
``samples``        ``smp_valid``, ``smp_last``, ``smp_i``, ``smp_q``, ``smp_ready``
``results``        ``res_ready``, ``res_valid``, ``res_cell``, ``res_hyp``, ``res_mag``
``bus``            ``bus_in``, ``bus_out``
``register_port``  ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
                   ``cfg_rdata``
``tap``            ``tdo``
=================  =====================================================================

Protocol
~~~~~~~~

The test begins with a setup that pulses ``rst_n`` and ``cfg_rst_n`` low with the clock
stopped, so every flop that those resets clear holds 0 when the chain test starts. Each
pattern is then one load_unload, which shifts all 20 chains at 40 ns per clock with
``scan_en`` at 1, followed by the pattern's event. A load_unload shifts as many clocks as the
product's longest chain has flops, and it unloads the previous pattern's response while it
loads the next pattern. A last load_unload unloads the last pattern. The captures run at the
capture mode's 8.5 ns, and the first capture edge follows the last shift edge by more than a
shift period, so the stuck-at patterns do not depend on the capture timing. The production
test notes give the waveforms and the format of the scan strings.

The patterns come in four kinds, in this order:

=====  ===============  ==================================================================
order  kind             event between load and unload
=====  ===============  ==================================================================
1      chain test       none (pattern 0 loads the flush ``0011`` repeated and expects it
                        back)
2      reset            one pulse of ``rst_n`` or ``cfg_rst_n`` with the clock stopped
3      single capture   one capture pulse
4      multi capture    three capture pulses through an SRAM's functional port
=====  ===============  ==================================================================

There are two reset patterns per reset port, one with every flop loaded with 1 and one
with a random load. In a multi-capture pattern the first pulse writes a word into an SRAM
through its functional port with the macro's BIST enable low, the second reads the same
word, and the third captures the read data into the read-data register beside the macro.
These patterns reach the macros' functional address, data, bit-mask and enable pins, which
neither a single capture nor the memory BIST (which uses the BIST port) can test.

Fault model
~~~~~~~~~~~

The faults are single stuck-at 0 and stuck-at 1 on these pins of the flat netlist:

========  ===============================================================================
kind      fault sites
========  ===============================================================================
out       the output pin of every logic cell
in        every input pin of every logic cell, as a branch of its net
scan      every pin of every scan flop (``D``, ``SCD``, ``SCE``, ``RESET_B``, ``CLK``, ``Q``)
seq       every pin of every non-scan flop, lockup latch and clock gate
macro     every pin of every SRAM
port      every top-level port
========  ===============================================================================

Cells without an output function in the Liberty (fill, decap, tap cells and antenna
diodes) are physical only. They have no fault sites, and the coverage report counts them.

Every cell is modelled from the kit's Liberty. A scan flop takes its function from the
``ff`` group, with the next state ``SCE ? SCD : D`` and an asynchronous clear from
``RESET_B``, so its scan mux and reset pins are fault sites like any other. Its ``SCD`` is
wired to the previous element of its chain, through the lockup latch where there is one.
The clock gate (``sg13g2_slgcp_1``) is modelled from its Liberty state table as a latch that
is open while ``CLK`` is low.

An SRAM is modelled from its pins between the pulses of a multi-capture pattern. The pin
names below are port A's, and port B of the two-port macros works the same way. The read
data after the second pulse is known only where the first pulse wrote the same address,
with every bit of ``A_ADDR`` known and equal in both pulses, ``A_MEN`` and ``A_WEN`` at 1
and the bit's ``A_BM`` at 1, and where the second pulse reads (``A_MEN`` and ``A_REN`` at 1)
without writing. Where ``A_BIST_EN`` is 1 the BIST pins take the functional port's place.
Any other read data is unknown.

Faults are listed uncollapsed, one line per fault. The collapsed count merges faults that
are equivalent within one cell, which are those on the inputs and the output of an AND, OR,
NAND, NOR, buffer or inverter (an input of an AND stuck at 0 and its output stuck at 0, for
example).

Classes and coverage
~~~~~~~~~~~~~~~~~~~~

Every fault ends in one class. The rules are tried in the order of the table, and the
first that holds gives the class. The last column is the detail that the fault list gives.

=====  ==========================================================  ========================
class  decided by                                                  detail
=====  ==========================================================  ========================
DT     fault simulation of the chain test or of a capture          the first detecting
       pattern gives a known good value against the opposite at    pattern (``p17``)
       ``scan_out`` or at an unloaded scan cell
PT     the same simulation gives X in the faulty machine where     the pattern
       the good value is known (not counted as detected)
TI     under the tester model's constants and the tie cells the    the constant
       site is constant at the stuck value                         (``test_mode=1``) or
                                                                   ``tie``
BL     every path from the site to a scan flop, a ``scan_out``,    the blocking constant,
       an SRAM pin or a functional output is blocked by a          or ``unconnected``
       constant controlling value, or the site drives nothing
RE     a complete search finds no test under the tester model,     ``no-test``
       and a complete relaxed search finds none either
UO     the relaxed search finds a test, and the same search with   the port group
       only the functional ports kept X and unobserved finds none
AU     anything else that the search leaves, because a test needs  ``sram NAME``,
       SRAM contents or non-scan state that the pattern kinds      ``xsource NAME``,
       cannot give, or a search hit its limit                      ``limit``, ``shift``
ND     a clock-network fault that the chain test does not detect   ``clock-network``
=====  ==========================================================  ========================

The search is PODEM with a backtrack limit of 100 per search, run for the faults that
simulation has not credited. The relaxed search frees the functional inputs, the SRAM read
data and the non-scan flops, and observes the functional outputs, the SRAM pins and the
non-scan flops. An RE fault is therefore redundant with the test-mode constants held, not
in functional operation.

A fault in the shift logic whose capture searches find no test is AU with the reason
``shift``, because a capture search proves nothing about the shift. A fault in the clock
network is simulated in the shift only, and no search is made for it.

A fault is credited only by fault simulation, of a capture pattern or of the chain test's
shift, and never by a rule. A test that the search finds is credited only if the fault
simulation of the pattern that holds it confirms the detection. Otherwise the fault stays
AU. The chain test is simulated shift by shift, with up to 64 faults per machine word. A
fault that leaves one scan flop holding its power-up value (a stuck clock pin, for example)
shows X at that flop in three-valued simulation. Such a fault is simulated twice more, with
that flop's power-up value at 0 and at 1 and everything else unknown, and is credited only
if both runs detect it.

Two figures are reported, each uncollapsed and collapsed::

   test coverage  = DT / (all - TI - BL - RE)
   fault coverage = DT / all

PT, UO, AU and ND stay in the denominator of the test coverage. The target is a test
coverage of at least 95%, uncollapsed, for each product. If a product stays under it after
three different, well-founded attempts, its figure is listed with the classes that limit it
and the design change that would lift it in a later release.

Pattern generator
~~~~~~~~~~~~~~~~~

The generator has a front end in Python, ``atpg/generate.py``, which reads the Verilog
netlists, the Liberty files, the chain file and the tester model, and an engine in C++,
``atpg/engine.cpp``. ``make atpg-engine`` compiles the engine with ``-O2 -std=c++17`` and no
host-specific flag. It works as follows:

- Each capture pattern is unrolled into one combinational graph, with one frame per clock
  pulse and the SRAM model between frames.
- Simulation is three-valued, with 64 patterns per machine word for the captures
  (event-driven per fault) and 64 faults per word for the chain test.
- Random single-capture patterns are simulated in blocks of 64 until a block detects fewer
  than 64 new faults.
- Deterministic tests are searched in batches of 256 faults per thread. Their cubes are
  merged in fault order into patterns (dynamic compaction), and the open bits are filled
  from a random generator seeded per pattern.
- Fault simulation in reverse order drops the patterns that detect nothing new (static
  compaction), and a last forward simulation gives each fault its first detecting pattern.

The runs use 8 threads and seed 1, and a rerun gives the same files byte for byte (``make
patterns-rerun-release-1.3`` and ``make patterns-rerun-release-2.1`` check this). ``make
atpg-cases`` runs the generator in CI on three small circuits of the project's own in
``atpg/tests``, in which every class but ND occurs and the expected class of each fault is
written down beside the circuit.

``make patterns-release-1.3`` and ``make patterns-release-2.1`` write four files into
``patterns/<product>/`` in the build:

=================  ========================================================================
file               contents
=================  ========================================================================
``patterns.stil``  the patterns for the tester, in STIL (IEEE 1450)
``patterns.txt``   the same patterns as a plain table, for the parallel-load runs
``faults.txt``     one line per uncollapsed fault, with its class, stuck value, pin kind,
                   site and detail
``coverage.txt``   the classes, both coverage figures, the classes by pin kind, the UO
                   port groups, the SRAM pins by macro, the reasons, the patterns by kind,
                   the shift clocks and the test time at 25 MHz
=================  ========================================================================

Checks
~~~~~~

The patterns are checked on the final netlists with the project's simulator:

- Every pattern is simulated with the scan cells loaded directly from the plain table, with
  its captures, and every expected bit is compared (X is not compared).
- The chain test and the first 16 and last 16 patterns are applied serially through the
  chains at zero delay, cycle by cycle from the STIL file, with its procedures, waveform
  tables and scan strings (``make pattern-serial-release-1.3`` and ``-2.1``). The chain test
  and 8 patterns are applied the same way with routed timing at the slow and fast corners
  (``make pattern-timed-release-1.3`` and ``-2.1``). A separate check reads the STIL file
  and the plain table and fails on any difference between them.
- Fault injection checks the credit (``make pattern-inject-release-1.3`` and ``-2.1``).
  Faults are injected on their own pin by an edited netlist, never by forcing a net, since a
  forced input branch becomes its stem. Each sampled DT fault is simulated up to its
  detecting pattern and must make a compare fail with the opposite value. A DT fault that
  the chain test credits through the power-up rule above shows only unknown values in a
  four-state run, since the scan cell that keeps its power-up value starts unknown; its chain
  test is then run twice more, alone, with that one scan cell started at 0 and at 1 and
  everything else unknown, and both runs must fail a compare. A TI, BL, UO, RE or AU fault
  that a pattern catches with the opposite value is a generator error. TI, BL and RE faults
  leave the denominator, so an unknown value at a compare fails the check for them too; an
  UO or AU fault that leaves unknown values only is listed (the class PT would fit it and
  counts the same). A sampled PT fault is listed when a pattern catches it, which only
  understates the coverage.

The injection sample is drawn with a fixed seed and stratified by class and by pin kind, so
that the TI, BL, UO, RE and AU faults, which leave the denominator or stay undetected, are
sampled as well as the DT faults. The DT part holds at least 200 faults, and enough that no
miss in it bounds the rate of miscredited faults under the margin to the target at 95%
confidence. With ``TC`` the reported test coverage in percent, its size ``n`` must meet::

   n >= 3 / m,   m = (TC - 95) / TC

These bad inputs must each fail: one expected bit flipped, one chain's scan string reversed
in the STIL file, two adjacent flops of one chain swapped in the product's chain file, and a
netlist with a detected fault injected.
