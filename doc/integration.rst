Integration notes
=================

These notes are for the chip team that places ``ascella_rmi`` and for the test
engineers who run its scan and memory tests. The ports, registers and TAP are in
the interface specification.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/`` after
``make layouts``:

==========================  ==========================================================
file                        contents
==========================  ==========================================================
``ascella_rmi.gds``         the top with the four lanes merged in
``ascella_rmi.v``           the top's final netlist (lanes as ``rmi_lane`` instances)
``rmi_lane.gds``            the lane alone
``rmi_lane.lef``            the lane's abstract, as the top uses it
``rmi_lane_CORNER.lib``     the lane's timing views at slow, typical and fast, each
                            written in a session with that corner alone
``rmi_lane.v``              the lane's final netlist
``LEVEL.spef``              each level's parasitics from the router's extraction
``LEVEL.sdc``               each level's constraints (one file, every mode)
``LEVEL.pins``              the pin order that the flow wrote, edge by edge
``LEVEL.chains``            the scan chains, every flop in order
==========================  ==========================================================

The netlists, GDS, SPEF and views are built from the committed sources and are not
kept in the repository.

Placement in the chip
---------------------

The block is a rectangle of about 2,915 x 2,434 um. The sample, register-port, TAP
and scan pins are on the west edge, the results on the east edge, ``bus_in`` on the
south edge and ``bus_out`` on the north edge, above the spine. Signals route on
Metal1 to TopMetal1. TopMetal2 carries power only.

Power enters on TopMetal2 at five taps per rail, where the chip's floorplan puts
them: the die's centre and the centre of each quadrant, with the VSS strap beside
the VDD one. The IR-drop limits assume those taps (1.0% for the top and 0.6% for
each lane at the heaviest workload's power).

The clk pin sits on the west edge beside the middle channel. Its input delay
budgets count from the mean clock arrival at the block's registers, which the
sign-off report gives as the clock latency.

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
