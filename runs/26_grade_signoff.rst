Sign-off of the 1.5 GHz grade from a clean checkout
===================================================

``make signoff GRADE=1500 SIGNOFF_FLAGS="--record -j 6" THREADS=8`` ran in
a fresh clone of commit 7ca59f6, with the build link pointing at an empty
folder and an empty home folder, from 06:21 to 08:54 (153 minutes). It
rebuilt release 1.0's base, release 1.1's patch and the grade from the
committed files, then ran the sign-off command on the grade, the
project's measurements (``make checks``) and the hand-off with its
read-back. It ended with exit status 2, because the clock report missed
the core skew at SS.

.. code-block:: text

   base: every file equals release 1.0
   release 1.1: every file equals its sign-off build
   SIGNOFF PASS ufr_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... bench_core_load_pct=83.2 synth_cells=52578 die_area_um2=53496 power_mw=131.38
            period_ns=0.666 setup_slack_ns=0.019509 hold_slack_ns=0.005751 ...
   FAIL  clk_core skew at SS 64.2 ps, at most 60
   FAIL  skew over clk_core and clk_ctrl registers at SS 64.2 ps, at most 60
   checks: missed in check-clocks
   handoff: 20 files in build/g1500/handoff, 0 reports missing

The grade's final DEF has the same SHA-256 as the working build of run 25
(attempt B), so the layout repeats from the committed files. The record
check was not applicable, since ``runs/signoff.csv`` had no rows for
``ufr_1500``; ``--record`` wrote them, and they are committed with this
record. Every read-back item (20 at SS and FF) passed within 5 ps.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 21)
     - 1.5 GHz grade (this run)
   * - Core period
     - 709 ps
     - 666 ps
   * - Setup, sign-off, func SS / TT / FF
     - +17.3 ps / - / -
     - +19.5 / +89.8 / +95.6 ps
   * - Hold, sign-off, FF / SS
     - +4.3 ps / -
     - +5.8 / +26.4 ps
   * - Minimum period of clk_core_i in the SS view
     - 686.1 ps
     - 639.7 ps
   * - SLVT share
     - 0%
     - 0.1% (43 cells, on setup paths of gated registers)
   * - Synthesized cells / placed cells
     - 52,480 / 76,957
     - 52,578 / 82,462
   * - Standard-cell area
     - 
     - 14,873 um2
   * - Starting utilization
     - 62.1%
     - 62.1% (62.2% at the floorplan)
   * - Core insertion at SS / skew at SS / skew at FF
     - 360.2 / 52.8 / 34.9 ps
     - 367.1 / 64.2 (limit 60) / 48.5 ps
   * - Lane insertion at SS, most / spread, most
     - 135.0 / 14.8 ps
     - 132.0 / 7.5 ps
   * - Idle ratio TT / SS
     - 6.3% / 9.5%
     - 6.1% (0.94 of 15.40 mW) / 9.7% (1.23 of 12.74 mW)
   * - Power at TT / memories / leakage
     - 129.0 mW / 115.5 mW / -
     - 131.4 mW / 117.7 mW / 3.14 mW
   * - Static IR drop, worst rail
     - 0.74%
     - 0.80% (5.57 mV)
   * - Frozen check against release 1.1
     - 
     - ports, pins, pin order, outline kept; 14,173 cells added, 8,668
       removed, 32,646 resized, 68,143 moved
   * - Sustained load
     - 88.6%
     - 83.2% (goal 82.7 to 83.8)
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20, the same survivors

The grade is not signed off: the sign-off command passes, but the
project's clock report misses the core skew at SS (run 25), which
``signoff/pending`` lists. The release run (``--release``) was not made
in this session.
