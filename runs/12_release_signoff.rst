Whole sign-off of a first release attempt from a clean checkout
===============================================================

The commits named here (f46fb74, 6b65856, 8c2bbd5) were made in a
session whose commits were lost before they landed, and no commit of the
project's history holds the tree of f46fb74. Its RTL, constraints and
flow were those of commit 26e7bc6 (its routed DEF was byte for byte that
of 4d53ddd); its bench had the lane turn check but not the counter
saturation step. The name release 1.0 used below passed to the release
of runs 16 and 17, which repeat this run and run 13 on commit 26e7bc6.

``make signoff SIGNOFF_FLAGS="--record -j 6" THREADS=8`` ran in a fresh
clone of commit f46fb74 with the build link pointing at an empty folder
and an empty home folder. It rebuilt everything from the committed files:
synthesis, the layout in the frozen outline, the ECO stage, GDS, views,
picture and hand-off (22 minutes), then the sign-off command in both modes
at SS, TT and FF (56 minutes with 6 cores), then the project's own
measurements (``make checks``) and the hand-off with its read-back.

The routed DEF of this build is byte for byte the one of the working
build of commit 4d53ddd (run 10), and every layout figure of the sign-off
report equals run 10's. The recorded figures in ``runs/signoff.csv`` came
out unchanged. Only the bench and mutant figures moved, from the lane
turn check of run 11.

.. code-block:: text

   SIGNOFF OPEN ufr (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Check table
-----------

.. code-block:: text

   PASS  lock         2 of 2 items
   PASS  size         2 of 2 items
   PASS  structure    7 of 7 items
   PASS  design       14 of 14 items
   PASS  placement    4 of 4 items
   PASS  crossings    6 of 6 items
   PASS  equiv        6 of 6 items
   PASS  grid         7 of 7 items
   PASS  lvs          7 of 7 items
   PASS  coverage     3 of 3 items      99.8% lines, 98.2% branches
   PASS  parasitics   3 of 3 items
   PASS  electrical   13 of 13 items
   PASS  corners      11 of 11 items
   PASS  slack        36 of 36 items    +19.9 ps setup (func SS), +4.3 ps hold (FF)
   PASS  bench        18 of 18 items    88.6% load
   PASS  macros       15 of 15 items
   PASS  power        6 of 6 items      129.0 mW at TT
   PASS  rtl          7 of 7 items
   PASS  routing      5 of 5 items
   PASS  ir           2 of 2 items      0.70% VDD, 0.74% VSS
   PASS  exceptions   3 of 3 items
   PASS  constrained  19 of 19 items
   PASS  clocks       19 of 19 items
   PASS  sdc          25 of 25 items
   PASS  gatesim      24 of 24 items
   PASS  drc          3 of 3 items
   OPEN  mutants      1 of 2 items      25 of 30 (bar 85%); control 18 of 20
   PASS  goals        2 of 2 items
   N/A   frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

The sign-off timing reports of every mode at SS and FF are byte for byte
those of run 10. The three worst setup and hold paths of each (start,
end, slack; the shift mode's hold paths are the scan paths of functional
mode):

.. code-block:: text

   func  SS setup   +19.9 ps  pb_ready_i  ->  u_drain.u_out_fifo.pb_eop_o$_DFFE_PP_
   func  SS setup   +28.3 ps  u_aligner.s2_tail_o[16]$_DFF_P_  ->  u_buf_mgr.s4_commit_q[2]$_DFF_P_
   func  SS setup   +28.4 ps  u_aligner.s2_tail_o[16]$_DFF_P_  ->  u_buf_mgr.s4_commit_q[1]$_DFF_P_
   func  SS hold     +9.1 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   func  SS hold    +22.1 ps  u_drain.sel_hot_q[2]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[40]$_DFF_P_
   func  SS hold    +25.4 ps  g_queue[6].u_desc_queue.g_entry[18].desc_q[24]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[24]$_DFF_P_
   func  FF setup   +96.1 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   func  FF setup   +96.3 ps  lane0_data_i[23]  ->  u_lane0_rx.fall_q[23]$_DFF_N_
   func  FF setup   +96.5 ps  lane0_data_i[32]  ->  u_lane0_rx.fall_q[32]$_DFF_N_
   func  FF hold     +4.3 ps  g_queue[5].u_desc_queue.g_entry[13].desc_q[58]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[1].desc_q[22]$_DFF_P_
   func  FF hold     +4.8 ps  g_queue[5].u_desc_queue.g_entry[4].desc_q[42]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[12].desc_q[70]$_DFF_P_
   func  FF hold     +5.3 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   shift SS setup  +850.5 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]$_DFF_N_
   shift SS setup  +873.3 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   shift SS setup  +873.7 ps  lane0_data_i[23]  ->  u_lane0_rx.fall_q[23]$_DFF_N_
   shift SS hold     +9.1 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   shift SS hold    +22.1 ps  u_drain.sel_hot_q[2]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[40]$_DFF_P_
   shift SS hold    +25.4 ps  g_queue[6].u_desc_queue.g_entry[18].desc_q[24]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[24]$_DFF_P_
   shift FF setup +1006.9 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]$_DFF_N_
   shift FF setup +1020.6 ps  scan_in_i[14]  ->  u_lane0_rx.fall_q[0]$_DFF_N_
   shift FF setup +1025.9 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   shift FF hold     +4.3 ps  g_queue[5].u_desc_queue.g_entry[13].desc_q[58]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[1].desc_q[22]$_DFF_P_
   shift FF hold     +4.8 ps  g_queue[5].u_desc_queue.g_entry[4].desc_q[42]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[12].desc_q[70]$_DFF_P_
   shift FF hold     +5.3 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_

