Whole sign-off of release 1.1 from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS="-j 6" THREADS=8`` ran in a fresh clone of
commit 7254925, with the build link pointing at an empty folder and an
empty home folder, from 23:13 to 01:15 (121 minutes). It rebuilt
everything from the committed files: the base from the RTL of release 1.0
through every layout stage, synthesis of the 1.1 RTL and of the patch,
the patch, ECO and final stages, GDS, views, picture and hand-off (about
15 minutes), the comparison of the base with release 1.0, the sign-off
command in both modes at SS, TT and FF, the project's own measurements
(``make checks``) and the hand-off with its read-back. It ended with exit
status 0. ``--record`` was not given: the record check compares the
figures with ``runs/signoff.csv``.

.. code-block:: text

   base: 27 files against release 1.0
   base: every file equals release 1.0
   SIGNOFF PASS ufr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The build left the checkout clean: the picture step wrote
``doc/layout.png`` byte for byte as committed, and the hand-off manifest
names commit 7254925 for every file.

Commit 7254925 also carried, by a ``git commit -a``, drafts of the README
and the integration notes with their figures not yet filled in. Neither
file is an input of any build or check step; both were completed from
this run in later commits.

First attempt
-------------

The same command on commit f57e2e1, from 22:10, built the layout as
above, but ``make all`` no longer built the synthesized netlist
(``build/syn/ufr.v``), because the layout now starts from the base's
netlist. The sign-off command stopped the size, equivalence and gate-level
checks on the missing file, and the record check on the synthesized cell
count it could not measure:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/syn/ufr.v
   ERROR equiv        0 of 1 items passed, 89 s
   ERROR gatesim      12 of 13 items passed, 2840 s
   FAIL  record       16 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL ufr (not signed off): 26 passed; failed: gatesim, size, equiv, record

Commit 7254925 makes ``make all`` synthesize the RTL too. The layout of
that attempt is the same as this run's (``final.def`` has the same
SHA-256 in both builds, and in the working build of run 20). An earlier
start of it was stopped by hand three minutes in, by a stray ``pkill``
aimed at another build, and ran nothing to its end.

Check table
-----------

.. code-block:: text

   PASS  lock         2 of 2 items
   PASS  size         2 of 2 items
   PASS  structure    7 of 7 items
   PASS  design       14 of 14 items
   PASS  frozen       6 of 6 items      72 cells added, 0 removed, 0 resized, 0 moved; 139 nets rerouted
   PASS  electrical   13 of 13 items
   PASS  parasitics   3 of 3 items
   PASS  corners      11 of 11 items
   PASS  slack        36 of 36 items    +17.3 ps setup (func SS), +4.3 ps hold (FF)
   PASS  placement    4 of 4 items
   PASS  lvs          7 of 7 items
   PASS  crossings    6 of 6 items
   PASS  equiv        6 of 6 items      the patched netlist against the synthesized 1.1 RTL
   PASS  grid         7 of 7 items
   PASS  bench        18 of 18 items    88.6% load; the cut-frame cases of the errors run pass
   PASS  rtl          7 of 7 items      the patched netlist against the 1.1 RTL
   PASS  coverage     3 of 3 items      99.8% lines, 98.2% branches
   PASS  routing      5 of 5 items
   PASS  macros       15 of 15 items
   PASS  power        6 of 6 items      129.0 mW at TT
   PASS  exceptions   3 of 3 items
   PASS  constrained  19 of 19 items
   PASS  clocks       19 of 19 items
   PASS  sdc          25 of 25 items
   PASS  gatesim      24 of 24 items    the bench on the synthesized and the patched netlist
   PASS  ir           2 of 2 items      0.70% VDD, 0.74% VSS
   PASS  drc          3 of 3 items
   PASS  mutants      2 of 2 items      26 of 30 (86.7%, bar 85%); control 18 of 20 (90%, bar 70%)
   PASS  goals        2 of 2 items
   PASS  record       18 of 18 items    every recorded figure within its band of runs/signoff.csv
   N/A   antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.0 is run 16 (commit 26e7bc6); release 1.1 is this run. The
