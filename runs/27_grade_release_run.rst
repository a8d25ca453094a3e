Release run of the 1.5 GHz grade
================================

In a fresh clone of commit 211b22a (whose build inputs are those of run
26's commit 7ca59f6), with the build link pointing at an empty folder and
an empty home folder, ``make signoff GRADE=1500 SIGNOFF_FLAGS="-j 6"
THREADS=8`` started at 16:58. It rebuilt release 1.0's base, release
1.1 and the grade from the committed files and compared the first two:

.. code-block:: text

   base: every file equals release 1.0
   release 1.1: every file equals its sign-off build

The grade's synthesized netlist has the same SHA-256 as the working
build's, whose final DEF equals run 26's (a2fac818...). The sign-off
command had passed its lock, size, structure and design checks when the
make run was stopped by its process group at 17:31, so that the release
run could finish within the session: the two cannot run side by side in
the machine's memory, and run 26 already holds the plain sign-off of the
same build inputs from a clean checkout. The project's measurements and
the hand-off of this clone were therefore not run; those of run 26 stand.

Then ``signoff run signoff/ufr_1500.toml --release --out
build/signoff/release -j 6`` ran on that build, from 17:31.

It ended at 18:42 (71 minutes) with exit status 0:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 498 s
   PASS  slack        36 of 36 items passed, 1055 s
   PASS  routing      5 of 5 items passed, 3024 s
   PASS  gatesim      24 of 24 items passed, 3339 s
   PASS  drc          3 of 3 items passed, 4020 s
   PASS  mutants      2 of 2 items passed, 4277 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... bench_core_load_pct=83.2 synth_cells=52578 cell_area_um2=14873 power_mw=131.38
            period_ns=0.666 setup_slack_ns=0.019509 hold_slack_ns=0.005751 ...
   SIGNOFF PASS ufr_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 26's, and the record check compared all 18
recorded figures with the grade's rows of ``runs/signoff.csv``. The frozen
check against release 1.1's final layout passed (ports, pins, pin order
and outline). The mutant check drew survivor 10 among others, as in run
26. The clone's checkout stayed clean.

The sign-off command therefore passes on the grade in a clean checkout
(run 26) and in the release run (this run). The grade is still not
signed off, because the project's clock report misses the core skew at
SS (64.2 ps against 60, run 26), which this build repeats; run 28 records
the attempts on it.
