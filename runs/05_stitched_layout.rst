Clock trees and routing on the stitched placement
=================================================

Once scan stitching landed (commit 774446d), the layout ran from synthesis
to the final views in a scratch build with ``make gds views``, and again
with the LLID and counter rows 0.96 um apart (run 04) for sign-off's layout
and timing checks. Four faults of the first trees showed up on the way, and
each has a fix in the stages.

The lane 1 tree came out at 157 ps to the capture flops after routing,
over the 150 ps limit, because the tree builder balances the capture flops
against the 576 FIFO flops behind their gates. The stage now moves the
capture flops' leaf buffers up the tree until their mean is at most
130 ps at SS (one level on lane 1, giving 121 ps after routing).

Repairs undid the lane matching. The port buffers of the lane inputs were
taken out and two hold buffers went into the same paths, so lane 0 ended
at +31.6 ps setup against +78.1 ps hold. The cells and nets of the matched
paths are now ``dont_touch`` (+72.5 against +73.4 ps after routing).

The control tree came out 21 ps after the core tree on the routed wires,
since the core tree's estimate on M5 is about 5% slow while the padding is
cell delay. After detailed routing the stage measures the gap in a trial
that is taken back, takes out one pad per 24.6 ps and routes the touched
nets again (the control tree then leads by 3 ps, for 30 s more).

Sign-off's electrical check failed on 50 inputs that meet logic without a
buffer (``pb_ready_i``, the resets, the AXI4-Lite inputs). The clock tree
stage now gives every such input a BUFx3 first (166 of them).

Scan stitching costs about 9,000 hold buffers, most of them ahead of SI
pins. A hold margin of 10 ps at the tree and 5 ps on the global routes was
kept. On the first stitched placement, 5 ps at both saved about 1,900 of
12,900 hold buffers but left +1.5 ps of hold after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed floorplan
     - Rows 0.96 um apart
   * - Setup WNS at SS, tree / global route / routed
     - +23.8 / +20.7 / +29.0 ps
     - +23.8 / +27.2 / +31.7 ps
   * - Hold WNS at FF, tree / global route / routed
     - +9.7 / +0.5 / +3.1 ps
     - +9.8 / +6.7 / +4.8 ps
   * - Global route overflow
     - 0 (1,694 on the first routes)
     - 0 (1,058 on the first routes)
   * - Router markers
     - 16
     - 0
   * - Core insertion at SS (mean, max, spread)
     - 283, 301, 46 ps
     - 281, 306, 46 ps
   * - Control insertion at SS
     - 280 ps
     - 280 ps
   * - Lane capture insertion at SS (lane 0, lane 1), spread
     - 127, 121 ps; 6, 7 ps
     - 115, 109 ps; 3, 7 ps
   * - Lane window at SS setup / FF hold, lane 0
     - +72.5 / +73.4 ps
     - +91.2 / +73.1 ps
   * - Lane window at SS setup / FF hold, lane 1
     - +93.2 / +70.6 ps
     - +82.7 / +68.9 ps
   * - Cells (without taps and fill), area
     - 69,277, 32,901 um2 (66%)
     - 70,606, 33,018 um2 (67%)
   * - Run time, 8 threads: tree, routing
     - 77 s, 74 s
     - 67 s, 62 s

Sign-off on the variant with the rows apart (``--only`` placement, macros,
grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical)
passed all of these but slack, and agreed with the stages within 3 ps::

  func SS setup +34.4 ps, FF hold +3.8 ps, TT hold +10.2 ps
  mean clock arrival at SS: clk_core 285.1, clk_ctrl 279.5,
  clk_lane0 121.3, clk_lane1 134.3 ps; clock slew at TT 39.8 ps
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed (105 of 525 windows)
  PASS  lvs          7 of 7 items passed
  PASS  clocks       19 of 19 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.13269 ns, u_lane0_fifo.wr_gray_q[1]$_DFF_P_/QN
        to u_lane0_fifo.u_wr_gray_sync.stage1_q[1]$_DFF_P_/D;
        154 of 47086 endpoints miss

In shift mode one clock drives all four trees, so the 154 lane-to-core
paths (FIFO words into ``rd_word_q``, Gray pointers and drop counts into
their synchronizers), which the functional mode exempts from hold, meet the
core tree about 165 ps after the lane trees. The flops take their scan input
throughout shift, so these D paths carry nothing there. The fix belongs to
the shift mode's constraints, with the same exception as the functional
mode. Padding them instead would take an estimated 1,200 buffers.

Equivalence checking proved the routed netlist of the committed floorplan
equal to the RTL (``make equiv-layout``, 4 min 45 s). Not run here: the
power, IR drop and bench checks, and the idle power ratio. For that ratio,
the tree stage puts 82.5% of the core clock's load and 74% of each lane
clock's behind the 225 and 8 clock gates.
