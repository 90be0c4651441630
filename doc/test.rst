Production test
===============

Ascella-RMI has three test structures of its own. Twenty scan chains hold every flop
of the core and the register port, a March C- memory BIST tests all 12 SRAMs at once,
and an IEEE 1149.1 TAP starts the BIST and reads its result. The ports, registers and
TAP instructions are defined in the interface specification, and the clocks, resets
and March C- elements in the specification (sections Clocks, Resets, Memory BIST,
Test access port and Scan). Chain figures here come from the chain files of the final
layouts of the release run r12, run figures from its logs, and the rest
from the RTL. Where we computed a figure, the text says from what.

Test modes
----------

The constraints time the block in five modes. Four of them matter to the tester.

=======  =========  =======  ==========  ===============================================
mode     test_mode  scan_en  clk period  use
=======  =========  =======  ==========  ===============================================
shift    1          1        40 ns       loading and unloading the chains
capture  1          0        8.5 ns      capture cycles between loads
mbist    0          0        8.5 ns      the memory BIST run
tap      0          0        8.5 ns      TAP access, with tck at 50 ns
=======  =========  =======  ==========  ===============================================

The fifth, func, has the same pin settings as mbist. ``test_mode`` is a static strap.
It is set before the first clock of a mode and held until the clocks stop.

Scan
----

Chains
~~~~~~

Each lane has five chains of 525 or 526 flops. Top chain ``j`` runs through chain
``j mod 5`` of lane ``j div 5``. It starts with a share of the centre band's flops,
passes a lockup latch into the lane, runs the lane chain, which ends in the lane's own
lockup latch, and finishes with a share of the band beside the lane's exit (the north
band for ``u_lane0`` and ``u_lane1``, the south band for ``u_lane2`` and ``u_lane3``).
The 290 flops of the bus pipe are in the band shares.

The top has 2,597 scan flops of its own and each lane 2,627, so the chains hold 13,105
flops, a mean of 655.25. Release 1.1 added 55 flops to the top (ECO 1), each on the chain
whose link passed nearest it: chain 16 took the 16 THRESHOLD flops and is the longest,
3.9% over the mean. The counts below are taken from the ECO'd top's chain file.

=====  ==========  ======  ====  ====  =====
chain  lane chain  centre  lane  band  total
=====  ==========  ======  ====  ====  =====
0      u_lane0 0   96      526   33    655
1      u_lane0 1   105     525   24    654
2      u_lane0 2   97      526   30    653
3      u_lane0 3   107     525   26    658
4      u_lane0 4   106     525   33    664
5      u_lane1 0   98      526   33    657
6      u_lane1 1   99      525   27    651
7      u_lane1 2   97      526   28    651
8      u_lane1 3   100     525   27    652
9      u_lane1 4   98      525   30    653
10     u_lane2 0   97      526   29    652
11     u_lane2 1   101     525   35    661
12     u_lane2 2   96      526   33    655
13     u_lane2 3   99      525   24    648
14     u_lane2 4   98      525   25    648
15     u_lane3 0   98      526   28    652
16     u_lane3 1   131     525   25    681
17     u_lane3 2   95      526   24    645
18     u_lane3 3   100     525   31    656
19     u_lane3 4   97      525   37    659
=====  ==========  ======  ====  ====  =====

Chain 3's centre share begins with the 50 flops of the register port's front end,
which are in the cfg_clk domain.

The chain files belong to one layout. A new stitch changes the order and the lengths,
so a tester program is built from the chain files handed off with the layout that it
tests (``ascella_rmi.chains`` and ``rmi_lane.chains``, which each release's hand-off
collects).

Shift
~~~~~

During shift the pins are held as follows, which is what the shift simulation does:

- ``test_mode`` at 1. The register port's domain then runs on clk through its clock
  mux (``u_cfg_clock_mux``), so the cfg_clk pin is unused and can be held at 0. Every
  clock gate is forced open.
- ``rst_n`` and ``cfg_rst_n`` at 1. In test mode they reach the flops' asynchronous
  resets directly (see Reset bypass), and a low level would clear the chains.
- ``trst_n`` at 0, with ``tms`` at 1 and ``tck`` at 0. The TAP is not scanned and
  stays in reset, which also holds the MBIST run bit at 0.
- ``scan_en`` at 1.

Each rising edge of clk shifts every chain by one flop. The longest chain (chain 16)
takes 681 clocks to load or unload, which is 27.24 us at 40 ns. Lockup latches add no
clock. A chain file lists the flops from ``scan_in``, so after a load of ``N`` clocks
the first bit applied sits in the last flop listed and drives ``scan_out``. At the top
every chain ends in a band flop, which drives ``scan_out`` through a buffer.

The constraints time the scan and TAP pins against these windows. Budgets count from
the clock's mean arrival at the registers, as the integration notes explain.

========================  ===  ===================================================
signal                    dir  window
========================  ===  ===================================================
``scan_in``, ``scan_en``  in   change from the rising edge of clk to 18 ns after
                               it (0.45 of 40 ns)
``scan_out``              out  valid from 22 ns after a rising edge of clk until
                               the next rising edge
``tms``, ``tdi``          in   change from the rising edge of tck to 22.5 ns after
                               it
``tdo``                   out  changes after the falling edge of tck and is valid
                               at the next rising edge
========================  ===  ===================================================

The benches change ``scan_in``, ``tms`` and ``tdi`` at or just after the falling edge,
which is later than these budgets, but they run without timing.

Capture
~~~~~~~

In capture ``scan_en`` is 0 and ``test_mode`` stays 1. The capture mode's constraints
time clk at 8.5 ns. The register port's pins are timed against clk in this mode, with
0.45 of the clk period (3.8 ns). ``rst_n`` and ``cfg_rst_n`` act directly, so a pattern
can drive them, with the clocks stopped while they change.

Releases 1.3, 2.1, 1.4 and 2.2 carry stuck-at scan patterns for this protocol, with their
STIL files, fault lists and coverage in the hand-off; how to apply them and what they cover is
under Stuck-at patterns of releases 1.3 and 2.1, and of releases 1.4 and 2.2. Releases 1.0 to
1.2 and 2.0 were shipped without patterns, checked by shift and by the capture runs described
below.

Reset bypass
~~~~~~~~~~~~

With ``test_mode`` at 1 each reset synchronizer passes its reset pin straight through a
mux cell, and the register file takes ``rst_n`` instead of the front end's
synchronized hold.

=============================  ===========  ==========================================
synchronizer                   reset pin    resets
=============================  ===========  ==========================================
``u_core_reset_sync``          rst_n        the core domain and the four lanes
``u_cfg_reset_sync``           cfg_rst_n    the register port's front end
``u_tap_status_reset_sync``    rst_n        the TAP's copies of the MBIST status
``u_regfile`` (hold)           rst_n        the register file and the core side of
                                            the register port
=============================  ===========  ==========================================

The flops of ``u_core_reset_sync`` and ``u_cfg_reset_sync`` are scan flops and shift
like any other. ``u_tap_status_reset_sync`` runs on tck and is not scanned. Outside test
mode each reset is released through two flops in its own domain.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``sg13g2_dllrq_1``, reset tied high) sits wherever a chain crosses
between two clock trees. Its enable is active low and comes from the clock pin of the
flop that launches into it, so the latch is open while clk is low. A bit launched at a
rising edge passes the latch after the falling edge and is held there through the next
rising edge. This gives half a shift cycle (20 ns) of hold margin, far more than the
skew between any two trees (0.193 ns over all 13,050 scan flops at the slow corner, in
the flat timing of the final top).

=======================================================  =====  ============================
place                                                    count  names
=======================================================  =====  ============================
end of each lane chain, before its ``scan_out``          20     ``u_laneN/scan_lockup_K_1``
end of each centre share, before the lane's ``scan_in``  20     ``scan_lockup_J_1``, and
                                                                ``scan_lockup_3_2`` in
                                                                chain 3
chain 3, from the cfg_clk domain into clk                1      ``scan_lockup_3_1``
=======================================================  =====  ============================

The lane's clock tree is built inside the hardened lane and balanced with the top's
from the lane's timing view, and the register port's domain has its own tree behind
the clock mux. Without the latches the hold margin at these crossings would be only
what is left of the skew. The top's ``scan_out`` pins need no latch, since the last
cell of every top chain is a band flop.

Not on a chain
~~~~~~~~~~~~~~

The layout flow swaps every flop that clk reaches in test mode for a scan flop. It
left out 64 flops, all on tck.

==============================  =======================  ================================
element                         count                    reason
==============================  =======================  ================================
TAP flops (``u_tap``)           62                       on tck, the TAP is the test
                                                         access
``u_tap_status_reset_sync``     2                        on tck
lockup latches                  21 in the top, 5 in      they pass the chain's bits and
                                each lane                hold none of their own
clock-gate latches              1 in the top, 2 in       inside the gate cell, held open
                                each lane                by ``test_mode``
SRAM contents                   12 macros                tested by MBIST
==============================  =======================  ================================

The synchronizers on clk and cfg_clk are on the chains (``u_core_reset_sync``,
``u_cfg_reset_sync``, ``u_top_mbist.u_run_sync``, ``u_regfile.u_req_sync``,
``u_regfile.u_hold_sync``, ``u_cfg_port.u_core_run_sync`` and
``u_cfg_port.u_ack_sync``). The chain order keeps each synchronizer's second stage
directly after its first.

Shift drives the macros' ports with chain data. A scan test therefore leaves the
macros' contents unknown, and it issues accesses next to changes of ``BIST_EN``, which
the SRAM bench models report as errors (the shift simulation uses stubs instead). The
registers that take the macros' read data are scan flops, but what a capture loads into
them depends on contents that scan cannot set. Patterns must treat those captures as
unknown.

Chain file
~~~~~~~~~~

