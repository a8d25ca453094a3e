Clock trees on the first placement
==================================

The clock tree stage (``flow/cts.tcl``) was developed on the placed
database of commit 6d75c98, before scan stitching, with both corners loaded
(SS for setup, FF for hold) and clock wires priced as M5.

A plain tree of BUFx4, BUFx8 and BUFx12 with a 40 ps skew limit balanced the
core registers well, but left three faults, one per clock family:

.. list-table::
   :header-rows: 1

   * - Clock
     - Plain tree at SS
     - Fault
   * - ``clk_core``
     - 264 to 293 ps, mean 281 ps
     - none by itself
   * - ``clk_ctrl``
     - 62 ps
     - 219 ps ahead of the core tree; core to control paths at -30.6 ps
   * - ``clk_lane0``, ``clk_lane1``
     - 129 and 135 ps at the capture flops
     - window margins of +184 ps setup at SS against +32 and +22 ps hold at FF

The memories were taken off the core clock before the tree and hung on it
afterwards. Connecting each memory straight to the input net of its nearest
leaf buffer put up to five memories (125 fF of pins and 150 um of wire) on
one upper net and pushed the latest register to 619 ps. Each memory now has
its own BUFx8 on the input net of the nearest ungated leaf, and a round of
``repair_clock_tree`` evens the tree out again (spread 36 ps at SS). The
memories then sit between 10 ps before and 31 ps after the mean of the
registers, and hold into their inputs is padded like any other path.

The control tree is padded by a chain of BUFx4 ahead of its root until it
lies within half a stage of the core tree: nine buffers gave 279.2 against
282.5 ps at SS and 163.1 against 163.9 ps at FF.

Each lane data input gets BUFx2 stages, all bits together, while the next
stage still brings the setup and hold margins closer. Five stages gave
+85.4 ps setup against +77.8 ps hold on lane 0 and +84.0 against +67.9 ps
on lane 1.

After the tree the constraints must be read again with
``clock_tree_built`` set, so that the stream, MPCP and AXI4-Lite budgets
count from the mean arrival. Before that, ``pb_data_o[65]`` read -187 ps and
``mpcp_time_i`` hold -169 ps, both from the clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plain tree
     - Stage result
   * - Setup WNS at SS
     - -187.3 ps (port budgets from the pin)
     - +30.5 ps, TNS 0
   * - Hold WNS at FF
     - -168.7 ps
     - +10.5 ps (margin 10 ps)
   * - Core insertion, spread at SS
     - 281 ps mean, 29 ps
     - 284 ps mean, 35 ps
   * - Control insertion at SS
     - 62 ps
     - 282 ps
   * - Lane capture insertion, spread at SS
     - 129 and 135 ps, 7 and 3 ps
     - 127 and 135 ps, 14 and 5 ps
   * - Hold buffers
     - none
     - 3,547
   * - Instances, area
     - 64,763, 31,686 um2
     - 68,853, 32,097 um2 (65%)

The stage took 53 s with 8 threads and 2 GB. Not checked here: the clock
slew at the typical corner and the port skew, which only sign-off measures,
and the scan paths, since the chains were not yet stitched.
