Release 1.3 sign-off of the 1.5 GHz grade from a clean checkout
===============================================================

A fresh clone of commit c15cf3f, with an empty build link and home
folder, ran ``make signoff GRADE=1500 SIGNOFF_FLAGS="--record -j 4"
THREADS=8`` from 00:02 to about 01:30, beside run 37. Its final DEF
(SHA-256 609ffd51...) equals the working build of the same commit.

.. code-block:: text

   SIGNOFF PASS ufr_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_core_load_pct=83.2 synth_cells=52363 cell_area_um2=14789 power_mw=131.98
            period_ns=0.666 setup_slack_ns=0.021133 hold_slack_ns=0.005142
   checks: all passed
   exit 0

The hand-off read-back passed at SS and FF, every item within -0.6 to
+0.9 ps of the layout (``pb_ready_i`` setup at SS: views 26.4 ps, layout
26.3 ps), where run 34 missed that item by 5.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (c9cbc83)
     - Run 38
   * - Setup / hold slack, sign-off
     - +41.6 / +1.3 ps
     - +21.1 / +5.1 ps
   * - Core skew at SS / FF
     - 56.8 / 42.8 ps
     - 56.2 / 42.3 ps
   * - Core insertion at SS
     - 372.4 ps
     - 378.3 ps
   * - Lane insertion / spread at SS
     - at most 145.6 / 14.3 ps
     - at most 146.2 / 14.7 ps
   * - Idle cell power, TT / SS
     - 7.3% / 10.6%
     - 7.6% / 10.9%
   * - Power at TT
     - 131.9 mW
     - 132.0 mW
   * - IR drop, worst rail
     - not in run 34's record
     - 0.58% (4.1 mV)
   * - Cell area
     - 14,584 um2
     - 14,789 um2
   * - Mutants caught (all / control)
     - mutant check passed
     - 86.7% / 90.0%
   * - Read-back
     - 1 item failed
     - passed

The setup slack fell from +41.6 to +21.1 ps, on an inner path of the
aligner and buffer manager, and the core insertion at SS keeps only 1.7 ps
to its limit of 380 ps, with the skew 3.8 ps inside 60 ps. Both rest on
the clock pad stage (14 ``BUFx12`` pads, floor 322 ps). ``--record``
renewed the grade's rows of ``runs/signoff.csv``. The release run
(``--release``) was not made.