The chain file of a level has two comment lines, then one block per chain. A block
starts with ``chain INDEX SCAN_IN SCAN_OUT FLOPS`` and ends with ``end``. Between them
each line is one cell, in order from ``scan_in``, as ``KIND NAME CLOCK X Y``. ``KIND``
is ``flop`` or ``lockup``. ``NAME`` is the instance name as it appears in the netlist,
with escaped brackets, and carries the lane's instance name (``u_lane0/``) for the
cells inside a lane. ``CLOCK`` is the pin that clocks the cell in the functional mode
(``clk`` or ``cfg_clk``), and ``X Y`` is the cell's centre in um in the top's
coordinates. ``FLOPS`` counts flops only, which is the number of shift clocks.

Lines from chain 3 of the top's file, around its two crossings::

    chain 3 scan_in[3] scan_out[3] 654
    flop u_cfg_port.port_wdata\[2\]$_DFFE_PP_ cfg_clk 1068.72 1336.23
    ...
    flop u_cfg_port.port_wdata\[10\]$_DFFE_PP_ cfg_clk 1086.96 1332.45
    lockup scan_lockup_3_1 cfg_clk 1115.52 1358.91
    flop u_regfile.hyp\[12\]\[1\]$_DFFE_PP0P_ clk 1124.88 1389.15
    ...
    flop u_broadcast.hyp_data\[15\]$_DFF_P_ clk 1098.00 1400.49
    lockup scan_lockup_3_2 clk 1066.56 1438.29
    flop u_lane0/u_ctrl.inc\[4\]$_DFFE_PN0P_ clk 1025.68 1437.67
    ...
    lockup u_lane0/scan_lockup_3_1 clk 1030.24 2212.57
    flop u_band_north.write_data\[4\]$_DFF_P_ clk 1073.04 2296.35
    ...
    flop u_bus_stage2.q\[57\]$_DFF_P_ clk 1395.60 2315.25
    end

Memory BIST through the TAP
---------------------------

TAP
~~~

The TAP follows the IEEE 1149.1 state machine, without a boundary-scan register. tck
runs at 50 ns. ``tms`` and ``tdi`` are taken on the rising edge of tck and ``tdo``
changes on the falling edge. ``tdo`` is 0 outside Shift-IR and Shift-DR. Every data
register shifts least significant bit first.

=====  ============  =======  ======================================================
code   instruction   length   captures
=====  ============  =======  ======================================================
0001   IDCODE        32       ``0x20A51001`` (``0x10A51001`` in release 1.0)
1000   MBIST_CTRL    1        the run bit
1001   MBIST_STATUS  14       done, pass and the 12 fail bits
1111   BYPASS        1        0
other  BYPASS        1        0
=====  ============  =======  ======================================================

The instruction register captures ``0001``, so the first four bits out of any
instruction scan are 1, 0, 0, 0. IDCODE is selected after Test-Logic-Reset.

=====  ====================  ==========================================================
bits   field                 value
=====  ====================  ==========================================================
31:28  version               2 from release 1.1, 1 in release 1.0
27:12  part number           ``0x0A51``
11:1   manufacturer ID       0, a placeholder to be replaced with the chip's at
                             integration
0      fixed                 1
=====  ====================  ==========================================================

Out of ``tdo``, bit 0 first, IDCODE reads ``1000 0000 0000 1000 1010 0101 0000 0100``
(release 1.0: ``... 0000 1000``), so a tester tells the two revisions apart by bits 28 and
29.

Access sequence
~~~~~~~~~~~~~~~

Before the TAP is used, the three resets are applied with all clocks running (see the
specification, section Resets). ``rst_n`` is held low for at least 40 clk cycles and 8
cfg_clk cycles, ``cfg_rst_n`` for 3 cfg_clk cycles, and ``trst_n`` for 50 ns with
``tms`` at 1 while it rises. ``test_mode`` and ``scan_en`` stay at 0. The final-netlist
bench asserts all three at time 0, releases each after its minimum length and starts on
the TAP 4 clk cycles after the last release.

The table gives every tck cycle of a run, as the benches apply it, from
Test-Logic-Reset. ``tms`` and ``tdi`` are set after the falling edge and taken on the
rising edge, and the last column is the ``tdo`` that this rising edge samples. An
empty ``tdo`` is 0.

==========  ===  ===  ========================================  ====================
tck cycle   tms  tdi  state after the rising edge               tdo sampled
==========  ===  ===  ========================================  ====================
1           0    0    Run-Test/Idle
2           1    0    Select-DR-Scan
3           0    0    Capture-DR
4           0    0    Shift-DR, IDCODE captured
5 to 35     0    0    Shift-DR                                  IDCODE bits 0 to 30
36          1    0    Exit1-DR                                  IDCODE bit 31
37          1    0    Update-DR
38          0    0    Run-Test/Idle
39          1    0    Select-DR-Scan
40          1    0    Select-IR-Scan
41          0    0    Capture-IR
42          0    0    Shift-IR, ``0001`` captured
43          0    0    Shift-IR                                  1
44          0    0    Shift-IR
45          0    0    Shift-IR
46          1    1    Exit1-IR
47          1    0    Update-IR
48          0    0    Run-Test/Idle, MBIST_CTRL selected
49          1    0    Select-DR-Scan
50          0    0    Capture-DR
51          0    0    Shift-DR, run bit captured
52          1    0    Exit1-DR                                  run bit
53          1    0    Update-DR
54          0    0    Run-Test/Idle, run bit 0
55          1    0    Select-DR-Scan
56          0    0    Capture-DR
57          0    0    Shift-DR
58          1    1    Exit1-DR                                  0
59          1    0    Update-DR
60          0    0    Run-Test/Idle, run bit 1, MBIST starts
wait        0    0    Run-Test/Idle for at least 20,000 clk
                      cycles (3,400 tck cycles)
61          1    0    Select-DR-Scan
62          1    0    Select-IR-Scan
63          0    0    Capture-IR
64          0    0    Shift-IR, ``0001`` captured
65          0    1    Shift-IR                                  1
66          0    0    Shift-IR
67          0    0    Shift-IR
68          1    1    Exit1-IR
69          1    0    Update-IR
70          0    0    Run-Test/Idle, MBIST_STATUS selected
71          1    0    Select-DR-Scan
72          0    0    Capture-DR
73          0    0    Shift-DR, status captured
74 to 86    0    0    Shift-DR                                  status bits 0 to 12
87          1    0    Exit1-DR                                  status bit 13
88          1    0    Update-DR
89          0    0    Run-Test/Idle
==========  ===  ===  ========================================  ====================

Cycles 1 to 38 read IDCODE and can be left out. Cycles 49 to 54 write a 0 first, so
that the run bit rises even when a 1 was left in it. The bench polls instead of
waiting a fixed time, repeating cycles 71 to 89 until done reads 1. Each status read
takes 19 tck cycles (950 ns, about 112 clk cycles).

Status
~~~~~~

MBIST_STATUS leaves ``tdo`` bit 0 first.

====  ======  ===========================
bit   name    set when
====  ======  ===========================
0     done    every engine has finished
1     pass    done, with no fail bit set
2     fail    ``u_buf0``
3     fail    ``u_buf1``
4     fail    ``u_max0``
5     fail    ``u_max1``
6     fail    ``u_lane0/u_bank0``
7     fail    ``u_lane0/u_bank1``
8     fail    ``u_lane1/u_bank0``
9     fail    ``u_lane1/u_bank1``
10    fail    ``u_lane2/u_bank0``
11    fail    ``u_lane2/u_bank1``
12    fail    ``u_lane3/u_bank0``
13    fail    ``u_lane3/u_bank1``
====  ======  ===========================

Until done is set, pass and the fail bits read 0, so a read during a run gives
``0x0000``. The TAP copies pass and the fail bits on the same tck edge that shows
done, and a status with done at 1 is therefore complete. The fail bit of ``u_max0``
and of ``u_max1`` covers both ports of that macro.

==============================================  ======  ======================
result                                          status  ``tdo``, bit 0 first
==============================================  ======  ======================
before a run, during a run, after a core reset  0x0000  00000000000000
all 12 macros pass                              0x0003  11000000000000
``u_buf0`` fails                                0x0005  10100000000000
``u_buf1`` fails                                0x0009  10010000000000
``u_max0`` fails                                0x0011  10001000000000
``u_max1`` fails                                0x0021  10000100000000
``u_lane0/u_bank0`` fails                       0x0041  10000010000000
``u_lane0/u_bank1`` fails                       0x0081  10000001000000
``u_lane1/u_bank0`` fails                       0x0101  10000000100000
``u_lane1/u_bank1`` fails                       0x0201  10000000010000
``u_lane2/u_bank0`` fails                       0x0401  10000000001000
``u_lane2/u_bank1`` fails                       0x0801  10000000000100
``u_lane3/u_bank0`` fails                       0x1001  10000000000010
``u_lane3/u_bank1`` fails                       0x2001  10000000000001
==============================================  ======  ======================

Each single-macro value is the one that the top bench read with a stuck bit in that
macro. More than one failing macro sets more than one fail bit (``u_bank1`` of all
four lanes gives ``0x2A81``).

Run time
~~~~~~~~

We count the run from the RTL of the top's engine and the march.

==========================================================================  ==========
part                                                                        clk cycles
==========================================================================  ==========
run bit through the two-flop synchronizer and the edge detect               2
hold, while the functional logic stops                                      4
first march (both buffers, port A of both max tables, all lane banks)        5,125
start of the second march                                                   1
second march (port B of ``u_max0`` and ``u_max1``)                          5,125
lanes' done collected and done set                                          2
total                                                                       10,259
==========================================================================  ==========

A march is 2 cycles to raise ``BIST_EN``, 5,120 operations (10 x 512) and 3 cycles
before done. The lanes start two cycles after the first march and finish long before
the second. Done then needs three rising edges of tck to reach the status register.

