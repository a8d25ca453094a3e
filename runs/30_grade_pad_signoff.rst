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

Figures of the sign-off report (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 26 (before the clock pad stage)
   * - Setup, func SS / TT / FF
     - +20.4 / +89.8 / +95.6 ps
     - +19.5 ps at SS
   * - Hold, func FF / TT / SS
     - +6.9 / +13.8 / +26.3 ps
     - +5.8 ps at FF
   * - Power at TT, memories, leakage
     - 131.44 mW, 117.71 mW, 3.14 mW
     - 131.38 mW
   * - Static IR drop, worst rail
     - 0.81% (5.68 mV)
     - 0.80%
   * - Placed cells, cell area
     - 82,489, 14,876.6 um2
     - 82,462, 14,872.6 um2
   * - Frozen check against release 1.1
     - ports, pins, pin order, outline kept; 14,200 cells added, 8,668
       removed, 32,648 resized, 68,143 moved, 92,117 nets rerouted
     - the same items kept
   * - Mutants, all / control
     - 86.7% / 90%
     - the same
   * - DRC
     - 0 judged violations; 73,960 markers in 14 rules that stock blocks
       also break, not judged; 115 of 572 windows
     -
