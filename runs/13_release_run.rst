Release run of a first release attempt
======================================

The commits named here (f46fb74, a596a79, 8c2bbd5) were made in a
session whose commits were lost before they landed; run 12 says what
f46fb74 held. The name release 1.0 used below passed to the release of
runs 16 and 17, on commit 26e7bc6. The picture fix of 8c2bbd5 landed as
commit 459a401.

After run 12, ``signoff run signoff/ufr.toml --release --out
build/signoff/release -j 6`` ran in the same clean clone of commit
f46fb74, on the build that run 12 made. A release run applies the release
bars, under which nothing may stand open, and compares the figures with
``runs/signoff.csv``. It took 64 minutes.

.. code-block:: text

   SIGNOFF FAIL ufr (not signed off): 28 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 3831 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       18 of 18 items passed, 0 s

Every check that passed in run 12 passed again, and the record check
found every main figure within 2% of run 12's. The mutant check gave the
same draw and the same five survivors (10, 14, 16, 18 and 21) as runs 11
and 12. Its row in ``signoff/pending``, which keeps run 12 open rather
than failed, does not count at a release, so the release fails on it.

The block is therefore not signed off. Release 1.0 is handed over with
this verdict: its views, constraints and reports are those of run 12, and
the README and the integration notes say that the mutant check is open
and why.

README commands on fresh clones
-------------------------------

In the same clone, ``make checks-bad check-handoff-bad`` then showed
every measurement and the read-back failing on its bad case (18 minutes,
exit 0). In other fresh clones, ``make model`` passed both protocol
models, ``make sim-gaps`` passed in the simulator with both lane turns,
and ``.ci/run`` with an empty home folder ran ``make test`` to its end in
37 minutes (commit a596a79). The one fix that these runs called for was
the picture's time stamps (commit 8c2bbd5).