The benches measured 10,362 clk cycles from the Update-DR that sets the run bit to
the Capture-DR of the first status read that showed done, on the RTL and on the final
netlist alike. The difference from the count above is mostly the poll interval of
112 clk cycles. A fixed wait of 20,000 clk cycles (170 us), the specification's limit,
leaves ample margin.

Rules
~~~~~

- The run starts on a rising run bit. Writing 1 again while the bit is 1 does
  nothing. A new rise during a run restarts every engine.
- Test-Logic-Reset, through ``trst_n`` or five tck cycles with ``tms`` at 1, clears the
  run bit but does not stop a run.
- ``rst_n`` stops the engines and clears the TAP's copies of the status. A run bit
  that is 1 when ``rst_n`` rises starts no run, whenever it was set, so the bit is
  written to 0 and then 1.
- Done, pass and the fail bits hold until the next start or core reset. Writing 0 to
  the run bit does not clear them.
- A run destroys the macros' contents and any interval in flight. ``smp_ready`` and
  ``res_valid`` stay low until done, and ``STATUS.MBIST_RUN`` (register ``0x02``, bit
  4) is set while the run is in progress.

Derivative B2
-------------

B2 (``ascella_rmi_b2`` with four ``rmi_lane_b2``) has release 1.1's test structures,
pins, test modes and timing windows, so the chapters above apply to it with the
differences given here. Its chains are longer and stitched in another order, the memory
BIST covers 20 SRAMs, MBIST_STATUS is 22 bits wide and the IDCODE carries B2's part
number. Chain figures in this chapter come from the chain files of B2's final layouts
in run r25, run figures from the runs named with them, and codes and bit positions from
B2's RTL (``rmi_tap_b2``, ``rmi_top_mbist_b2``, ``rmi_lane_mbist_b2``, ``rmi_lane_b2`` and
``ascella_rmi_b2``).

B2 chains
~~~~~~~~~

The chains are built as in release 1.1. Top chain ``j`` starts with a share of the
centre band's flops, passes ``scan_lockup_J_1`` into chain ``j mod 5`` of lane ``j div
5``, leaves the lane through the lane's latch ``scan_lockup_K_1`` and ends with a share
of the band beside the lane's exit (north for ``u_lane0`` and ``u_lane1``, south for
``u_lane2`` and ``u_lane3``). The 290 flops of the bus pipe are in the band shares.

The five chains of a lane B2 hold 3,250 flops. The top B2 has 2,597 scan flops of its
own, as many as release 1.1's ECO'd top, because B2's extra status bits sit in the TAP
on tck. The 20 top chains therefore hold 15,597 flops, a mean of 779.85. Chain 13 is
the longest, 1.2% over the mean, and the longest link between two cells of a chain is
185.8 um, in chain 7.

=====  ==========  ======  ====  ====  =====
chain  lane chain  centre  lane  band  total
=====  ==========  ======  ====  ====  =====
0      u_lane0 0   107     649   27    783
1      u_lane0 1   97      651   35    783
2      u_lane0 2   95      651   29    775
3      u_lane0 3   104     649   27    780
4      u_lane0 4   100     650   28    778
5      u_lane1 0   102     649   32    783
6      u_lane1 1   100     651   24    775
7      u_lane1 2   100     651   30    781
8      u_lane1 3   101     649   24    774
9      u_lane1 4   101     650   35    786
10     u_lane2 0   106     649   23    778
11     u_lane2 1   98      651   28    777
12     u_lane2 2   96      651   36    783
13     u_lane2 3   103     649   37    789
14     u_lane2 4   100     650   22    772
15     u_lane3 0   105     649   27    781
16     u_lane3 1   100     651   29    780
17     u_lane3 2   98      651   28    777
18     u_lane3 3   102     649   31    782
19     u_lane3 4   100     650   30    780
=====  ==========  ======  ====  ====  =====

Chain 4's centre share begins with the 50 flops of the register port's front end,
which are on cfg_clk, and crosses into clk through ``scan_lockup_4_1``. Its latch
ahead of the lane is therefore ``scan_lockup_4_2``. In release 1.1 this was chain 3.

=======================================================  =====  ============================
place                                                    count  names
=======================================================  =====  ============================
end of each lane chain, before its ``scan_out``          20     ``u_laneN/scan_lockup_K_1``
end of each centre share, before the lane's ``scan_in``  20     ``scan_lockup_J_1``, and
                                                                ``scan_lockup_4_2`` in
                                                                chain 4
chain 4, from the cfg_clk domain into clk                1      ``scan_lockup_4_1``
=======================================================  =====  ============================

The layout flow left 72 flops of the top B2 off the chains, all on tck. Seventy are in
``u_tap``, eight more than in release 1.1 because the TAP copies 20 fail bits instead
of 12, and two are ``u_tap_status_reset_sync``. The lane B2 leaves none out. Lockup
latches (21 in the top, 5 in each lane), clock-gate latches (1 in the top, 2 in each
lane) and the contents of the 20 SRAMs are not on a chain either, as in release 1.1.

B2's hand-off (``make handoff-b2``, and ``make handoff-2.2`` for release 2.2) collects B2's
chain files, ``ascella_rmi_b2.chains`` and ``rmi_lane_b2.chains``, with B2's other views. They are written from the same layout
databases as the files that the shift runs read, in the format described under Chain
file. As for release 1.1, a tester program must be built from the chain files handed
off with the layout that it tests.

B2 shift
~~~~~~~~

The pins are held as listed under Shift, and clk runs at 40 ns. The longest chain
(chain 13) takes 789 clocks to load or unload, which is 31.56 us. Every lane chain ends
in the lane's lockup latch and every top chain in a band flop, which drives
``scan_out`` through a buffer.

B2 TAP
~~~~~~

The TAP has release 1.1's state machine, instruction register and codes. The
instruction register is 4 bits long and captures ``0001``, IDCODE is selected after
Test-Logic-Reset, and every data register shifts least significant bit first.

=====  ============  ======  ==================================================
code   instruction   length  captures
=====  ============  ======  ==================================================
0001   IDCODE        32      ``0x10A52001``
1000   MBIST_CTRL    1       the run bit
1001   MBIST_STATUS  22      done, pass and the 20 fail bits
1111   BYPASS        1       0
other  BYPASS        1       0
=====  ============  ======  ==================================================

B2's IDCODE is version 1 (bits 31:28) of part number ``0x0A52`` (bits 27:12), with the
manufacturer ID at 0 (bits 11:1) and bit 0 at 1. Out of ``tdo``, bit 0 first, it reads
``1000 0000 0000 0100 1010 0101 0000 1000``. Note that release 1.0's ``0x10A51001`` is
version 1 as well and differs from B2's only in bits 12 and 13, so a tester must
compare the part number and not the version alone. Release 1.1's ``0x20A51001``
differs in bits 12, 13, 28 and 29.

B2 access sequence
~~~~~~~~~~~~~~~~~~

The resets are applied as described under Access sequence. Every scan then starts and
ends in Run-Test/Idle. An instruction scan takes ``tms`` 1, 1, 0, 0, four shift cycles
with ``tms`` 1 on the last, then 1, 0, which is 10 tck cycles. A data scan of ``N``
bits takes ``tms`` 1, 0, 0, ``N`` shift cycles with ``tms`` 1 on the last, then 1, 0,
which is ``N`` + 5 tck cycles. The table gives the bits of the shift cycles in the
order in which they are shifted.

====  ================================  =========================  ==============================
step  action                            ``tdi``                    ``tdo``
====  ================================  =========================  ==============================
1     DR scan, 32 bits                  0                          IDCODE, ``1000 0000 0000
                                                                   0100 1010 0101 0000 1000``
2     IR scan, 4 bits                   0, 0, 0, 1 (MBIST_CTRL)    1, 0, 0, 0
3     DR scan, 1 bit                    0                          the run bit
4     DR scan, 1 bit                    1                          0, MBIST starts at Update-DR
5     Run-Test/Idle for at least        0                          0
      3,400 tck cycles (20,000 clk
      cycles)
6     IR scan, 4 bits                   1, 0, 0, 1 (MBIST_STATUS)  1, 0, 0, 0
7     DR scan, 22 bits                  0                          status bits 0 to 21
====  ================================  =========================  ==============================

Step 1 reads IDCODE after Test-Logic-Reset and can be left out. Step 3 writes a 0 so
that the run bit rises in step 4 even when a 1 was left in it. With the tck cycle
from Test-Logic-Reset counted, the cycles match release 1.1's table up to cycle 73.
Status bits 0 to 20 are then sampled in cycles 74 to 94 and bit 21 in cycle 95, on
the step into Exit1-DR, followed by Update-DR in cycle 96 and Run-Test/Idle in cycle
97. The benches poll instead of waiting, repeating step 7 until done reads 1. A status
read takes 27 tck cycles (1,350 ns, about 159 clk cycles).

B2 status
~~~~~~~~~

MBIST_STATUS leaves ``tdo`` bit 0 first. Each fail bit belongs to one macro, named
here by its wrapper instance. The macro inside each wrapper is ``u_mem``
(``u_buf0.u_mem`` in the top's netlist, ``u_bank0_0.u_mem`` in the lane's).

