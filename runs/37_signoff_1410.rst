Release 1.3 sign-off of the 1.41 GHz grade from a clean checkout
================================================================

A fresh clone of commit afef2e0, with an empty build link and home
folder, ran ``make signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8`` from
23:30 to 00:54 (84 minutes), beside run 38. The grade's layout is that of
a53a09a: its final DEF (SHA-256 26fb7220...) equals run 36's working
build and the working build of c15cf3f, whose ECO stage change leaves this
grade's result as it was.

.. code-block:: text

   SIGNOFF PASS ufr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_core_load_pct=88.6 synth_cells=52467 cell_area_um2=14664 power_mw=129.46
            period_ns=0.709 setup_slack_ns=0.044786 hold_slack_ns=0.007055
   checks: all passed
   exit 0

The hand-off read-back passed at SS and FF, every item within -0.6 to
+0.8 ps of the layout (``pb_ready_i`` setup at SS: views 60.3 ps, layout
60.8 ps; hold 64.7 against 64.4 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (c9cbc83)
     - Run 37
   * - Setup / hold slack, sign-off
     - +30.6 / +6.7 ps
     - +44.8 / +7.1 ps
   * - Core skew at SS / FF
     - 56.8 / 36.9 ps
     - 55.8 / 39.7 ps
   * - Core insertion at SS
     - 361.7 ps
     - 361.4 ps
   * - Lane insertion / spread at SS
     - at most 126.3 / 11.5 ps
     - at most 126.6 / 11.2 ps
   * - Idle cell power, TT / SS
     - 6.7% / 10.0%
     - 6.6% / 10.0%
   * - Power at TT
     - 129.5 mW
     - 129.5 mW
   * - IR drop, worst rail
     - not in run 34's record
     - 1.16% (8.1 mV)
   * - Cell area
     - 14,638 um2
     - 14,664 um2
   * - Mutants caught (all / control)
     - 26 of 30 / 18 of 20
     - 86.7% / 90.0%
   * - Read-back
     - passed
     - passed

``--record`` renewed the grade's rows of ``runs/signoff.csv``. The
release run (``--release``) was not made.
