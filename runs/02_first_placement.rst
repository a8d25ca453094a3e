First placement at full size
============================

The flow from the synthesized netlist of commit 6d75c98 through floorplan,
power grid, scan flop swap and timing-driven placement ran in a clean
checkout of that commit (``make test``, 8 threads, about 12 minutes for the
whole CI including the bench and mutants).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 203.04 x 244.08 um (1.2 tall to 1 wide)
   * - Utilization at the floorplan, cells with scan flops, taps and macros
     - 62.9%
   * - Utilization after placement
     - 64.2%
   * - Placed cells
     - 56,516
   * - Setup slack at SS, 21 ps uncertainty, 5% derates
     - +17.2 ps on ``clk_core``, TNS 0
   * - Other clocks
     - ``clk_ctrl`` +168.0 ps, ``clk_lane0`` and ``clk_lane1`` +61.0 ps,
       crossing bounds +218.5 ps

The worst path runs from the aligner's terminate tail register through the
CRC residue compare of S3 into the buffer manager's commit register::

   0.0    0.0 ^ u_aligner.s2_tail_o[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  75.1   75.1 v u_aligner.s2_tail_o[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  ...    six XOR levels of the tail CRC ...
  35.1  589.5 ^ rebuffer10475/Y (BUFx6f_ASAP7_75t_L)
   0.3  634.7 ^ u_buf_mgr.s4_commit_q[5]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                slack (MET) 17.2

It is not a per-port loop, so a register stage could be added there if the
clock tree and routing take the margin. The unbuffered 160-load nets of the
first synthesis were buffered by placement, and their endpoints meet.

The early sign-off run on the placed DEF passed placement (taps),
constrained, exceptions and sdc in both modes. The floorplan check passed
54 of 54 items and failed on its bad case as it must. Not run at this
stage: hold (no clock tree yet), routing, and scan stitching, so the 22,409
scan inputs were still open.