====  ======  ===============================  ==================================
bit   name    set when                         status with only this macro failing
====  ======  ===============================  ==================================
0     done    every engine has finished
1     pass    done, with no fail bit set
2     fail    ``u_buf0`` fails                 0x000005
3     fail    ``u_buf1`` fails                 0x000009
4     fail    ``u_max0`` fails                 0x000011
5     fail    ``u_max1`` fails                 0x000021
6     fail    ``u_lane0/u_bank0_0`` fails      0x000041
7     fail    ``u_lane0/u_bank0_1`` fails      0x000081
8     fail    ``u_lane0/u_bank1_0`` fails      0x000101
9     fail    ``u_lane0/u_bank1_1`` fails      0x000201
10    fail    ``u_lane1/u_bank0_0`` fails      0x000401
11    fail    ``u_lane1/u_bank0_1`` fails      0x000801
12    fail    ``u_lane1/u_bank1_0`` fails      0x001001
13    fail    ``u_lane1/u_bank1_1`` fails      0x002001
14    fail    ``u_lane2/u_bank0_0`` fails      0x004001
15    fail    ``u_lane2/u_bank0_1`` fails      0x008001
16    fail    ``u_lane2/u_bank1_0`` fails      0x010001
17    fail    ``u_lane2/u_bank1_1`` fails      0x020001
18    fail    ``u_lane3/u_bank0_0`` fails      0x040001
19    fail    ``u_lane3/u_bank0_1`` fails      0x080001
20    fail    ``u_lane3/u_bank1_0`` fails      0x100001
21    fail    ``u_lane3/u_bank1_1`` fails      0x200001
====  ======  ===============================  ==================================

Inside each lane the four bits come from ``mbist_fail[3:0]`` in the same order (bit 0
``u_bank0_0``). As in release 1.1, pass and the fail bits read 0 until done is set,
and the TAP copies them on the tck edge that shows done, so a status with done at 1
is complete.

==============================================  ========  ==========================
result                                          status    ``tdo``, bit 0 first
==============================================  ========  ==========================
before a run, during a run, after a core reset  0x000000  0000000000000000000000
all 20 macros pass                              0x000003  1100000000000000000000
``u_bank1_1`` fails in all four lanes           0x222201  1000000001000100010001
==============================================  ========  ==========================

B2 run time
~~~~~~~~~~~

The top's engine is release 1.1's and still sets the length of a run, so the count
under Run time (10,259 clk cycles) holds for B2. Each lane's engine tests its four
macros at once, 10 x 256 = 2,560 operations, and the lane bench sees done 2,568 cycles
after the start pulse. The lanes therefore finish during the top's first march.

The benches measured 10,403 clk cycles from the Update-DR that sets the run bit to the
Capture-DR of the first status read that showed done. The RTL, the final netlists and
the runs with the kit's SRAM models and with routed timing all gave this figure. It is
41 cycles more than release 1.1's because a status read takes 27 tck cycles instead of
19, which moves the polls. A fixed wait of 20,000 clk cycles (170 us), the
specification's limit, leaves ample margin. The rules for starting, restarting and
resetting a run are release 1.1's (see Rules).

B2 fault runs
~~~~~~~~~~~~~

The benches plant a stuck data bit in the bench model of one SRAM and check the fail
bits that it sets. By default the model holds bit 5 of word 0x0a5 at 1 (word 0xa5 in a
256-word lane macro). Two runs of each bench move it with ``+fault_addr``,
``+fault_bit`` and ``+fault_value``, so that the march's address and data compares are
also tried away from the default site.

The lane bench (``make function-rmi_lane_b2``) runs its ``mbist`` test six times with
a fault. Each run starts MBIST twice and checks ``mbist_fail`` after both. A run with
vectors then processes the case's passes with the fault in place and compares them
with the vectors (see B2 benches).

=============  ====================  ==================  ========================
macro          stuck bit             vectors             ``mbist_fail``, bit 3 to
                                                         bit 0
=============  ====================  ==================  ========================
``u_bank0_0``  bit 5 of 0xa5 at 1    ``b2_bad_bank0_0``  0001
``u_bank0_1``  bit 5 of 0xa5 at 1    ``b2_bad_bank0_1``  0010
``u_bank1_0``  bit 5 of 0xa5 at 1    ``b2_bad_bank1_0``  0100
``u_bank1_1``  bit 5 of 0xa5 at 1    ``b2_bad_bank1_1``  1000
``u_bank1_0``  bit 5 of 0x00 at 1    none                0100
``u_bank0_1``  bit 63 of 0xff at 0   none                0010
=============  ====================  ==================  ========================

The top bench's ``mbist_fault`` test runs once for each of the 20 macros
(``signoff/ascella_rmi_b2.toml``). Every run uses the default site except two. The run
for ``u_lane1/u_bank1_1`` takes the even word 0xa4, and the run for ``u_lane3/u_bank1_0``
holds bit 31 of the last word (0xff) at 0. A run starts MBIST, restarts it 3,000 cycles later and
expects done with that macro's fail bit alone, which is the value in the status table
above. The design's bench list adds a run with ``+fault=u_bank1_1``, which hits that
macro in all four lanes and expects 0x222201.

In the r25 sign-off run every one of these 21 top runs read its expected status after
10,403 cycles, and the six lane runs gave their ``mbist_fail`` after 2,568 cycles. The
same run simulated both benches on the final netlists, where the ``u_bank1_1`` run
read 0x222201 and the lane's fault runs gave the same fail bits.

Simulations run
---------------

Shift
~~~~~

``make final-shift`` runs the flow's ``lane-shift`` and ``top-shift`` targets on the
final layouts. They write netlists from the final layout databases and simulate them
with the kit's cell models, in four-state logic and without timing. The SRAMs are
replaced with stubs whose read data is 0. The top bench holds the pins as listed under
Shift (``bus_in`` and the other inputs at 0, ``cfg_clk`` and ``tck`` at 0) and runs clk
at 40 ns. The lane bench does the same on the lane's own pins.

Each bench reads the chain lengths from the chain file. For the longest length plus 64
cycles it puts a random bit on every ``scan_in`` before the rising edge and reads every
``scan_out`` 1 ns after the falling edge. A chain passes when each bit comes out,
exactly as many cycles later as the chain has flops, with no bit wrong or unknown. The
bits before the first full load are not compared. The last run gave these results.

=====  ======  ===================================================  ====================
level  cycles  bits compared per chain                               result
=====  ======  ===================================================  ====================
top    745     65 (chain 16) to 101 (chain 17)                       20 passed, 0 failed
lane   590     65 or 66                                              5 passed, 0 failed
=====  ======  ===================================================  ====================

The final-netlist benches also hold two shift workloads, one per level, for the
IR-drop check in shift. They shift random data for 1,800 clocks at 40 ns and compare
nothing.

Reset and MBIST on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final-sims`` runs two benches on the final netlists of both levels that the
sign-off runs wrote, with the kit's cell models and the bench models of the SRAMs, in
four-state logic from an unknown start and without timing. The SRAM models report any
access in the cycle before or after a change of ``BIST_EN``. clk runs at 8.5 ns,
cfg_clk at 40 ns and tck at 50 ns, with ``test_mode`` and ``scan_en`` at 0.

``final-mbist-sim`` applies the resets at their minimum lengths, then the sequence in
the table above with polling. It checks that IDCODE reads the value that ``+idcode``
gives (``0x20A51001`` for release 1.1, ``0x10A51001`` for 1.0), that the
final status is ``0x0003``, that the run took at most 20,000 clk cycles and at least
10,240 (two marches of 5,120 operations), that ``tdo`` is 0 outside the shift states,
and that ``tdo`` changes only on falling edges of tck. ``final-reset-sim`` holds all
three resets low for about 400 ns from an unknown start, releases them and checks 16
control outputs of the top and the lanes, ``tdo`` among them, at every falling clk edge
from two cycles into the reset until 400 cycles after its release. ``make
final-sim-bad-inputs`` runs both benches on netlists with one pin tied off, where they
must fail. In run r15 they show ``cfg_ack`` unknown in the reset bench and an unknown
status in the MBIST bench.

=====================  ==============================================================
run                    last result
=====================  ==============================================================
``final-mbist-sim``    IDCODE 0x20a51001, status 0x0003 (done 1, pass 1, fail bits
                       000000000000) after 10362 core cycles, PASS
``final-reset-sim``    447 samples of 16 control outputs, 0 unknown, PASS
=====================  ==============================================================

MBIST with the kit's SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final-mbist-kit-sim`` repeats ``final-mbist-sim`` with the kit's own functional
models of both macros, read where the kit installs them, and ``make bench-mbist-kit-sim``
runs the top bench's ``mbist`` test on the RTL with them. The kit's models and ours have
the same pins and behave alike on reads, masked writes, a read during a write and the
switch to the BIST port, so our bench models were left as they are. Ours add checks that
the kit's lack (an access next to a change of ``BIST_EN``, and same-address collisions in
the two-port macro). Every test of both RTL benches but the fault runs passes with either
set. The fault runs stay on our models, which hold the stuck bit.

=========================  ========================================================
run                        result (run r15)
=========================  ========================================================
``final-mbist-kit-sim``    IDCODE 0x20a51001, status 0x0003 after 10,362 core cycles
``bench-mbist-kit-sim``    BENCH PASS, status 0x0003 in both runs of the test
=========================  ========================================================

Runs with routed timing
~~~~~~~~~~~~~~~~~~~~~~~

``make timed-sims`` writes SDF of both routed levels at the slow and fast corners, one
corner to a session, from sign-off's final netlists and extraction, and runs the final
netlists with the kit's cell models and the kit's SRAM models in their timed form, timing
checks on. Each lane instance gets the lane's SDF at its own scope and the top its own.
Slow runs take the SDF's maximum delays and fast runs its minimum.

- ``timed-scan-slow`` and ``timed-scan-fast`` shift through all 20 chains at 40 ns, then
  load the chains, apply two capture cycles at 8.5 ns and unload. The unloaded bits are
  compared with a zero-delay run of the same netlist and load (``timed-scan-zero``).
  Before the capture the bench writes a fixed pattern into all 12 SRAMs, since the load
  leaves their words partly unknown and the capture reads them.
- ``timed-tap-slow`` and ``timed-tap-fast`` read IDCODE with tck at 50 ns and run MBIST to
  the end. The bench lets the netlist settle for 200 ns with the clocks stopped first.

