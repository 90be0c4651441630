Ascella-RMI interface
=====================

This is what the block's users see at its ports and registers: the top
``ascella_rmi``, the partition ``rmi_lane``, the register map and the TAP. Numerics,
schedule and resets are in the specification.

Top ports
---------

All ports are synchronous to the clock named in the table. A valid/ready stream
transfers a word in each cycle in which both are high; the sender holds its word
stable while valid is high and ready is low.

=================  ====  =====  =======  ==================================================
port               dir   width  clock    use
=================  ====  =====  =======  ==================================================
clk                in    1      ..       core clock, 8.5 ns; 40 ns in scan shift
rst_n              in    1      async    core reset, active low
smp_valid          in    1      clk      sample valid
smp_ready          out   1      clk      the block takes the sample
smp_i, smp_q       in    12     clk      sample, signed
smp_last           in    1      clk      last sample of an interval
res_valid          out   1      clk      result valid
res_ready          in    1      clk      the consumer takes the result
res_mag            out   16     clk      largest magnitude of the cell
res_hyp            out   4      clk      hypothesis that gave it
res_cell           out   10     clk      cell address {doppler[4:0], range[4:0]}
cfg_clk            in    1      ..       register port clock, 40 ns
cfg_rst_n          in    1      async    register port reset, active low
cfg_req            in    1      cfg_clk  access request (four-phase)
cfg_we             in    1      cfg_clk  1 for a write
cfg_addr           in    8      cfg_clk  register address
cfg_wdata          in    16     cfg_clk  write data
cfg_ack            out   1      cfg_clk  access done (four-phase)
cfg_rdata          out   16     cfg_clk  read data, valid while cfg_ack is high
tck                in    1      ..       TAP clock, 50 ns
tms, tdi           in    1      tck      TAP mode select and data in
tdo                out   1      tck      TAP data out, changes on the falling edge
trst_n             in    1      async    TAP reset, active low
scan_in            in    20     clk      scan chain inputs
scan_out           out   20     clk      scan chain outputs
scan_en            in    1      clk      scan shift enable
test_mode          in    1      static   1 in scan shift and capture
bus_in             in    145    clk      DDR read-return bus from the south
bus_out            out   145    clk      ``bus_in`` of two cycles earlier, to the north
=================  ====  =====  =======  ==================================================

Sample stream
~~~~~~~~~~~~~

