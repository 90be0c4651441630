r03: lane routed without scan, first full sign-off run
======================================================

The lane went from placement to GDS before the scan scripts existed. With
``CTS_CLUSTER_SIZE`` 8, no clock buffer drives more than eight sinks, against up to
64 in a stock run. The tree's latency runs from 0.69 to 1.63 ns, with 0.94 ns of
skew spent on timing (the SRAM clock pins early). The repair after the tree, with
the SDC read again once the tree is built, left no setup miss and added 551 hold
buffers, and global routing added 130 more.

Detailed routing went from 154 violations to 0, and 41 antenna violations after the
first pass to 0 after repair. Extracted at the slow corner, WNS is +2.03 ns and hold
+0.087 ns, with no slew, capacitance or fanout miss, on 291,932 um2 of cells (55.0%).

The first full sign-off run passed slack, electrical, clocks, routing, antenna,
grid, ir, drc and lvs. It failed on the bench, coverage and mutant checks of an RTL
that was still changing, on gate simulation and structure (below), and on the run
record.

- gatesim: the MBIST fault runs found no fault in the netlists. A flattened netlist
  names the macro ``u_u_bank0.u_mem``, which the bench model's fault selection did
  not match. The model now drops the doubled prefix before comparing names.
- structure: the scan lockup latches were not listed. They are now allowed by name.