A timing-check violation or an unknown bit on ``scan_out`` or ``tdo`` fails a run. The
simulator reports a violation only as a warning, so the rule reads its violation report
and fails on any row. In releases 1.4 and 2.2 the TAP's instruction and run bit take the
falling edge of tck, so their clock rests high and rises out of its unknown start while the
netlist settles; their runs list the rows of the first 200 ns, before any clock runs, and fail
on every later one (``tools/timed_verdict_settle.sh``, with a bad input one row on each side of
the window).

==================  ============================================  =========================
run                 slow                                          fast
==================  ============================================  =========================
shift, 745 cycles   20 of 20 chains pass                          20 of 20 chains pass
capture             0 unknown, 0 of 13,105 bits differ from the   the same
                    zero-delay unload
IDCODE              0x20a51001                                    0x20a51001
MBIST               0x0003 after 10,362 cycles                    the same
violations          0                                             0
==================  ============================================  =========================

``make timed-sim-bad-inputs`` shows each part failing: a lane SDF three times too slow
gives timing-check violations, a lockup latch with an unknown data pin breaks its chain,
a wrong IDCODE is reported, 30 ns on the buffer that drives ``tdo`` moves ``tdo`` out of
the low half of tck, and a cut SPEF stops the SDF writer.

These runs leave some timing out:

- The 320 wires from the top into the lanes' input pins are not applied (the simulator
  cannot annotate a wire that ends on a pin inside another scope). The longest is
  0.145 ns at the slow corner.
- The kit's SRAM Liberty has no arc from the BIST clock to the data out, so MBIST reads
  keep the model's default of 1.0 ns instead of the functional port's 6.4 ns. One run
  outside make, with the functional clock's delay copied to the BIST clock, passed too.
- The simulator could not satisfy 4 timing checks with negative limits in the top and 2
  in each lane at the slow corner, none at the fast corner. They were not looked into.
- This run captures one pattern twice and is not a pattern set; the stuck-at patterns of
  release 1.3 ran with routed timing as described under Stuck-at patterns of releases 1.3
  and 2.1.

RTL bench
~~~~~~~~~

The top bench drives the TAP with the same driver as the final-netlist bench. Its
``tap`` test reads IDCODE after reset and
through Pause-DR, and scans every unlisted code as BYPASS. Its ``mbist`` test runs the
BIST from idle and again during a result stream, and expects ``0x0003`` both times.
Its ``mbist_fault`` test starts a run, restarts it 3,000 cycles later, and expects
done and the fail bit of the macro named by ``+fault`` (a stuck bit at address
``0x0a5``, bit 5, in the bench's SRAM model). The sign-off command runs these tests
(``make function-ascella_rmi``, part of ``make ci``), ``mbist_fault`` once for each of
the 12 macro positions. In the r12 sign-off run every position gave the value in the
status table after 10,362 cycles. The same run simulated the top bench on the final
netlist too, where ``mbist`` read ``0x0003`` and ``mbist_fault`` with a fault in
``u_bank1`` of every lane read ``0x2A81``, both after 10,362 cycles.

Release 1.1's bench is release 1.0's with ECO 1's patch (``eco/eco1/bench.patch``), and
``make function-ascella_rmi-eco1`` runs it on the patched RTL. Its ``tap`` test expects
``0x20A51001``, and its ``mbist_fault`` run for ``u_lane1/u_bank1`` puts the stuck bit
at the even word ``0x0a4``, which catches a mutant of the MBIST address that the odd
default leaves. The new registers join existing runs: ``config`` checks the reset values
of THRESHOLD and DETECTIONS, 36 THRESHOLD patterns, that a write to DETECTIONS is
ignored and that neither address aliases another; ``backpressure`` runs intervals at
thresholds of 149 and 300, one written during its passes, checks every cell sent against
the model's results in ``tests/cases`` and DETECTIONS against the model's count, writes
THRESHOLD during a stream and checks that the write applies from the next interval, and
runs an interval in which no cell passes; ``reset_all`` and ``mbist`` check that the
resets clear both registers and that an MBIST start leaves DETECTIONS as it was. The
``workload`` run keeps THRESHOLD at 0 and gives the same figures as in release 1.0. On
release 1.0's RTL the patched bench fails 11 of its 12 runs (``register 0x04 reads
0x0000, expected 0xf0fd`` in ``config``).

Releases 1.4 and 2.2 add ECO 3's checks to the same runs (``eco/eco3/bench.patch`` and
``bench_b2.patch``), all at the ports:

==================  ======================================================================
run                 check
==================  ======================================================================
``reset_core``      a write to HYP7 whose ``cfg_req`` stays high after ``cfg_ack``, with
                    ``rst_n`` 1, 2 or 3 cfg_clk cycles after the acknowledge, and again with
                    the address and data moved to HYP8 once ``cfg_ack`` is high: one
                    ``cfg_ack`` rise, and both registers read 0x0000 after the reset
``reset_cfg``       a write of 0x1234 to HYP3 (holding 0xAAAA) held by a table copy, with
                    ``cfg_rst_n`` 1 to 22 ns before the copy ends and the end at three
                    phases of cfg_clk (24 cases), the master driving a write of 0 to HYP3
                    with ``cfg_req`` low from the reset on: HYP3 reads 0x1234 or 0xAAAA
``mbist``           the MBIST stop placed one cycle before, at and one cycle after the
                    handshake of cell 1,023, from the latency that the run measures
                    first: where the cell was taken, INTERVALS +1 and DETECTIONS 1,024
``backpressure``    interval A sends one cell and drops cell 1,023, B follows behind it
                    and sends 0, 4 or 1,024 cells while ``res_ready`` is held low past
                    B's processing: INTERVALS +2 with DETECTIONS 0, 4 and 1,024
``tap``             ``smp_ready`` falls the same number of clk cycles (within one) after
                    the falling ``tck`` edge in Update-DR at ``tck`` 150, 100 and 50 ns,
                    and also with ``tck`` stopped after that edge, ``trst_n`` 20 ns after
                    it, or both
==================  ======================================================================

Each check fails on the released tops' logic: the sign-off configurations of both
products list each mend, taken back out of the patched copy, as a fault that the bench
must catch (``tests/faults/``). The ``reset_cfg`` sweep is placed by the copy's end, 34
clk edges after the edge that takes the interval's last sample; a change of that timing
would move the sweep off the copy's end, and the check would then pass without testing
the case. The twelve runs take about 11 s in all (7 s before).

Mutants of release 1.1's RTL (run r15): 28 of 30 drawn over all modules caught (93%, and
90% by the design's own bench alone, which is what binds at a release) and 20 of 20 in
control logic, against bars of 26 of 30 and 14 of 20.
Both survivors are in logic that release 1.0 already had. ``u_lane1.u_mbist.fail``
never reset, and ``u_max_tracker.busy`` stuck at 0 in the STATUS.BUSY term, did not show
at the ports in any test we found, since another term covers each of them. A third, an
address bit of the MBIST, survived with the odd fault address and is caught by the even
one above.

B2 benches
~~~~~~~~~~

B2's benches are release 1.1's with ECO 1's patch and then ``b2/bench.patch``, applied
to a copy by ``make b2-src``, so every difference can be read in that patch:

- module names, ``mbist_fail[3:0]``, the 22-bit MBIST_STATUS and IDCODE ``0x10A52001``
- a bench model of the 256x64 SRAM, made from the 512x64 one with the same fault and
  access rules
- the lane's fault runs: a stuck bit in each of its four macros with B2's own vectors
  (``tests/cases/b2_bad_bank*``, written by ``model/b2_traffic.py``), since a stuck
  bit corrupts other points than in release 1.1
- the top's ``mbist_fault`` for each of the 20 macros, each read back through the TAP
- the cycle bounds: a pass at most 5,000 cycles and an interval at most 20,000; the
  lane's shortest MBIST run is 2,560 cycles (256 words); the second interval must fill
  within the first 2,376 cycles of stages 1 to 9; the reset during the transform comes
  1,000 cycles after the samples so that it still lands in stage 4
- a check in the lane's ``stall`` run that stage 10 starts the same number of cycles
  after ``mag_ready`` rises, for three release times one cycle apart

No check was dropped, and the THRESHOLD and DETECTIONS checks of ECO 1's patch run as
in release 1.1. Every run compares every cell with the model.

With a fault in a macro, each lane case passes with its own fault and fails with the
fault in any of the other three macros (46 to 80 of 512 pairs wrong), so the vectors
tell the four macros apart.

Mutants of B2's RTL: lane 29 of 30 over all modules and 17 of 20 in control logic, top
27 of 30 and 20 of 20, against bars of 26 of 30 and 14 of 20. The lane survivors add
reads that no output uses or change a mask pin while the macro is not writing
(``rmi_fft_b2``), leave ``issuing`` without reset, whose stray writes land on words that
the next load writes again, or raise the lane MBIST's done one cycle early, which no
stuck-at fault can show because it is always found before the last compare. At the top,
lane 0's done two cycles early is hidden by the top engine, which runs about 7,700
cycles longer, and the other two are release 1.1's survivors.

B2's final layouts
~~~~~~~~~~~~~~~~~~

``make final-b2`` runs the same checks on B2's final layouts with B2's names (run r25).
The chain check passed on both levels with the lengths and links given under B2 chains.

=================================  ===========================================================
run                                last result (r25)
=================================  ===========================================================
shift, lane, 715 cycles            5 passed, 0 failed
shift, top, 853 cycles             20 passed, 0 failed
``final-mbist-sim-b2``             IDCODE 0x10a52001, status 0x000003 (done 1, pass 1, 20 fail
                                   bits 0) after 10403 core cycles, PASS
MBIST with the kit's SRAM models   the same status after 10403 core cycles, PASS
``final-reset-sim-b2``             447 samples of 16 control outputs, 0 unknown, PASS
=================================  ===========================================================

The B2 MBIST bench expects 22 status bits and at least 10,240 cycles. Its bad input is a
lane whose ``u_bank1_0`` is written with 0 during MBIST, which reads ``0x111101``: fail
bits 8, 12, 16 and 20, one per lane, as the interface orders them. A chain file with one
flop too many in chain 0 fails both chain checks and one chain of each shift run.

