Sign-off of the 1.5 GHz grade from a clean checkout, with the clock pad stage
=============================================================================

``make signoff GRADE=1500 SIGNOFF_FLAGS="--record -j 6" THREADS=8`` ran in
a fresh clone of commit 4dfc8d2, with the build link pointing at an empty
folder and an empty home folder, from 22:53 to 01:11 (137 minutes),
with the CI rehearsal of commit 24d902e beside it for its first 75
minutes. It rebuilt release 1.0's base, release 1.1's patch and the grade
from the committed files, then ran the sign-off command on the grade, the
project's measurements (``make checks``) and the hand-off with its
read-back. It ended with exit status 0.

.. code-block:: text

   base: every file equals release 1.0
   release 1.1: every file equals its sign-off build
   SIGNOFF PASS ufr_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_core_load_pct=83.2 synth_cells=52578 die_area_um2=53496 core_area_um2=51508
            cell_area_um2=14877 wire_length_um=8.4823e+05 power_mw=131.44 period_ns=0.666
            setup_slack_ns=0.020358 hold_slack_ns=0.006928 ...
   PASS  clk_core insertion at SS 367.3 ps, at most 380
   PASS  clk_core skew at SS 56.0 ps, at most 60
   PASS  clk_core insertion at FF 218.6 ps, at most 380
   PASS  clk_core skew at FF 38.4 ps, at most 60
   PASS  idle cell power against full load at TT 6.3% (0.97 of 15.46 mW), at most 15%
   note  idle cell power against full load at SS: 9.8% (1.26 of 12.79 mW), at most 15%, reported only
   PASS  SLVT share 0.1%, at most 25%
   PASS  starting utilization 62.1% (12099 um2 synthesized), target 63% +- 1
   checks: all passed
   handoff: 20 files in build/g1500/handoff, 0 reports missing
   PASS  clk_core_i minimum period in the view at SS 657.9 ps, at most the period of clk_core, 666.0 ps
   PASS  clk_core_i minimum period in the view at FF 436.0 ps, at most the period of clk_core, 666.0 ps
   (149 PASS lines in all, 0 FAIL; the 20 read-back items each within 5 ps)

The grade's final DEF has the same SHA-256 as the working build of run 29
(977435058a0d...), so the layout repeats from the committed files. The
sign-off command took 3,980 s, the mutant check last. The record check
was not applicable in this run, which renewed the grade's rows of
``runs/signoff.csv`` (``--record``); they are committed with the layout
picture that the build drew again; the checkout was otherwise clean.
Because those two files had changed by the time the measurements and the
hand-off ran, the figures files and the hand-off manifest name the
commit as ``4dfc8d2-dirty``: the build inputs are those of 4dfc8d2.

Figures against release 1.1
---------------------------

Sign-off figures are from each run's ``report.json``; clock, lane, idle,
SLVT and utilization figures from ``make checks``. Release 1.1's are
those of run 21 (commit 7254925); run 26 (the grade before the clock
pad stage) is given where a figure moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 21)
     - 1.5 GHz grade (this run)
   * - Core period
     - 709 ps
     - 666 ps
   * - Setup, sign-off, func SS, worst path
     - +17.3 ps, ``pb_ready_i`` to the stream register
     - +20.4 ps, ``u_block_dec.s1_select_o[5]`` to
       ``u_aligner.g_port[0].crc_port_q[29]`` (run 26: +19.5 ps)
   * - Setup at TT / FF
     - -
     - +89.8 / +95.6 ps, ``lane1_data_i[8]`` to ``u_lane1_rx.fall_q[8]``
   * - Hold, sign-off, func FF, worst path
     - +4.3 ps
     - +6.9 ps, ``g_queue[4]`` descriptor entry 7 to entry 17 (scan
       input, ``desc_q[43]``) (run 26: +5.8 ps)
   * - Hold at SS / TT
     - -
     - +26.3 ps, ``u_lane0_fifo.u_drop_sync.stage2_q[0]`` to
       ``u_lane_arb.abort_request_q[1]`` (scan input) / +13.8 ps
   * - Minimum period of ``clk_core_i`` in the SS view
     - 686.1 ps
     - 657.9 ps (run 26: 639.7 ps)
   * - SLVT share
     - 0%
     - 0.1% (42 cells, on setup paths between gated registers, by the
       rule of ``flow/vt_swap.tcl``)
   * - Synthesized / placed cells
     - 52,480 / 76,957
     - 52,578 / 82,489 (15 of them clock pads)
   * - Standard-cell area
     - -
     - 14,876.6 um2
   * - Starting utilization
     - 62.1%
     - 62.1%
   * - Core insertion at SS / skew at SS / skew at FF
     - 360.2 / 52.8 / 34.9 ps
     - 367.3 / 56.0 / 38.4 ps (run 26: 367.1 / 64.2 / 48.5 ps)
   * - Lane insertion at SS, most / spread, most
     - 135.0 / 14.8 ps
     - 132.0 / 7.5 ps
   * - Idle ratio TT / SS
     - 6.3% / 9.5%
     - 6.3% (0.97 of 15.46 mW) / 9.8% (1.26 of 12.79 mW)
   * - Power at TT / memories / leakage
     - 129.0 mW / 115.5 mW / -
     - 131.44 mW / 117.71 mW / 3.14 mW
   * - Static IR drop, VDD / VSS
     - 0.70% (4.9 mV) / 0.74% (5.21 mV)
     - 0.63% (4.43 mV) / 0.81% (5.68 mV), both worst at
       ``clkbuf_0__026609_``
   * - Frozen check against release 1.1
     - (against release 1.0: 72 cells added, 0 removed, resized or moved)
     - ports, pins, pin order, outline kept; 14,200 cells added, 8,668
       removed, 32,648 resized, 68,143 moved, 92,117 nets rerouted
   * - Sustained load
     - 88.6%
     - 83.2% (goal 82.7 to 83.8)
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - DRC
     - 0 judged; 69,401 markers in 13 stock rules not judged
     - 0 judged; 73,960 markers in 14 stock rules not judged; 115 of
       572 windows
