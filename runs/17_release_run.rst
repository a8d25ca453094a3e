Release run of release 1.0
==========================

After run 16, ``signoff run signoff/ufr.toml --release --out
build/signoff/release -j 6`` ran in the same clean clone of commit
26e7bc6, on the build that run 16 made, from 14:42 to 15:48 (66 minutes).
A release run applies the release bars, under which nothing may stand
open, and compares the figures with ``runs/signoff.csv``. It ended with
exit status 0.

.. code-block:: text

   SIGNOFF PASS ufr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 3994 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
         setup_slack_ns 0.019861, recorded as 0.019861 (within 0.0142)
         hold_slack_ns 0.004281, recorded as 0.004281 (within 0.0142)
         power_mw 129.02, recorded as 129.02 (within 2.58)
         die_area_um2 53496, recorded as 53496 (within 1.07e+03)
         bench_core_load_pct 88.6, recorded as 88.6 (within 1.77)

Every check that passed in run 16 passed again, with the same item
counts, and the record check found all 16 recorded figures equal to
those of ``runs/signoff.csv``. The mutant check gave the same draw and
the same four survivors (10, 16, 18 and 21) as runs 15 and 16. The bench
check noted 42 s for the 12 runs (over 40 s makes the gate-level and
mutant checks slow); both passed.

Release 1.0 is therefore commit 26e7bc6, signed off. Its views,
constraints and reports are those that run 16 gathered in
``build/handoff``, whose manifest names 26e7bc6 for every file.

README commands on fresh clones
-------------------------------

In another fresh clone, of commit 748afba (the release commit with run
16's record), ``make model`` first stopped because the protocol models' checker
was not installed (``rumur: command not found``), as the README says it
needs the Debian package rumur; after ``apt-get install rumur`` both
models passed (159,306 and 235,190 states). ``make sim-gaps`` passed in
the simulator with both lane turns (``BENCH PASS``, 695 frames, worst
latency 19.0 core cycles).

In the release clone, ``make checks-bad check-handoff-bad`` then showed
every measurement and the read-back failing on its bad case
(``checks-bad: every check failed on its bad case``, ``hand-off read-back
failed on its bad view as expected``; 23 minutes, exit 0), and left the
checkout clean.

``.ci/run`` in a third fresh clone, of commit 73648a7, with an empty home
folder and ``CI=true``, ran ``make test`` to its end and exited 0 in 37
minutes (15:49 to 16:26), while the bad cases above ran beside it.
