Release run of the 1.5 GHz grade with the clock pad stage
=========================================================

In the clone of run 30 (commit 4dfc8d2, empty build link and empty home
folder at its start), after ``make signoff GRADE=1500`` had ended with
exit status 0, ``signoff run signoff/ufr_1500.toml --release --out
build/signoff/release -j 6`` ran on that build from 00:32 to 01:40 (67
minutes), beside the last 39 minutes of run 30's measurements and
hand-off. The clone's checkout was 4dfc8d2 with ``runs/signoff.csv`` and
``doc/layout_1500.png`` as run 30 had rewritten them, each equal to its
content in commit 8eb5233, which committed them; no other file differed
from 4dfc8d2.

It ended with exit status 0:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 607 s
   PASS  drc          3 of 3 items passed, 3761 s
   PASS  mutants      2 of 2 items passed, 4009 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ufr_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_core_load_pct=83.2 synth_cells=52578 die_area_um2=53496 core_area_um2=51508
            cell_area_um2=14877 wire_length_um=8.4823e+05 power_mw=131.44 period_ns=0.666
            setup_slack_ns=0.020358 hold_slack_ns=0.006928 ...

Every figure equals run 30's, and the record check found the main
figures within 2% of the rows that run 30 wrote. Nothing was listed in
``signoff/pending``, which the release bars require.

The grade is signed off: SIGNOFF PASS from a clean checkout (run 30) and
in the release run (this run), with the frozen check passing against
release 1.1's layout, the project's measurements and the read-back
passing, and release 1.0's base and release 1.1 rebuilt equal to their
sign-off builds.