sign-off figures come from each run's ``report.json``, the worst paths
from its ``setup.rpt`` and ``hold.rpt``, and the lane, clock and idle
figures from ``make checks``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (run 16)
     - Release 1.1 (run 21)
   * - Setup slack, func SS (worst path)
     - +19.9 ps
     - +17.3 ps
   * - Setup slack, func FF
     - +96.1 ps
     - +96.1 ps
   * - Hold slack, func SS
     - +9.1 ps
     - +9.1 ps
   * - Hold slack, FF (both modes)
     - +4.3 ps
     - +4.3 ps
   * - Setup slack, shift SS
     - +850.5 ps
     - +850.0 ps
   * - Setup and hold at SS by the flow (ECO stage)
     - +21.1 / +5.3 ps (hold at FF)
     - +21.1 / +4.9 ps (hold at FF)
   * - Lane insertion at SS, rise / fall, lane 0 / 1
     - 121.7 / 130.7, 127.3 / 135.0 ps
     - 121.7 / 130.7, 127.3 / 135.0 ps
   * - Lane spread at SS, rise, lane 0 / 1
     - 14.8 / 7.8 ps
     - 14.8 / 7.8 ps
   * - Lane window slack at SS, setup / hold, lane 0 / 1
     - +83.7 / +36.5, +91.1 / +32.4 ps
     - +83.7 / +36.5, +91.1 / +32.4 ps
   * - Core clock insertion, SS / FF
     - 360.2 / 209.5 ps
     - 360.2 / 209.5 ps
   * - Core clock skew, SS / FF
     - 52.8 / 34.9 ps
     - 52.8 / 34.9 ps
   * - Control clock against the core's mean at SS
     - +7.9 ps
     - +7.9 ps
   * - IR drop, VDD / VSS
     - 0.700% (4.90 mV) / 0.744% (5.21 mV)
     - 0.700% (4.90 mV) / 0.744% (5.21 mV)
   * - Idle cell power against full load, TT / SS
     - 6.3% (0.95 of 15.17 mW) / 9.5% (1.19 of 12.51 mW)
     - 6.3% (0.95 of 15.18 mW) / 9.5% (1.19 of 12.52 mW)
   * - Power at TT, total / memories / leakage
     - 129.02 / 115.50 / 3.13 mW
     - 129.03 / 115.50 / 3.13 mW
   * - Synthesized cells (sign-off count)
     - 52,915
     - 52,456 (1.1 RTL; the layout keeps 1.0's netlist)
   * - Routed cells, no taps or fill
     - 76,885
     - 76,957
   * - Cell area
     - 14,347 um2
     - 14,353 um2
   * - Wire length
     - 814,683 um
     - 815,052 um
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Frozen check: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 72, 0, 0, 0; 139

The only timing figure that moved by more than a picosecond is the worst
setup slack. Its path, from ``pb_ready_i`` to
``u_drain.u_out_fifo.pb_eop_o``, has the same cells, loads and delays in
both releases, and the same required time (971.6 ps); the data arrival
grows by 2.6 ps only because its start moves. The sign-off command counts
the input budget from the register nearest the mean arrival of
``clk_core``, and the mean moved by a fraction of a picosecond, which made
that register another one: ``g_queue[0].u_desc_queue.rd_hot_q[11]`` at
343.4 ps in 1.0, ``u_drain.u_out_fifo.pb_data_o[20]`` at 345.9 ps in 1.1.
The clock tree cells and wires are those of 1.0, so the mean can only
have moved through the extracted coupling of the clock nets to the
rerouted nets, which was not traced further. The hand-off constraints
moved in the same way, by at most 0.6 ps. The
record check allows 2% of the period (14.2 ps) for a slack, so
``runs/signoff.csv`` was not renewed: no recorded figure moved beyond its
band.

Worst paths
-----------

The three worst setup and hold paths of each mode at SS and FF (start,
end, slack), read from the sign-off command's ``setup.rpt`` and
``hold.rpt`` of each mode and corner. Against run 16, every hold path is
the same to 0.1 ps. The first func SS setup path moved by the budget
reference above and the next two (into the buffer manager) by 0.6 and
0.7 ps; the shift paths from ports moved by 0.4 to 0.6 ps, because the
scan budgets count from a register chosen in the same way:

.. code-block:: text

   func  SS setup  +17.3 ps  pb_ready_i  ->  u_drain.u_out_fifo.pb_eop_o$_DFFE_PP_
   func  SS setup  +28.9 ps  u_aligner.s2_tail_o[16]$_DFF_P_  ->  u_buf_mgr.s4_commit_q[2]$_DFF_P_
   func  SS setup  +29.1 ps  u_aligner.s2_tail_o[16]$_DFF_P_  ->  u_buf_mgr.s4_commit_q[1]$_DFF_P_
   func  SS hold    +9.1 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   func  SS hold   +22.1 ps  u_drain.sel_hot_q[2]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[40]$_DFF_P_
   func  SS hold   +25.4 ps  g_queue[6].u_desc_queue.g_entry[18].desc_q[24]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[24]$_DFF_P_
   func  FF setup  +96.1 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   func  FF setup  +96.3 ps  lane0_data_i[23]  ->  u_lane0_rx.fall_q[23]$_DFF_N_
   func  FF setup  +96.5 ps  lane0_data_i[32]  ->  u_lane0_rx.fall_q[32]$_DFF_N_
   func  FF hold    +4.3 ps  g_queue[5].u_desc_queue.g_entry[13].desc_q[58]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[1].desc_q[22]$_DFF_P_
   func  FF hold    +4.8 ps  g_queue[5].u_desc_queue.g_entry[4].desc_q[42]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[12].desc_q[70]$_DFF_P_
   func  FF hold    +5.3 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   shift SS setup +850.0 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]$_DFF_N_
   shift SS setup +872.9 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   shift SS setup +873.3 ps  lane0_data_i[23]  ->  u_lane0_rx.fall_q[23]$_DFF_N_
   shift SS hold    +9.1 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_
   shift SS hold   +22.1 ps  u_drain.sel_hot_q[2]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[40]$_DFF_P_
   shift SS hold   +25.4 ps  g_queue[6].u_desc_queue.g_entry[18].desc_q[24]$_DFF_P_  ->  g_queue[6].u_desc_queue.g_entry[6].desc_q[24]$_DFF_P_
   shift FF setup +1007.5 ps  scan_in_i[15]  ->  u_lane1_rx.fall_q[0]$_DFF_N_
   shift FF setup +1021.2 ps  scan_in_i[14]  ->  u_lane0_rx.fall_q[0]$_DFF_N_
   shift FF setup +1026.5 ps  lane0_data_i[26]  ->  u_lane0_rx.fall_q[26]$_DFF_N_
   shift FF hold    +4.3 ps  g_queue[5].u_desc_queue.g_entry[13].desc_q[58]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[1].desc_q[22]$_DFF_P_
   shift FF hold    +4.8 ps  g_queue[5].u_desc_queue.g_entry[4].desc_q[42]$_DFF_P_  ->  g_queue[5].u_desc_queue.g_entry[12].desc_q[70]$_DFF_P_
   shift FF hold    +5.3 ps  u_drain.count_cap_q[3]$_DFF_P_  ->  u_drain.beat_length_q[0]$_DFF_P_

