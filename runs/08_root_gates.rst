Root clock gates
================

The RTL of commit 95b33a8 stops the core clock at five root gates beside
the clock pin (plan, idle clock gating section), for the idle power report
of run 07. The layout followed in three steps, each rebuilt by ``make``
from the clock tree stage on.

The floorplan stage still sized the core for 63% utilization from the
netlist's cell area, so this layout came out smaller than the outline
frozen at RTL freeze: die 209.52 x 250.56 um (52,497 um2) against
211.68 x 252.72 um. The next commit holds the floorplan to the frozen
outline (62.1% at the floorplan, 63.1% after placement, +30.9 ps setup and
+6.5 ps hold in the flow); run 09 gives that layout's sign-off figures.

Clock tree
----------

The first tree put the memories on the wrong branch. The tree stage takes
the memory clock pins off before it builds the tree and then hangs each
memory beside the nearest leaf that drives registers directly. With the
root gates, the only such leaves named after ``clk_core_i`` were on the
free tree, so 14 memories were hung on one free leaf net. Its slew rose to
355 ps (CTS-0915), the enable flops beside it were clocked at 428 ps, and
the core tree's insertion at SS was 428.0 ps with 106.8 ps of spread.

.. code-block:: text

   latency clk_core     slow  23239 pins: min  321.3 mean  338.1 max  428.0 spread 106.8 ps
   late free u_root.g_gate[1].en_q$_DFF_P_ 428.0

The stage now records each memory's group gate before it takes the pin off,
and hangs the memory on a leaf below that gate (frame banks on the bank
gate, LLID tables and counter banks on the drain gate). Latency at SS after
the tree then ran from 320.7 to 365.1 ps.

Output port buffer
------------------

The hand-off read-back found the timing model's latest clock-to-output of
``s_axil_wready_o`` 370 ps late at SS: synthesis drives it through a
buffer from the port net of ``s_axil_awready_o``. The tree stage now gives
such a port a buffer of its own. The first version moved the port to a new
net and left the old net with the port's name, so the written netlist
joined the two, and the sign-off command's structure and equiv checks
failed (a loop through ``s_axil_awready_o``, two drivers). The port now
keeps its net and the driver moves to a new one; structure and equiv pass.

Results
-------

The routed layout of commit a4db58d, from the flow's stage reports and the
project's measurements:

.. list-table::
   :header-rows: 1

   * - Figure
     - f2d6256 (run 06)
     - a4db58d
   * - Setup WNS at SS, routed (flow)
     - +24.6 ps
     - +36.0 ps
   * - Hold WNS at FF, routed (flow)
     - +5.7 ps
     - +1.6 ps
   * - Routed cells, no taps or fill
     - 78,697
     - 73,302
   * - Router markers
     - 0
     - 0
   * - Core insertion at SS, latest register
     - 333.3 ps
     - 369.4 ps
   * - Core skew at SS
     - 49.8 ps
     - 57.2 ps
   * - Idle cell power at TT
     - 10.87 mW
     - 1.02 mW
   * - Full-load cell power at TT
     - 19.37 mW
     - 15.55 mW
   * - Idle ratio at TT (limit 15%)
     - 56.1%
     - 6.6%
   * - Idle cell power at SS
     - 9.08 mW
     - 1.25 mW
   * - Memories in idle, TT
     - 94.15 mW
     - 3.15 mW

Idle power at TT by kind, after:

.. code-block:: text

   idle at TT: kind                         cells dynamic mW leakage mW
   idle at TT: clock gates                    330      0.014      0.002
   idle at TT: clock buffers above gates      113      0.565      0.000
   idle at TT: clock buffers below gates     1824      0.004      0.006
   idle at TT: registers clocked             1563      0.396      0.001
   idle at TT: registers stopped            23234      0.000      0.008
   idle at TT: logic                        46238      0.005      0.023
   idle at TT: clock cells above gates on clk_core_i     29    0.246 mW
   idle at TT: clock cells above gates on clk_ctrl_i     19    0.071 mW
   idle at TT: clock cells above gates on lane0_clk_i    41    0.147 mW
   idle at TT: clock cells above gates on lane1_clk_i    24    0.101 mW
   PASS  idle cell power against full load at TT 6.6% (1.02 of 15.55 mW), at most 15%

What still runs in idle is what the plan lists: the core trunk to the root
gates (29 cells, 0.25 mW), the control and lane trees, the AXI4-Lite engine
(74 registers), the lane capture flops and FIFO write sides, the lane FIFO
read sides, the arbiter's state and the 20 enable and hold registers.

The sign-off command, run on this layout with ``--only`` and every check
but bench, coverage, mutants, gatesim and record, passed all 21 that it
judged: lock, design, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, slack (36 items), electrical,
clocks, sdc, constrained and exceptions; antenna had nothing to judge. The
bench on the RTL passed in a run of its own, and ``make checks`` passed.
The whole sign-off is run 09.

.. code-block:: text

   SIGNOFF PARTIAL ufr (not signed off): 21 passed; not applicable: antenna; not run: bench,
   coverage, mutants, gatesim, frozen, corners, parasitics, rebuilt, levels, goals, faults, record