B2's runs with routed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timed-sims-b2`` runs release 1.1's timed runs on B2's final netlists. The figures
in this section come from run r25. It writes SDF of both B2 levels at
the slow and fast corners, one corner to a session, from sign-off's final netlists and
extraction. The lane's SDF takes the kit's Liberty of the
256x64 macro and the top's takes the lane's timing view. The runs use the kit's cell
models and the kit's SRAM models in their timed form (both 512-word macros and the
256x64 one), timing checks on. Each of the four lanes gets the lane's SDF at its own
scope. Slow runs take the SDF's maximum delays and fast runs its minimum, as in release
1.1.

The scan bench is release 1.1's with ``b2/timed_b2.patch``, which changes the top's name
and writes the fixed pattern into all 20 SRAMs before the capture, 256 words in each lane
macro. The TAP run uses the B2 MBIST bench of ``make final-b2``, so it expects IDCODE
``0x10A52001`` and the 22-bit status. A timing-check violation, an unknown bit on
``scan_out`` or ``tdo``, or a delay file not read whole fails a run.

==================  =============================================  =======================
run                 slow                                           fast
==================  =============================================  =======================
shift, 853 cycles   20 of 20 chains pass                           20 of 20 chains pass
capture             0 unknown, 0 of 15,597 bits differ from the    the same
                    zero-delay unload
IDCODE              0x10a52001                                     0x10a52001
MBIST               0x000003 after 10,403 cycles                   the same
violations          0                                              0
==================  =============================================  =======================

Each run read five delay files with every cell found and no parse error. On 4 threads a
scan run took 39 s at the slow corner and 41 s at the fast one, a TAP run 13 s and 12 s,
and the four SDF files 2 s together.

``make timed-sim-bad-inputs-b2`` shows each part failing at the slow corner.

=====================================================  ===================================================
bad input                                              result
=====================================================  ===================================================
lane SPEF cut after 199 nets                           the SDF writer stops, 28,553 drivers without
                                                       parasitics
lane SDF with every cell delay three times too long    7,960 violations on 192 instances, 1,443 of the
                                                       unloaded bits differ
data pin of the first top lockup latch in the chain    its chain fails the shift (70 of 70 bits wrong),
file unknown (``scan_lockup_0_1`` in this layout)      1,433 unknown bits unloaded
release 1.1's IDCODE expected                          ``IDCODE 0x10a52001, expected 0x20a51001``
30 ns more on the buffer that drives ``tdo``           ``tdo`` changes 31.6 ns after the falling edge of
                                                       tck
=====================================================  ===================================================

These runs leave some timing out. ``make timed-left-out-b2`` measures each item from the
SDF files and the run logs.

- The 320 wires from the top into the lanes' input pins are not applied, since the
  simulator cannot annotate a wire that ends on a pin inside another scope. The longest
  is 0.150 ns at the slow corner and 0.120 ns at the fast corner.
- The kit's SRAM Liberty has no arc from the BIST clock to the read data, so MBIST reads
  keep the model's 1.0 ns. The functional clock's arc is 5.18 to 5.26 ns on the 256x64
  macros, 6.45 to 6.47 ns on the 512x64 macros and 6.58 to 6.60 ns on the two-port macros
  at the slow corner (1.90 to 1.92, 2.36 to 2.37 and 2.40 ns at the fast corner).
  ``timed-tap-bist-slow-b2`` and ``timed-tap-bist-fast-b2`` copy each functional clock
  arc to its BIST clock (256 arcs in each file) and pass with the same status, cycle
  count and no violation.
- The simulator reports 4 infeasible cases of negative timing-check limits in the top
  and 4 in each lane at the slow corner, none at the fast corner. There is one per SRAM
  macro, and on a single macro its address, data and mask, or BIST checks raise it on
  their own. How the simulator then treats those checks was not looked into.
- The simulator counts 148 wires to the top's output ports and 7 to the lane's as not
  applied. Each is 0.4 ps or less.
- This run captures one pattern twice and is not a pattern set; the stuck-at patterns of
  release 2.1 ran with routed timing as described under Stuck-at patterns of releases 1.3
  and 2.1.

B2 control-net crosstalk
~~~~~~~~~~~~~~~~~~~~~~~~

A glitch coupled onto a reset, ``scan_en``, ``test_mode`` or a BIST enable can clear
flops or upset a shift or a memory test without any timing check noticing, so ``make
signoff`` checks these nets on both routed B2 levels. ``make final-noise-b2`` runs
``scripts/check_control_noise.py``, which lists each net that ends at an asynchronous
reset or set pin, a clock-gate enable, a scan enable, a lane's ``rst_n``, ``scan_en``,
``test_mode`` or ``mbist_start`` pin or an SRAM's BIST enable, with the buffer and
inverter nets that feed them. Each net is judged by the router's crosstalk estimate and
two bounds from the extraction. The check fails when a net is over the bound, when a
control net is missing from an extraction, when the router names a net that is not a
control net, and when the router counts nets that it does not name. The method, the
bound, its derivation from the kit's cells (``make noise-bound``) and the figures are
given in the specification, section B2 crosstalk on reset and control nets.

``make final-noise-bad-b2`` shows the check failing on the lane B2. It picks the worst
reset net that passes, has both extracted figures and is not named by the router. That
net then gets 20 times its coupling in a copy of the extraction, which must put both
figures over the bound, a router figure of 0.9 of the supply, no extracted net at all,
and a router file that names a net of no such name. Each of the four runs must fail
with its own message.

Not run
~~~~~~~

Every sign-off check has run on release 1.1's layouts, the top's DRC with the kit's
extra rules too (run r16, no marker), and on B2's layouts (run r25), the top B2's DRC
with the extra rules on its own (run r26, passing). What has not run:

- Releases 1.1, 1.2 and 2.0 were shipped without scan patterns, so they have no fault
  coverage figure of their own; their only capture cycles simulated are the two of each
  release's timed scan runs. Releases 1.3 and 2.1 are the same layouts with stuck-at
  patterns (see Stuck-at patterns of releases 1.3 and 2.1), and releases 1.4 and 2.2 carry
  their own (see Stuck-at patterns of releases 1.4 and 2.2). No transition-fault, path-delay
  or IDDQ patterns exist for any release.
- MBIST through the BIST port has not run with the SRAMs' real read timing, since the
  kit gives no arc from the BIST clock to the read data. Both releases passed with the
  functional clock's arcs in its place (see Runs with routed timing and B2's runs with
  routed timing).
- How the simulator treats the timing checks whose negative limits it could not satisfy
  at the slow corner was not looked into, in either release.
- Register reads that race a stream's finish, and a THRESHOLD write between the last
  pass and the stream's first ``res_valid``, are not tested; the interface leaves the
  order free in the first case.
- Release 1.1's control nets are only listed (``make noise-record-1.1``) and not judged
  against the crosstalk bound, since its layouts stay as released.

Release 1.2
-----------

Release 1.2 is release 1.1's lane and ECO'd top with a metal-only ECO that shields the reset
and control nets against crosstalk (see the integration notes, section "Release 1.2"). Its
netlists are release 1.1's and no cell moved, so nothing in the test access changes: the 20
chains with their order, lengths and lockup latches, the TAP and its codes, IDCODE
``0x20A51001``, the MBIST sequence and status, and the cycle counts are as described above
for release 1.1. A tester program for release 1.1 runs unchanged on release 1.2.
``make handoff-1.2`` writes release 1.2's chain files (``ascella_rmi.chains`` and
``rmi_lane.chains``) from release 1.2's layout databases, and their content equals release
1.1's.

``make final-1.2`` runs release 1.1's checks and simulations again on release 1.2's layouts
(run r28), with the same results:

=================================  ==========================================================
run                                result
=================================  ==========================================================
chain check                        lane 5 chains, longest link 158.6 um; top 20 chains,
                                   longest 681 flops, longest link 187.0 um
shift, lane and top                5 of 5 and 20 of 20 chains pass
``final-reset-sim``                0 unknown
``final-mbist-sim``                IDCODE 0x20a51001, status 0x0003 after 10,362 core cycles
``final-mbist-kit-sim``            the same
``bench-mbist-kit-sim``            BENCH PASS
timed shift, slow and fast         20 of 20 chains pass at 40 ns
timed capture, slow and fast       0 of 13,105 bits differ from the zero-delay unload
timed TAP run, slow and fast       IDCODE 0x20a51001, MBIST 0x0003 after 10,362 cycles
timing-check violations            0
=================================  ==========================================================

Release 1.2's control nets, every scan enable, ``test_mode``, reset and MBIST enable net among
them, are judged against the crosstalk bound (``make routed-noise-1.2``), and all pass.

Stuck-at patterns of releases 1.3 and 2.1
-----------------------------------------

Release 1.3 is release 1.2 (``ascella_rmi-eco2`` with four ``rmi_lane-eco2``) and release
2.1 is release 2.0 (``ascella_rmi_b2`` with four ``rmi_lane_b2``), each with single stuck-at
scan patterns. The chains, the TAP and the MBIST are as described above. A tester program is
built from the product's STIL file and the chain file in its hand-off folder (see Hand-off
files of releases 1.3 and 2.1). How the patterns are made and how each fault is classed is
given in the specification, section "Releases 1.3 and 2.1: production scan patterns". The
figures in this chapter come from the release run, run r31.