Samples are taken in burst-major order (see the specification's framing rules).
``smp_ready`` is low while the core is in reset, while MBIST runs, and while both
buffers hold intervals that are not yet released (one waiting, one in processing).
A dropped sample of a discarded interval is still taken with ``smp_ready`` high.

Result stream
~~~~~~~~~~~~~

After each interval the block sends its results in cell-address order, 0 to 1,023.
Revision 1 (release 1.0) sends all 1,024 cells. Revision 2 (release 1.1) sends only
the cells whose largest magnitude is at least THRESHOLD, so with THRESHOLD at 0 (its
reset value) it sends all 1,024, exactly as revision 1 does. A cell that is not sent
leaves no gap in time: the next cell that passes follows as soon as it is read.
``res_ready`` may be held low for any time. While the stream has not ended, the next
interval's samples are still taken and its pass 0 runs up to its last stage, which
waits; processing then continues, so each stream ends and is counted on its own.
``res_valid`` is low while the core is in reset and while MBIST runs.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on cfg_clk. The master sets ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``; the block performs the access
and raises ``cfg_ack``; the master lowers ``cfg_req``; the block lowers ``cfg_ack``.
The master holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable from raising
``cfg_req`` until ``cfg_ack`` is high, and may start the next access once ``cfg_ack``
is low. ``cfg_rdata`` is valid and stable while ``cfg_ack`` is high. An access takes
about six cfg_clk cycles. One request is one access: a ``cfg_req`` that stays high after
its ``cfg_ack``, even through a core reset, starts no second access until it has
fallen.

Bus pipe
~~~~~~~~

``bus_out`` equals ``bus_in`` of exactly two clk cycles earlier, in every mode but
scan shift and capture, whatever the resets do. The two stages have no reset.

Registers
---------

Addresses are 8 bits and data 16 bits. An address not listed reads 0, and a write to
it is ignored; both are acknowledged.

=========  ============  ======  ========  =============================================
address    name          access  reset     contents
=========  ============  ======  ========  =============================================
0x00       ID            R       0x0A51    part number
0x01       CTRL          RW      0x0000    bit 0 LOCK: intervals start without a table
                                           copy; bits 15 to 1 read 0, and writes to
                                           them are ignored
0x02       STATUS        R/W1C   0x0000    see below
0x03       INTERVALS     R       0x0000    intervals whose result stream has finished,
                                           a 16-bit count, so 65,535 is followed by 0
0x04       THRESHOLD     RW      0x0000    revision 2: smallest largest-magnitude that a
                                           cell needs to be sent
0x05       DETECTIONS    R       0x0000    revision 2: cells sent in the last interval
                                           whose result stream has finished, 0 to 1,024
0x10-0x1F  HYP0-HYP15    RW      0x0000    phase increment of hypothesis n, in
                                           1/65,536 of a turn
0x20-0x3F  RATIO0-31     RW      0x8000    ratio of step k, UQ1.15; a write is clamped
                                           to 0x7000 to 0x9000
=========  ============  ======  ========  =============================================

STATUS bits (bits 15 to 5 read 0):

===  ===========  ======  ===================================================================
bit  name         access  set when
===  ===========  ======  ===================================================================
0    FRAME_ERR    W1C     an interval was discarded for its framing
1    LANE_ERR     W1C     the four lanes' result strobes disagreed in some cycle
2    BUSY         R       an interval is waiting, in processing, or streaming its results;
                          a partly received interval does not set it
3    WAIT_UNLOCK  R       an interval waits for LOCK to clear, since no copy was made since
                          the core reset
4    MBIST_RUN    R       a memory BIST run is in progress
===  ===========  ======  ===================================================================

Writing 1 to a W1C bit clears it. A bit that is set again in the same cycle as its
clearing write stays set.

In revision 1, addresses 0x04 and 0x05 read 0 like any other unlisted address.
THRESHOLD compares unsigned with ``res_mag``: a cell is sent when its magnitude is
greater than or equal to THRESHOLD, so 0xFFFF sends only cells at full scale. A
stream's finish is counted once its last cell has been decided: cell 1,023 was taken
with ``res_ready``, or it was not sent and every cell that was sent before it has been
taken. INTERVALS then counts the interval and, in the same cycle, DETECTIONS takes the
number of cells that the stream sent. A stream that an MBIST start stops before it
has ended is not counted, and DETECTIONS keeps its value.

Partition ports
---------------

``rmi_lane`` has these ports. Every output but ``scan_out`` comes straight from a
register, and every input goes to a register near its pin. All are on clk.

==============  ====  =====  ===================================================================
port            dir   width  use
==============  ====  =====  ===================================================================
clk             in    1      core clock
rst_n           in    1      reset, active low, already synchronized by the top
bcast_valid     in    1      broadcast sample valid
bcast_first     in    1      with ``bcast_valid``: the first sample of a pass
bcast_pass      in    2      with ``bcast_first``: the pass number, which picks the increment
bcast_i         in    12     broadcast sample, I
bcast_q         in    12     broadcast sample, Q
bcast_ready     out   1      the lane is idle and takes ``bcast_first`` in the next cycle
hyp_we          in    1      write one phase increment
hyp_addr        in    2      pass number of the increment
hyp_data        in    16     phase increment
tbl_we          in    1      write one ratio
tbl_addr        in    5      step number
tbl_data        in    16     ratio, UQ1.15
mag_ready       in    1      stage 10 may start
mag_valid       out   1      a pair of cells
mag_cell        out   9      ``{doppler[4:0], range[3:0]}`` of the pair
mag_lo          out   16     magnitude of the cell with range bit 4 at 0
mag_hi          out   16     magnitude of the cell with range bit 4 at 1
mbist_start     in    1      one-cycle pulse: start March C- on both banks
mbist_done      out   1      the run has finished; held until the next start or reset
mbist_fail      out   2      one bit per bank (bit 0 ``u_bank0``), valid with done
scan_in         in    5      scan chain inputs
scan_out        out   5      scan chain outputs, from the lane's lockup latches
scan_en         in    1      scan shift enable
test_mode       in    1      1 in scan shift and capture
==============  ====  =====  ===================================================================

A pass is 1,024 samples on 1,024 consecutive cycles, the first with ``bcast_first``,
sent only when ``bcast_ready`` is high. ``bcast_ready`` falls in the cycle after
``bcast_first`` and rises again when the pass's last magnitude pair has left.
``mag_ready`` is sampled when stage 10 is due: the stage starts in the first cycle in
which it is high, and then runs to its end. ``mag_valid`` is high for exactly 512
cycles in each pass, not always consecutive. ``hyp_`` and ``tbl_`` writes are taken
only while the lane is idle. ``mbist_start`` aborts a pass in progress; ``bcast_ready``
stays low until the run is done.

Where requests meet
-------------------

=============================================  ================================================
case                                           outcome
=============================================  ================================================
register access during ``rst_n``               held until the reset ends, then completed
                                               (see the specification's reset order)
register access during ``cfg_rst_n``           not seen; ``cfg_ack`` stays low; a request
                                               that was in flight when it fell may or may not
                                               complete (order free)
register access during ``trst_n``              not affected
table or CTRL write during a table copy        held and acknowledged after the copy; applies
                                               from the next copy
table write during an interval                 applies from the next interval's copy (or,
                                               with LOCK set, from the first copy after LOCK
                                               is cleared)
LOCK set while a copy runs                     acknowledged after the copy ends
W1C write in the cycle a status bit is set     the bit stays set
MBIST started during processing                the interval in flight and any waiting
                                               interval are lost; buffers are empty after done
MBIST started during a result stream           the stream stops; the rest of the interval's
                                               results are lost, and the stream is counted
                                               only if it ended in the cycle that it
                                               stopped: its cell 1,023 taken then, or cell
                                               1,023 dropped and every cell that it sent
                                               taken by then
MBIST started again while running              the new start restarts every engine
result stream against the next interval        the next interval's pass 0 stage 10 waits
                                               until the stream has ended and been counted
``u_max0``/``u_max1`` read and write           never on one address in one cycle: each cell is
                                               read and written once per pass, and the stream
                                               reads only while no pass writes
``smp_`` back-pressure                         ``smp_ready`` low while no buffer is free;
                                               samples are never dropped except for framing
``res_`` back-pressure                         the stream holds; pass 0 of the next interval
                                               waits as above
``smp_last`` on the wrong sample               see the specification's framing rules
THRESHOLD write while a result stream runs     the stream keeps the value that THRESHOLD
                                               held when it started (when the interval's
                                               last pass ended, before its first cell is
                                               read); the write applies from the next
                                               stream. A write requested after an
                                               interval's ``res_valid`` first rises never
                                               applies to that interval's stream; one
                                               requested before it may apply even when its
                                               ``cfg_ack`` comes later (order free)
an interval in which no cell passes            no ``res_valid`` at all; once cell 1,023 is
                                               decided, INTERVALS counts the interval,
                                               DETECTIONS becomes 0 and BUSY falls unless
                                               another interval waits or is in processing
THRESHOLD or DETECTIONS read while the         DETECTIONS gives the last finished stream's
stream finishes                                count or the new one (order free, as for
                                               INTERVALS); the two change in the same cycle
=============================================  ================================================

TAP
---

==================  =================================================================
item                value
==================  =================================================================
standard            IEEE 1149.1 state machine, no boundary-scan register
instruction length  4 bits, captures ``0001``
IDCODE              ``0x20A51001`` in revision 2 (release 1.1), ``0x10A51001`` in
                    revision 1 (instruction ``0001``, selected after reset)
MBIST_CTRL          instruction ``1000``, 1-bit register, updated on the falling edge
                    of ``tck`` in Update-DR; a rising run bit starts MBIST
MBIST_STATUS        instruction ``1001``, 14 bits: done, pass, fail[11:0] from bit 0
BYPASS              instruction ``1111`` and every unlisted code
bit order           least significant bit first
tdo                 changes on the falling edge of ``tck``; 0 outside Shift-IR and
                    Shift-DR
==================  =================================================================

MBIST access
~~~~~~~~~~~~

To run the memory test: select MBIST_CTRL and shift in 1 (the rising run bit starts
every engine), wait at least 20,000 core cycles, select MBIST_STATUS and shift out
14 bits. To run again, shift 0 into MBIST_CTRL first. The fail bits are, from bit 2:
``u_buf0``, ``u_buf1``, ``u_max0``, ``u_max1``, then ``u_bank0`` and ``u_bank1`` of
``u_lane0`` to ``u_lane3``.

Done, pass and the fail bits hold until the next start or core reset. Writing 0 to the
run bit does not clear them. A run bit that is 1 when ``rst_n`` rises starts no run,
whenever it was set.

Derivative B2
-------------

B2's levels are ``ascella_rmi_b2`` and ``rmi_lane_b2``. What their users see is
release 1.1's, ports, registers and the outcomes where requests meet included, with
the differences below. Results are the same bit for bit for the same inputs and
configuration, so only their timing changes: a pass takes about 4,000 cycles instead
of about 6,200, and an interval about 16,200 instead of about 25,000.

==================  ============================================================
item                B2
==================  ============================================================
top ports           ``ascella_rmi``'s, unchanged
lane ports          ``rmi_lane``'s, with ``mbist_fail`` 4 bits wide
``mbist_fail``      one bit per macro, valid with ``mbist_done``: bit 0
                    ``u_bank0_0``, bit 1 ``u_bank0_1``, bit 2 ``u_bank1_0``, bit 3
                    ``u_bank1_1``
``mbist_start``     starts March C- on all four macros of the lane
IDCODE              ``0x10A52001``: version 1, part number ``0x0A52``
MBIST_STATUS        instruction ``1001``, 22 bits, read only
==================  ============================================================

MBIST_STATUS is, from bit 0: done, pass, then 20 fail bits, one per macro:

=========  ===========================================================================
bits       macros
=========  ===========================================================================
2 to 5     ``u_buf0``, ``u_buf1``, ``u_max0``, ``u_max1``
6 to 9     ``u_lane0``'s ``u_bank0_0``, ``u_bank0_1``, ``u_bank1_0``, ``u_bank1_1``
10 to 13   ``u_lane1``'s, in the same order
14 to 17   ``u_lane2``'s, in the same order
18 to 21   ``u_lane3``'s, in the same order
=========  ===========================================================================

The register map is release 1.1's. The ID register (0x00) still reads 0x0A51, the
block's function, and only the TAP's IDCODE carries B2's part number, which is what a
tester reads.

To run the memory test on B2, follow the MBIST access sequence above and shift out
22 bits instead of 14. Pass is 1 only with done and all 20 fail bits at 0.