Patch
-----

.. code-block:: text

   patch: 72 cells in the patch netlist
   patch: wires taken off 67 of the 139 nets that the patch touches
   patch: wires of 78882 other nets held, 1646720 shapes
   patch: router markers at eco_cause_120_, moving them 2 rows
   patch: router markers at eco_cause_120_, moving them -4 rows
   patch: 2 rounds of moves
   router violations: 0
   patch: 72 cells added, 0 removed, 0 resized, 0 moved, 3 reconnected
   patch: 139 nets rerouted, 0 of them not touched by the patch
   eco: nothing to fix, setup wns 21.1 ps at slow, hold wns 4.9 ps at fast,
     no limit, gating or router violations

Measurements and hand-off
-------------------------

``make checks`` passed every measurement (142 PASS lines, none failing),
with the figures of the table above:

.. code-block:: text

   PASS  clk_core insertion at SS 360.2 ps, at most 380
   PASS  clk_core skew at SS 52.8 ps, at most 60
   PASS  idle cell power against full load at TT 6.3% (0.95 of 15.18 mW), at most 15%
   PASS  SLVT share 0.0%, at most 25%
   PASS  starting utilization 62.1% (12092 um2 synthesized), target 63% +- 1
   checks: all passed

The hand-off gathered 20 files, every one named with commit 7254925 in
the manifest, and the read-back agreed within 5 ps at SS and FF, closest
at the setup slack of ``pb_ready_i`` at FF (views 184.5 ps, layout
185.5 ps). Compared with the hand-off of release 1.0 (run 16) by the
SHA-256 of each file and by every timing table of the Liberty views (a
comparison made for this record, outside the project's checks):
``ufr.lef`` and ``ufr_scan_chains.txt`` are equal; the Liberty views have
the same 758 arcs, with the clock tree arcs within 0.01 ps at every
corner, the ``mpcp_time_i`` setup and hold arcs within 0.88 ps (SS),
0.58 ps (TT) and 0.45 ps (FF), the ``clk_core_i`` minimum period within
0.50 ps (SS) and every other arc within 0.07 ps; the constraints differ
in the commit they name and in the ``clk_core`` arrival that the budgets
count from (at most 0.6 ps). The integration notes (ECO from release
1.0) give this to the chip.

The figures of ``make checks`` are the same, file for file, as those of
the first attempt on f57e2e1, whose layout is the same.

What was not run here: the CI command as a whole (its changed targets ran
one by one in the first attempt's build: ``check-floorplan`` and its bad
case, ``scan-flush`` and its bad case, ``early``; ``check-base-bad`` and
``equiv-layout`` in the working build of run 20, where the routed netlist
was proved equivalent to the RTL).