Hand-off files of releases 1.3 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-1.3`` and ``make handoff-2.1``, once ``make signoff-patterns-1.3-2.1`` has built
the patterns, write each product's patterns into a folder of its own beside the views of the
release it tests, which stay as they are: ``build/handoff_1.3/`` beside release 1.2's
``build/handoff_1.2/``, and ``build/handoff_2.1/`` beside release 2.0's ``build/handoff_b2/``.
``TOP`` stands for ``ascella_rmi`` (release 1.3) or ``ascella_rmi_b2`` (release 2.1).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``TOP_stuck_at.stil``
     - the patterns in STIL (IEEE 1450): signals, signal groups, the scan structures with
       every chain's cells, the ``shift`` and ``capture`` waveform tables, the
       ``test_setup``, ``load_unload``, ``capture`` and reset procedures, and the pattern
       block, the chain test first
   * - ``TOP_stuck_at.txt``
     - the same patterns as a plain table: per pattern its kind, each chain's load and
       expected string in chain-file order, and its capture and reset events
   * - ``TOP_stuck_at_faults.txt``
     - every uncollapsed fault with its class, pin kind, site and detail (the detecting
       pattern, such as ``p12``, or the reason it is not detected)
   * - ``TOP_stuck_at_coverage.txt``
     - faults uncollapsed and collapsed, each class, test and fault coverage, the classes by
       pin kind, UO by port group, every macro's pins by class, the reasons, the patterns by
       kind, shift clocks, capture pulses, test time at 25 MHz and the generator's threads,
       seed and backtrack limit
   * - ``TOP.chains``
     - the chain file that the patterns were built from; the build stops unless it equals
       the release's own chain file in its views folder
   * - ``TOP.tester``
     - the tester model: the pins held constant, the clock, scan enable, resets, scan
       inputs and outputs, the functional inputs left unknown and the port groups
   * - ``views.sha256``
     - the SHA-256 of every file of the release's views folder, so that the patterns stay
       tied to that layout

The build checks its own copy of the STIL file against its table (``check_stil_table.py``),
and runs the chain test, the first 3 and the last 3 patterns serially from that copy,
driven cycle by cycle, on the release's final netlists in its views folder, at zero delay.
Every expected bit must match.

Pins
~~~~

The STIL file's ``test_setup`` macro applies the held values, and its procedures drive the
rest. The functional inputs of the tester model are driven unknown (``N``) in every cycle,
and the outputs other than ``scan_out`` are never compared.

============================  ==============  ==========  ============  ========================
pin                           setup           shift       capture       reset pulse
============================  ==============  ==========  ============  ========================
``test_mode``, ``tms``        1               1           1             1
``trst_n``, ``tck``, ``tdi``  0               0           0             0
``cfg_clk``                   0               0           0             0
``scan_en``                   0               1           0             0
``clk``                       stopped         pulsed      pulsed        stopped
``rst_n``, ``cfg_rst_n``      low, then high  1           1             the pattern's reset low,
                                                                        then high, the other 1
``scan_in[19:0]``             0               scan data   0             0
``scan_out[19:0]``            not compared    compared    not compared  not compared
============================  ==============  ==========  ============  ========================

Waveforms
~~~~~~~~~

Two waveform tables set the timing of every cycle:

=======  ======  =============  ===============================  ================
table    period  inputs change  ``clk``                          ``scan_out``
=======  ======  =============  ===============================  ================
shift    40 ns   at 0 ns        rises at 22 ns, falls at 32 ns   strobed at 15 ns
capture  8.5 ns  at 0 ns        rises at 0 ns, falls at 4.25 ns  not compared
=======  ======  =============  ===============================  ================

The shift clock rises 22 ns into its cycle, so ``scan_in`` changes 18 ns after the previous
rising edge, at the end of the window that the constraints time it against (see Shift), and
22 ns ahead of the next edge. The strobe comes before the cycle's own clock edge, so it reads
the bit that the previous edge shifted out, 33 ns after that edge and inside the ``scan_out``
window given under Shift. ``scan_en`` changes only in cycles without a clock edge. The serial
runs with routed timing apply this waveform.

A load_unload is one 40 ns cycle in which ``scan_en`` rises with the clock stopped, then one
shift cycle per flop of the longest chain, then one 40 ns cycle in which ``scan_en`` falls,
with ``scan_in`` at 0 and the clock stopped. The first capture edge therefore follows the
last shift edge by 58 ns. A reset pulse takes two 40 ns cycles with the clock stopped, the
reset low in the first and high in the second, and the next load_unload's first shift edge
comes 102 ns after the release. The setup is the same two cycles with both resets at once.

The start of a test, with a reset pattern and a single-capture pattern as examples::

   test_setup                        rst_n and cfg_rst_n low, then high
   load_unload   pattern 0 chain     loads the flush, compares nothing
   load_unload   pattern 1 reset     compares pattern 0, loads pattern 1
   reset_rst_n                       rst_n low, then high
   load_unload   pattern 2 reset     compares pattern 1, loads pattern 2
   reset_rst_n
   ...
   load_unload   pattern 5 single    compares pattern 4, loads pattern 5
   capture
   ...
   load_unload   unload              compares the last pattern

A load_unload takes the longest chain plus two 40 ns cycles, 683 cycles in release 1.3
(27.32 us) and 791 in release 2.1 (31.64 us). With ``P`` patterns, the chain test included, a test is
``P + 1`` load_unloads, plus two 40 ns cycles for the setup and for each reset pattern and
8.5 ns for each capture pulse. The coverage report gives the test time of each product.

Scan strings
~~~~~~~~~~~~

Each ``Call "load_unload"`` carries one string per ``scan_in`` and per ``scan_out`` signal.
The ``Shift`` block takes one character of each string per shift cycle, leftmost first, as
IEEE 1450 defines it. Every string has as many characters as the longest chain has flops.
The first character of a scan-in string therefore ends up in the chain's last flop, the one
listed last in the chain file, which drives ``scan_out``, and the last character ends up in
the first flop. The first character of a scan-out string is compared at the first shift
cycle's strobe and is the value that the chain's last flop holds when the unload starts.

A shorter chain's scan-in string starts with padding (0), which passes through the chain and
out of it ahead of the data, and its scan-out string ends with X. For example, chain 17 of
release 1.3 has 645 flops against the longest 681, so its scan-in strings start with 36
padding characters and its scan-out strings end with 36 X. The scan-out strings of a Call
hold the previous pattern's expected values, where ``L`` and ``H`` are compared and ``X`` is
not. The first Call compares nothing, and the last one loads 0.

Pattern order
~~~~~~~~~~~~~

Every pattern is one load_unload and the calls that follow it. The kinds come in this
order:

===============  ====================================================================
kind             calls after the pattern's load_unload
===============  ====================================================================
chain test       none (pattern 0, the flush ``0011`` repeated, expected back as loaded)
reset            ``reset_rst_n`` or ``reset_cfg_rst_n``, two patterns per reset
single capture   ``capture`` once
multi capture    ``capture`` three times (an SRAM write, its read, the read data
                 captured)
===============  ====================================================================

Each Call is labelled with the pattern's index and kind (``"pattern 12 single"``). The index
is the same in the plain table and in the fault list, where ``p12`` names the pattern that
first detects a fault.

Classes and coverage
~~~~~~~~~~~~~~~~~~~~

Every fault in ``faults.txt`` is in one class, and ``coverage.txt`` counts them:

=====  ================================================================  =================
class  meaning                                                           test coverage
=====  ================================================================  =================
DT     detected by a pattern                                             detected
PT     possibly detected (X in the faulty machine against a known        not detected
       value)
TI     tied at the stuck value by the held inputs or a tie cell          left out
BL     blocked by the held inputs, or driving nothing                    left out
RE     redundant while the held inputs are applied                       left out
UO     reachable only through the functional ports                       not detected
AU     not credited, because the test needs state that no pattern kind   not detected
       gives, a search hit its limit, or the site is in the shift logic
ND     in the clock network and not detected by the chain test           not detected
=====  ================================================================  =================

Test coverage is DT / (all - TI - BL - RE), and fault coverage is DT / all. The target of
95% applies to the uncollapsed test coverage of each product.

Faults that only functional operation reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Holding ``test_mode`` at 1 and the TAP in reset makes some logic constant, and a pattern
that writes and reads the same SRAM word cannot see every pin of the macro. Faults there are
classed TI, BL or AU, with the constant or the macro as their detail, and no scan pattern
tests them. The chip must run these functional tests to cover them:

==============================  =========================================================
group                           functional test
==============================  =========================================================
clock-gate enables              ``test_mode`` holds every gate open (``u_result_clock_gate``
                                in the top, ``u_load_gate`` and ``u_butterfly_gate`` in
                                each lane), so the ``GATE`` pins and the logic that drives
                                them are blocked. A functional run must toggle each gated
                                domain's enable and check its registers, for example
                                intervals with idle gaps between them, so that every gate
                                closes and opens again, with every result compared with the
                                reference model.
``cfg_clk`` leg of the mux      In test mode ``u_cfg_clock_mux`` selects clk and ``cfg_clk``
                                is held at 0. Register writes and reads over the register
                                port on ``cfg_clk`` with ``test_mode`` at 0 cover it, every
                                written value read back.
synchronized reset legs         The bypass muxes of ``u_core_reset_sync``,
                                ``u_cfg_reset_sync`` and ``u_tap_status_reset_sync`` pass
                                the reset pin in test mode, and ``u_regfile`` takes
                                ``rst_n`` instead of its synchronized hold. A functional
                                reset with ``test_mode`` at 0, followed by a register read
                                that returns the reset values, covers them. A status read
                                through the TAP after a core reset (``0x0000``, see Status)
                                covers the TAP's copies.
SRAM functional pins            A multi-capture pattern writes and reads one word through
                                the same address pins, so a stuck address bit moves both
                                accesses to the same wrong word and the data still comes
                                back. ``A_ADDR`` (and ``B_ADDR`` of the two-port macros)
                                and any other functional pin that the coverage report's
                                table by macro shows undetected need a functional FFT pass
                                checked against the reference model. A whole interval
                                addresses every word of every macro through its functional
                                port.
