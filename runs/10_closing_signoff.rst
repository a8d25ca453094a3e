Whole sign-off of the root gate layout
======================================

The sign-off command ran on the layout that ``make`` built in the working
build from commit 4d53ddd (root gates held at the clock pin, late port
registers on nearer leaves, frozen outline), in both modes at SS, TT and
FF with 6 cores, as ``signoff run signoff/ufr.toml --record``, which wrote
``runs/signoff.csv``. The layout is byte for byte the one of the scratch
build that the clock fix was judged on. The project's measurements
(``make checks``) ran beside it on the same layout. The run was not made
from a clean checkout: the clean-checkout run of this session (run 09)
was of b02652a, and ``make signoff`` from a clean checkout of the present
commit has not been run.

.. code-block:: text

   SIGNOFF OPEN ufr (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Check table
-----------

.. code-block:: text

   PASS  lock         2 of 2 items
   PASS  design       14 of 14 items
   PASS  bench        18 of 18 items
   PASS  coverage     3 of 3 items
   OPEN  mutants      1 of 2 items
   PASS  gatesim      24 of 24 items
   PASS  size         2 of 2 items
   PASS  equiv        6 of 6 items
   PASS  rtl          7 of 7 items
   PASS  structure    7 of 7 items
   PASS  crossings    6 of 6 items
   N/A   frozen       0 of 0 items
   PASS  placement    4 of 4 items
   PASS  macros       15 of 15 items
   PASS  grid         7 of 7 items
   PASS  routing      5 of 5 items
   N/A   antenna      0 of 0 items
   PASS  power        6 of 6 items
   PASS  ir           2 of 2 items
   PASS  drc          3 of 3 items
   PASS  lvs          7 of 7 items
   PASS  corners      11 of 11 items
   PASS  parasitics   3 of 3 items
   PASS  slack        36 of 36 items
   PASS  clocks       19 of 19 items
   PASS  electrical   13 of 13 items
   PASS  sdc          25 of 25 items
   PASS  constrained  19 of 19 items
   PASS  exceptions   3 of 3 items
   N/A   rebuilt      0 of 0 items
   N/A   levels       0 of 0 items
   PASS  goals        2 of 2 items
   N/A   faults       0 of 0 items
   N/A   record       0 of 0 items

Worst paths
-----------

From the sign-off timing reports of each mode and corner (start, end,
slack; the shift mode's hold paths are the scan paths of functional mode):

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

Clocks and lanes
----------------

The project's clock report: core insertion 360.2 ps and skew 52.8 ps at
SS, 209.5 ps and 34.9 ps at FF; the control registers at 349.3 ps, 7.9 ps
from the core's mean at SS. The lane report: insertion at most 135.0 ps
and spread at most 14.8 ps at SS; window slack at least +32.4 ps (hold,
lane 1, SS). The sign-off clocks check passes every port skew item, the
core's at SS included.

Idle power
----------

.. list-table::
   :header-rows: 1

   * - At TT
     - f2d6256 (run 07)
     - 4d53ddd
   * - Idle cell power
     - 10.87 mW
     - 0.95 mW
   * - Full-load cell power
     - 19.37 mW
     - 15.24 mW
   * - Idle ratio (limit 15%)
     - 56.1%
     - 6.2%
   * - Clock cells above the gates, idle
     - 409 cells, 4.82 mW
     - 97 cells, 0.49 mW (core trunk 21 cells, 0.21 mW)
   * - Registers clocked in idle
     - 3,827
     - 1,563
   * - Memories, idle
     - 94.15 mW
     - 3.15 mW

At SS idle cell power is 1.19 mW.

What was not run
----------------

The release run (``--release``) was not made in this session, and the
hand-off read-back of this layout ran after the sign-off command, in the
same build.
