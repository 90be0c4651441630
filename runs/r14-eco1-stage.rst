r14: the ECO 1 stage on release 1.0's routed top
=================================================

ECO 1 adds THRESHOLD and DETECTIONS and moves the IDCODE version to 2 (see the interface
notes). The RTL change is ``eco/eco1/rtl.patch``. Synthesized from the patched copy, the top
has 9,471 cells and 2,661 registers, against 9,212 and 2,606 for release 1.0: 55 new
registers (THRESHOLD 16, the stream's copy of it 16, DETECTIONS 11, the stream's count 11,
and the flag for a dropped last cell).

The stage is ``flow/eco``: ``eco_plan.py`` finds what changed, and ``eco.tcl`` applies it to
release 1.0's ``6_final.odb`` as the flow variant ``eco1``. The layouts of 1.0 were rebuilt
from a clean ``build/`` first, and their DEFs and databases came out identical to r12's.

What went wrong on the way
--------------------------

The first plan compared the two synthesized netlists by structure. Synthesis restructures
logic far from the change, so 1,555 endpoints looked changed and 5,720 gates would have
been copied. Comparing nets by function instead (both netlists simulated on the same random
values at every register, macro and port) brought this to 81 endpoints, and putting one
gate (OR, AND, XOR or a mux) in front of an endpoint's old cone where that gives its new
function brought the copy to 454 gates.

The first layout connected the 27 new flops on ``clk`` to the clock port's net itself: the
tree is built of inverters as well as buffers, and the search for a leaf net stopped at the
first inverter. The flow's final report then read -1.19 ns of hold on old scan paths,
because the root net's load slowed the whole tree. The search now passes inverters, keeps
to leaf nets of the root's polarity, and stops with an error where it finds none.

The equivalence check of the ECO'd netlist with the patched RTL (``make equiv-eco1``) then
failed at ``cfg_rdata[13]``: the plan had taken nets of the old netlist by name, and the
flow's repairs had left some names on nets of the other polarity (``_01217_`` was the
inverse of ``u_top_mbist.running`` in the layout). The old side of the plan is now the
routed layout's own netlist, so a net is reused only where the layout's net has the
function. The next failure was at ``cfg_rdata[2]``: the result clock gate's enable reads
the new flag through ``result_busy``, but only while every other term is 0, which uniform
random values never reached. Every endpoint whose new cone reads a new register now counts
as changed, and a quarter of the random values are mostly 0 and a quarter mostly 1. With
both, the check passed: EQUIVALENT, with ``scan_en`` held at 0 and the lanes and SRAMs
compared at their pins.

Sign-off's netlist reader then refused the layout, because each new net had its cell's
name. New nets now end in ``_net``.

The stage now
-------------

.. code-block:: text

   eco plan: 45 endpoints patched in front of their old cone
   eco plan: 82 endpoints rewired, 55 registers added, 0 removed, 575 cells to place (520 gates)
   eco plan: endpoints in u_regfile: 16
   eco plan: endpoints in u_result_clock_gate: 1
   eco plan: endpoints in u_result_out: 63
   eco plan: endpoints in u_tap: 2
   [INFO FLW-0966] 8 clock leaf drivers added for the new flops
   [INFO FLW-0961] 575 cells added, 82 endpoints rewired, 198 cells swept
   [INFO FLW-0963] 55 flops stitched; chain lengths now 645 ... 664 681, limit 681
   [INFO FLW-0965] ECO: 702 cells added, 198 removed, 1218 nets routed again

The 55 flops went into the chains whose links passed nearest them, between flops of the
same clock, with no chain past 4% over the mean: chain 16 took the 16 THRESHOLD flops and
grew to 681 (+3.9%). The repair of the new logic worked on placement estimates with the
old cells and untouched nets held: it added 101 buffers for load and fanout and 182 for
hold on the new paths. The stage with the final report and the GDS merge took under two
minutes.

==========================================  ==============  ==============
flow's final report, slow corner            release 1.0     ECO 1
==========================================  ==============  ==============
worst setup slack                           +0.48 ns        +0.35 ns
total negative slack                        0               0
==========================================  ==============  ==============

The first sign-off run of the ECO'd top failed four checks:

.. code-block:: text

   FAIL  frozen       fail placement: 198 changes: _07086_ (removed), _07087_ (removed), ...
   ERROR power        the parasitics do not fit the layout (instance eco1_u_regfile.detections\[0\]$_DFFE_PP0P_:SCD not found)
   FAIL  parasitics   167 of 14257 loaded nets have no or partial parasitics
   FAIL  electrical   fanout: 7 pins over; worst clkbuf_leaf_69_net5265/X 24 (at most 8)

The removed cells are now listed under ``[frozen] except``, written from the stage's own
cell report, and make checks the list against that report at every build. The new cells'
names had unescaped brackets, unlike the database's own, so extraction wrote names that
sign-off could not find; they are escaped now. The new flops had gone onto the nearest
leaves of the clock tree, which already drove eight flops each, the library's fanout
limit. Each group of up to eight new flops now gets a leaf driver of its own, a copy of a
leaf driver of the same tree on that driver's input net, so at the same depth and polarity.
The first such copy overloaded its input net (9 of 8), so the copy now goes on the nearest
leaf driver whose input net has room. Eight copies were added; the farthest hangs 212 um
from the driver it copies. The next check run passed ``frozen``, ``placement``,
``antenna``, ``routing``, ``parasitics``, ``electrical``, ``slack`` and ``clocks``, and the
equivalence check passed again.