TAP                             The TAP's flops and the MBIST run bit are held in reset by
                                ``trst_n``. The IDCODE read and the MBIST run through the
                                TAP (see Memory BIST through the TAP) cover them.
==============================  =========================================================

Note that a clock gate stuck open is seen only where a register depends on the gate to hold
its value. Elsewhere it only raises the supply current.

Faults classed UO lie between a functional port and the nearest scan flops. The coverage
report lists them by port group, for the chip's interconnect test to take over.

Applying the patterns
~~~~~~~~~~~~~~~~~~~~~

1. Set the held pins as under Pins and keep them for the whole test: ``test_mode`` and
   ``tms`` at 1, ``trst_n``, ``tck``, ``tdi`` and ``cfg_clk`` at 0. The TAP stays in reset and
   the MBIST stays off.
2. Apply ``test_setup``: both resets low for one 40 ns cycle with the clock stopped, then
   high.
3. Apply the pattern block in order. Each pattern is one ``load_unload`` (``scan_en`` at 1,
   one 40 ns shift cycle per flop of the longest chain, 25 MHz on ``clk``), which unloads the
   previous pattern's responses while it loads this one, then its calls: none for the chain
   test, one reset pulse for a reset pattern, one 8.5 ns capture pulse for a single-capture
   pattern, three for a multi-capture pattern. The last ``load_unload`` only unloads.
4. Compare ``scan_out[19:0]`` at the 15 ns strobe of every shift cycle where the STIL file
   holds ``L`` or ``H``; ``X`` is not compared. Nothing else is compared.

The functional inputs may carry any value during the test, and the outputs other than
``scan_out`` may toggle. The waveforms assume that ``clk`` reaches the block's pin as the
tester drives it (see the integration notes, section "Releases 1.3 and 2.1").

================================  ==========================  ==========================
figure                            release 1.3                 release 2.1
================================  ==========================  ==========================
scan cells, chains, longest       13,105, 20, 681             15,597, 20, 789
patterns: chain test, reset,      1, 4, 1,797, 29 (1,831)     1, 4, 2,184, 44 (2,233)
single, multi-capture (all)
load_unloads                      1,832                       2,234
shift clocks                      1,247,592                   1,762,626
capture pulses                    1,884                       2,316
test time at 25 MHz shift         50.07 ms                    70.70 ms
================================  ==========================  ==========================

Coverage
~~~~~~~~

Each fault is credited by fault simulation of a capture or of the chain test's shift; the
test coverage is DT / (all - TI - BL - RE) over uncollapsed faults, against a target of 95%.

=====================================  ======================  ======================
class                                  release 1.3             release 2.1
=====================================  ======================  ======================
faults, uncollapsed / collapsed        682,866 / 599,801       910,804 / 799,479
DT, detected                           642,705                 859,435
PT, possibly detected                  17,755                  22,632
TI, tied                               13,245                  17,227
BL, blocked                            1,347                   1,533
RE, redundant                          365                     515
UO, functional ports only              4,121                   4,597
AU, not credited                       2,824                   4,357
ND, clock network                      504                     508
test coverage                          96.226%                 96.400%
fault coverage                         94.119%                 94.360%
=====================================  ======================  ======================

The classes that hold the test coverage under 100% are PT (faults whose effect reaches a
scan cell only as an unknown value, for example through a macro's read data), UO and AU.

The injection check of the release run (``make pattern-inject-*``) simulated a stratified
sample of each product's faults, each fault on its own pin: all 264 sampled detected faults of
release 1.3 and all 235 of release 2.1 failed a compare, which bounds the rate of miscredited
faults under 1.14% and 1.28% at 95% confidence, inside the margins to 95% (1.27% and 1.45%),
and no sampled TI, BL, UO, RE or AU fault was caught. Run r31 has the sample by class and pin
kind.

What the patterns leave to other tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coverage report gives every fault that the patterns do not detect with its reason. By
group, with the test that covers it:

.. list-table::
   :header-rows: 1

   * - faults
     - release 1.3
     - release 2.1
     - covered by
   * - UO, between the functional ports and the nearest scan cells: samples, results, bus,
       register port
     - 510, 334, 2,895, 378
     - 473, 323, 3,423, 374
     - the chip's interconnect test of the block's functional ports
   * - UO at ``tdo``
     - 4
     - 4
     - the IDCODE read through the TAP
   * - AU at the SRAMs' pins (reason ``sram``): pins that the multi-capture patterns do not
       exercise, the BIST port among them
     - 2,291
     - 3,854
     - the memory BIST through the TAP (the contents and the BIST port) and the chip's
       functional test (the functional pins, see Faults that only functional operation
       reaches)
   * - TI and BL held by ``test_mode`` at 1 (reasons ``test_mode=1`` and
       ``test-mode-constants``)
     - 253
     - 294
     - the chip's functional test, by the groups under Faults that only functional operation
       reaches
   * - TI and BL held by the TAP's reset (reasons ``trst_n=0``, ``tms=1``, ``tck=0``,
       ``tdi=0``)
     - 664
     - 714
     - the IDCODE read and the MBIST run through the TAP
   * - TI at ``cfg_clk`` at 0
     - 8
     - 10
     - register writes and reads on ``cfg_clk`` with ``test_mode`` at 0
   * - TI and BL at flops held in reset (reason ``reset-held-flop``)
     - 627 and 660
     - 668 and 797
     - the group whose constant holds the reset: the TAP's runs or the functional test
   * - ND, the clock network
     - 504
     - 508
     - not credited: a stuck clock net stops the shift of the chains it drives, which the
       chain test fails on, but no simulation credits it
   * - AU by the search limit (``limit``) and in the shift logic (``shift``)
     - 402 and 131
     - 325 and 178
     - no other test; listed as undetected
   * - RE (redundant with the held inputs) and BL driving nothing (``unconnected``)
     - 365 and 54
     - 515 and 54
     - no test needed: no value at a pin can show them

Faults classed TI by a tie cell (reason ``tie``, 12,326 and 16,223) sit on a pin that a tie
cell holds, and need no test.

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds both products' patterns after the sign-off of releases 1.2 and 2.0
and runs these checks, each with its bad inputs (run r31):

=========================================  =================================================
check                                      what it runs
=========================================  =================================================
``patterns-rerun-*``                       the generator a second time at 8 threads and seed
                                           1; the STIL, table, fault list and coverage must
                                           be the same byte for byte
``pattern-table-*``                        the STIL file against the table; a flipped bit,
                                           a short string, an unknown waveform character
                                           and an unknown statement must fail
``pattern-serial-*``                       the chain test, the first 16 and the last 16
                                           patterns from the STIL, cycle by cycle through
                                           the chains at zero delay; a reversed scan-in
                                           string and two swapped flops in the chain file
                                           must fail
``pattern-timed-*``                        the chain test and 8 patterns from the STIL with
                                           routed timing (SDF) at the slow and the fast
                                           corner, captures at 8.5 ns
``pattern-parallel-*``                     every pattern with the scan cells loaded directly,
                                           every capture, every expected bit; a flipped
                                           expected bit and a netlist with a detected fault
                                           injected must fail
``pattern-inject-*``                       the injection check; a power-up run without its
                                           opposite values must fail
=========================================  =================================================

Stuck-at patterns of releases 1.4 and 2.2
-----------------------------------------

Release 1.4 is release 1.2's lane with ECO 3's top (``ascella_rmi-eco3`` with four
``rmi_lane-eco2``), and release 2.2 is release 2.0's lane with ECO 3's top
(``ascella_rmi_b2-eco3`` with four ``rmi_lane_b2``). Their patterns are made, applied and
checked as those of releases 1.3 and 2.1 in the chapter before, from these layouts' own
netlists and chain files. ECO 3 adds one scan flop to each top, so the chain files, and with
them the patterns, differ from releases 1.3 and 2.1; a pattern set of one release must not be
applied to the other. ``make handoff`` writes them to ``build/handoff_1.4_patterns/`` beside
release 1.4's views in ``build/handoff_1.4/``, and to ``build/handoff_2.2_patterns/`` beside
``build/handoff_2.2/``, with the files of Hand-off files of releases 1.3 and 2.1. The figures
in this chapter come from run r33; the release run r34 made the same patterns byte for byte
and passed the same checks.

================================  ==========================  ==========================
figure                            release 1.4                 release 2.2
================================  ==========================  ==========================
scan cells, chains, longest       13,106, 20, 681             15,598, 20, 789
patterns: chain test, reset,      1, 4, 1,821, 29 (1,855)     1, 4, 2,158, 46 (2,209)
single, multi-capture (all)
load_unloads                      1,856                       2,210
shift clocks                      1,263,936                   1,743,690
capture pulses                    1,908                       2,296
test time at 25 MHz shift         50.72 ms                    69.94 ms
================================  ==========================  ==========================

=====================================  ======================  ======================
class                                  release 1.4             release 2.2
=====================================  ======================  ======================
faults, uncollapsed / collapsed        683,910 / 600,564       911,592 / 800,066
DT, detected                           643,113                 859,792
PT, possibly detected                  17,779                  22,581
TI, tied                               13,247                  17,229
BL, blocked                            1,355                   1,541
RE, redundant                          562                     676
UO, functional ports only              4,544                   4,926
AU, not credited                       2,808                   4,345
ND, clock network                      502                     502
test coverage                          96.167%                 96.373%
fault coverage                         94.035%                 94.318%
=====================================  ======================  ======================

The groups of faults that the patterns leave, and the tests that cover them, are those of
releases 1.3 and 2.1; the coverage reports give each fault with its reason. The injection
check confirmed all 276 sampled detected faults of release 1.4 and all 239 of release 2.2,
which bounds the rate of miscredited faults under 1.087% and 1.255% at 95% confidence, inside
the margins to 95% (1.214% and 1.425%), with no sampled fault disagreeing with its class.
Every other check of Checks of the patterns passed on both, with its bad inputs; the runs
with routed timing took the SDF of each release's final layouts.
