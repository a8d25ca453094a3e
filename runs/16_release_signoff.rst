Whole sign-off of release 1.0 from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS="--record -j 6" THREADS=8`` ran in a fresh
clone of commit 26e7bc6, with the build link pointing at an empty folder
and an empty home folder, from 12:20 to 14:41 (141 minutes). It rebuilt
everything from the committed files: synthesis, the layout in the frozen
outline, the ECO stage, GDS, views, picture and hand-off (about 11
minutes), then the sign-off command in both modes at SS, TT and FF (69
minutes with 6 cores), then the project's own measurements (``make
checks``) and the hand-off with its read-back (61 minutes). It ended with
exit status 0.

The build left the checkout clean: ``runs/signoff.csv`` came out
unchanged, and the picture step wrote ``doc/layout.png`` byte for byte as
committed. The hand-off manifest names commit 26e7bc6 for every file.

.. code-block:: text

   SIGNOFF PASS ufr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Check table
-----------

.. code-block:: text

   PASS  lock         2 of 2 items
   PASS  size         2 of 2 items
   PASS  structure    7 of 7 items
   PASS  design       14 of 14 items
   PASS  crossings    6 of 6 items
   PASS  grid         7 of 7 items
   PASS  equiv        6 of 6 items
   PASS  placement    4 of 4 items
   PASS  coverage     3 of 3 items      99.8% lines, 98.2% branches
   PASS  lvs          7 of 7 items
   PASS  bench        18 of 18 items    88.6% load
   PASS  rtl          7 of 7 items
   PASS  macros       15 of 15 items
   PASS  power        6 of 6 items      129.0 mW at TT
   PASS  electrical   13 of 13 items
   PASS  parasitics   3 of 3 items
   PASS  corners      11 of 11 items
   PASS  slack        36 of 36 items    +19.9 ps setup (func SS), +4.3 ps hold (FF)
   PASS  ir           2 of 2 items      0.70% VDD, 0.74% VSS
   PASS  routing      5 of 5 items
   PASS  exceptions   3 of 3 items
   PASS  constrained  19 of 19 items
   PASS  clocks       19 of 19 items
   PASS  sdc          25 of 25 items
   PASS  gatesim      24 of 24 items
   PASS  drc          3 of 3 items
   PASS  mutants      2 of 2 items      26 of 30 (86.7%, bar 85%); control 18 of 20 (90%, bar 70%)
   PASS  goals        2 of 2 items
   N/A   frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which
writes the figures instead of comparing them; run 17 compares them.

The bench check noted that the 12 runs took 49 s in all, against 32.3 s
in the working build of run 15; here the other checks ran beside it on 6
cores. The note says that over 40 s makes the gate-level and mutant
checks slow; both passed.

Worst paths
-----------

The three worst setup and hold paths of each mode at SS and FF (start,
end, slack; the shift mode's hold paths are the scan paths of functional
mode), read from the sign-off command's ``setup.rpt`` and ``hold.rpt`` of
each mode and corner:

.. code-block:: text

   func  SS setup    +19.9 ps  pb_ready_i  ->  u_drain.u_out_fifo.pb_eop_o$_DFFE_PP_
   func  SS setup    +28.3 ps  u_aligner.s2_tail_o[16]$_DFF_P_  ->  u_buf_mgr.s4_commit_q[2]$_DFF_P_
   func  SS setup    +28.4 ps  u_aligner.s2_tail_o[16]$_DFF_P_  ->  u_buf_mgr.s4_commit_q[1]$_DFF_P_
   func  SS hold      +9.1 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   func  SS hold     +22.1 ps  u_drain.sel_hot_q[2]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[40]$_DFF_P_
   func  SS hold     +25.4 ps  g_queue[6].u_desc_queue.g_entry[18].desc_q[24]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[24]$_DFF_P_
   func  FF setup    +96.1 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   func  FF setup    +96.3 ps  lane0_data_i[23]  ->  u_lane0_rx.fall_q[23]$_DFF_N_
   func  FF setup    +96.5 ps  lane0_data_i[32]  ->  u_lane0_rx.fall_q[32]$_DFF_N_
   func  FF hold      +4.3 ps  g_queue[5].u_desc_queue.g_entry[13].desc_q[58]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[1].desc_q[22]$_DFF_P_
   func  FF hold      +4.8 ps  g_queue[5].u_desc_queue.g_entry[4].desc_q[42]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[12].desc_q[70]$_DFF_P_
   func  FF hold      +5.3 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   shift SS setup   +850.5 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]$_DFF_N_
   shift SS setup   +873.3 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   shift SS setup   +873.7 ps  lane0_data_i[23]  ->  u_lane0_rx.fall_q[23]$_DFF_N_
   shift SS hold      +9.1 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   shift SS hold     +22.1 ps  u_drain.sel_hot_q[2]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[40]$_DFF_P_
   shift SS hold     +25.4 ps  g_queue[6].u_desc_queue.g_entry[18].desc_q[24]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[24]$_DFF_P_
   shift FF setup  +1006.9 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]$_DFF_N_
   shift FF setup  +1020.6 ps  scan_in_i[14]  ->  u_lane0_rx.fall_q[0]$_DFF_N_
   shift FF setup  +1025.9 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   shift FF hold      +4.3 ps  g_queue[5].u_desc_queue.g_entry[13].desc_q[58]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[1].desc_q[22]$_DFF_P_
   shift FF hold      +4.8 ps  g_queue[5].u_desc_queue.g_entry[4].desc_q[42]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[12].desc_q[70]$_DFF_P_
   shift FF hold      +5.3 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_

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
   PASS  lane 1 hold slack at SS 32.4 ps at u_lane1_rx.fall_q[18]$_DFF_N_/D
   PASS  idle cell power against full load at TT 6.3% (0.95 of 15.17 mW), at most 15%
   PASS  SLVT share 0.0%, at most 25%
   PASS  starting utilization 62.1% (12079 um2 synthesized), target 63% +- 1
   PASS  pb_ready_i setup slack at SS views 19.6 ps, layout 19.6 ps, -0.0 ps, at most 5 apart
   PASS  pb_ready_i setup slack at FF views 184.6 ps, layout 185.7 ps, -1.1 ps, at most 5 apart

