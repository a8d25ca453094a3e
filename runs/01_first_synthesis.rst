First synthesis at both ends of the queue depth
===============================================

The first synthesis of the whole RTL (commit d10ac21, with the core reset
delay of the same commit) was run at 20 and at 8 descriptors per port, at
the slow corner with LVT and RVT cells, to size the core and to set the
queue depth.

.. list-table::
   :header-rows: 1

   * - Figure
     - 20 descriptors
     - 8 descriptors
   * - Standard cells
     - 50,914
     - 40,495
   * - Cell area
     - 9,637.0 um2
     - 7,051.6 um2
   * - Flip-flops
     - 22,409
     - 15,305
   * - Clock gates
     - 241
     - 145
   * - LVT / RVT / SLVT cells
     - 4,071 / 46,843 / 0
     - 3,933 / 36,562 / 0
   * - With the 24 memories
     - 28,900 um2
     - 26,315 um2
   * - Estimated setup slack
     - 0 ps
     - 1 ps

At 8 descriptors the cell area is 26.8% smaller, a little short of the third
that the requirements expect, because the lane, drain and register logic do
not shrink with the queues. The flip-flop count is 32% above the plan's
estimate of 17,000, mostly because every queue holds a registered head and
every memory has its input registers beside it.

The plain timing report of the 20-descriptor netlist (ideal clocks, no
wires, no buffers) showed -284 ps on 11,688 endpoints, all behind the
unbuffered 160-load nets from the buffer manager's descriptor register into
the queue entries. Placement buffers those nets (see the placement record),
so no RTL change followed. Without those endpoints the worst path was
+82.9 ps. Hold showed -20.9 ps from ``mpcp_time_i``, which layout pads.

The placed design of the next run holds 56,516 cells at 20 descriptors, far
below the planned 85,000, so the depth is set to the largest accepted value
next: see the placement record and the README.