IR drop
-------

.. code-block:: text

   drop/VDD: 0.70043 % (at most 3), 4.9 mV at u_drain_g_count_5__u_bank_u_macro_clkbuf (108.324, 250.29)
   drop/VSS: 0.74414 % (at most 3), 5.21 mV at u_drain_g_count_5__u_bank_u_macro_clkbuf (108.324, 250.56)

Project measurements
--------------------

``make checks`` passed every measurement, and ``make handoff
check-handoff`` gathered 20 files (no report missing) and read the views
back within 5 ps at SS and FF.

.. code-block:: text

   PASS  clk_core insertion at SS 360.2 ps, at most 380
   PASS  clk_core skew at SS 52.8 ps, at most 60
   PASS  clk_core insertion at FF 209.5 ps, at most 380
   PASS  clk_core skew at FF 34.9 ps, at most 60
   PASS  lane 1 fall insertion at SS 135.0 ps, at most 150
   PASS  lane 0 rise spread at SS 14.8 ps, at most 25
   PASS  lane 1 hold slack at SS 32.4 ps at u_lane1_rx.fall_q[26]$_DFF_N_/D
   PASS  idle cell power against full load at TT 6.3% (0.95 of 15.17 mW), at most 15%
   PASS  SLVT share 0.0%, at most 25%
   PASS  starting utilization 62.1% (12079 um2 synthesized), target 63% +- 1
   PASS  pb_ready_i setup slack at FF views 184.6 ps, layout 185.7 ps, -1.1 ps, at most 5 apart

The reset check in four states found no unknown control output on the RTL
or the synthesized netlist. Every measurement equals run 10's except
full-load power. The lane turn check of commit 6b65856 added a process to
the testbench, which moves the random streams of the processes after it,
so the sustained run sends other frames (267 in place of 242 in the
activity run); full-load cell power at TT went from 15.24 to 15.17 mW and
the idle ratio from 6.2% to 6.3%. Idle power is unchanged (0.95 mW at TT,
1.19 mW at SS).

.. list-table::
   :header-rows: 1

   * - Idle power at TT
     - f2d6256 (run 07)
     - f46fb74 (this run)
   * - Idle cell power
     - 10.87 mW
     - 0.95 mW
   * - Full-load cell power
     - 19.37 mW
     - 15.17 mW
   * - Idle ratio (limit 15%)
     - 56.1%
     - 6.3%
   * - Clock cells above the gates, idle
     - 409 cells, 4.82 mW
     - 97 cells, 0.49 mW (core trunk 21 cells, 0.21 mW)
   * - Registers clocked in idle
     - 3,827
     - 1,563
   * - Memories, idle
     - 94.15 mW
     - 3.15 mW

The build left one file of the checkout changed: the picture step rewrote
``doc/layout.png`` with new time stamps (same pixels), so the hand-off
manifest names the commit ``f46fb74-dirty``. Commit 8c2bbd5 writes the
picture without time stamps.

Mutants
-------

The draw is that of run 11, with the same five survivors (10, 14, 16,
18 and 21). Four only keep a clock gate open or a memory enabled while
idle, and one is a 16-bit counter's saturation value; the row in
``signoff/pending`` gives each cause.