Idle and full-load power from the idle power check of this run:

.. code-block:: text

   idle power at TT: cells 0.95 mW (sequential 0.41, combinational 0.03, clock 0.51), memories 3.15 mW
   full power at TT: cells 15.17 mW (sequential 6.01, combinational 4.29, clock 4.87), memories 65.70 mW
   idle power at SS: cells 1.19 mW (sequential 0.44, combinational 0.25, clock 0.50), memories 3.15 mW
   idle at SS: 1563 of 24797 registers clocked

Before (run 07, the layout before the root clock gates) and after (this
run):

.. list-table::
   :header-rows: 1

   * - Idle power at TT
     - f2d6256 (run 07)
     - 26e7bc6 (this run)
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

Every figure above equals that of run 12, whose tree differed from this
one only in the bench's counter saturation step and the documents. The
starting utilization stays at 62.1%, below the requirements' 63%, because
the outline frozen at RTL freeze (62.9% then) is kept after the root gate
change; the check passes within its 1% band.

Mutants
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4144 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
         note: survivor 10 (all): rtl/ufr_sram_count.sv:21: u_drain.g_count[5].u_bank.ce_q stuck at 1
         note: survivor 16 (all): rtl/ufr_sram_llid.sv:21: u_drain.g_llid[7].u_table.ce_q stuck at 1
         note: survivor 18 (all): rtl/ufr.sv:178: '!lane1_core_rst_n' stuck at 1, in the logic of pipe_wake
         note: survivor 21 (all): rtl/ufr_root_gates.sv:25: u_root.wake_i[0] stuck at 0 in '!rst_early_ni || !rst_ni || wake_i[group]', in the logic of u_root.g_gate[0].hold_q

The draw and its survivors are those of run 15. The four survivors left
only keep a clock gate open or a memory enabled while idle (the
pipeline gate's wake term or hold, a counter bank's and an LLID table's
chip-enable register), which changes power and nothing at any port, so no
test at the ports can catch them. No check of the project catches them
either: the idle power check compares the whole block's idle cell power
with 15% of full load (6.3% here), and fails on its bad case only with
every gate held open (``make check-idle-power-bad``); one gate or one
memory enable held open was not measured against it. They stay listed as
a weakness of the bench, though the mutant check passes.

Correction
----------

The paragraph above counts survivor 21 among the mutants that keep a
clock gate open. It does the opposite. The mutant holds ``wake_i[0]`` at 0
in the reload of the pipeline gate's hold counter (``hold_q`` of gate 0,
line 25 of the root gate module), while the gate's enable flop still takes
the wake term itself (line 33). After the reset the counter runs down once
and is never loaded again, so the pipeline gate still opens in the cycle
after a wake term rises, but closes in the cycle after the last one falls
instead of four cycles later. The pipeline gate's enable is a wake term of
the register file's gate, so that gate closes up to four cycles sooner as
well.

No case at the ports needs the pipeline gate's hold. Every register of the
pipeline group takes data only in a cycle that follows one of the gate's
wake terms: S1 takes a word in a cycle that follows the arbiter's turn, S2
one that follows a valid S0 word, the buffer manager one that follows a
valid S1 word, and its commit, rollback and drop event flags clear in a
cycle that follows a valid S2 word. The buffer manager sees a new release
pointer only in the cycle after the drain gate was open, which is a wake
term too. The hold is a margin against a wake term that comes a cycle late,
for example a word that reaches S0 in the cycle after the wake falls, and
the RTL has no such term. The mutant check's equivalence proof of this
mutant gave no verdict within its time limit, so the mutant stayed a
survivor. It only lowers power, by stopping the pipeline clock sooner after
each burst, so the idle power check cannot catch it either.
