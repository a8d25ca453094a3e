Whole sign-off from a clean checkout, first attempt
===================================================

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a fresh clone of
commit b02652a with an empty build link: synthesis, the layout in the
frozen outline, GDS, views, hand-off, then the whole sign-off in both modes
at SS, TT and FF (55 minutes for the sign-off part). It was stopped after
the sign-off command, before the project's own measurements, because the
layout had to change.

.. code-block:: text

   SIGNOFF FAIL ufr (not signed off): 26 passed; failed: mutants, clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (18 items, 88.6% load),
coverage (99.8% lines, 98.2% branches), gatesim (24 items, reset_core
included on both netlists), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power (128.8 mW at TT on the sustained
run), ir (0.62% on VDD, 0.60% on VSS), drc, lvs, corners, parasitics,
slack (+41.8 ps setup, +6.1 ps hold), electrical, sdc, constrained,
exceptions and goals.

Mutants
-------

24 of 30 were caught (bar 85%); the control draw met its bar (18 of 20).
Four of the six survivors only hold a clock gate or a memory chip enable
open, which no testbench at the ports can see; they stand in
``signoff/pending`` with the reason. The list came from the CI rehearsal
of 67bc438, which has the same draw.

Port skew
---------

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.03958 ns (at most 0.03545),
        u_drain.u_out_fifo.rd_hot_q[0]$_DFFE_PP_/CLK at 0.36, mean 0.3205; 10 of 262 port registers over

Port budgets count from the mean arrival at the registers, and sign-off
holds the registers on port paths within 5% of the period of it. Ten
output FIFO registers sat on a late branch of the drain gate's tree. The
project's clock report on the same layout failed too (387.0 ps insertion
and 81.0 ps skew at SS), which the tree stage's estimate (365.0 ps,
58.6 ps) had not shown. The layout files also showed that the tree builder
had moved the five root gates away from the clock pin, towards their
groups, so that a long trunk ran in idle.

Three fixes followed, judged on a scratch build before the next whole run:

- Moving the late port registers one level up their tree brought them in,
  but the sign-off clocks check then found 96 ps clock slew on them (the
  net above a leaf is long), so that version was dropped.
- The tree stage now moves a late register on a port path to the nearby
  leaf of the same branch whose arrival lies closest to the mean (seven
  registers).
- The root gates are held in place at the clock pin before the tree is
  built, and the gates' hold counters are placed beside them.

On the scratch build the project's clock report then gave 360.2 ps
insertion and 52.8 ps skew at SS (209.5 ps and 34.9 ps at FF), and the
routed layout +21.1 ps setup and +5.3 ps hold in the flow.

Worst paths of this run (from the sign-off timing reports):

.. code-block:: text

   func  SS setup   +41.8 ps  u_regs.drain_counter_q[1]  ->  u_regs.g_port[0].g_counter[9].u_counter.count_o[6]
   func  SS hold    +22.9 ps  u_drain.g_bank_word[0].word_q[55]  ->  u_drain.g_bank_word[1].word_q[37]
   func  FF setup   +96.6 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]
   func  FF hold     +6.1 ps  g_queue[5].u_desc_queue.g_entry[12].desc_q[23]  ->  g_queue[5].u_desc_queue.g_entry[11].desc_q[26]
   shift SS setup  +857.4 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]
   shift FF hold     +6.1 ps  (as func FF hold, the scan path through SI)
