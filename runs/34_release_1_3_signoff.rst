Release 1.3 sign-off from clean checkouts
=========================================

Two fresh clones of commit c9cbc83, each with an empty build link and an
empty home folder, ran side by side:

- 1.41 GHz grade: ``make signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8``
- 1.5 GHz grade: ``make signoff GRADE=1500 SIGNOFF_FLAGS="--record -j 4" THREADS=8``

Each took 81 minutes. Both final DEFs equal those of the working build of
run 33 (SHA-256 a44c1da8... and 3e4f38a6...).

.. code-block:: text

   SIGNOFF PASS ufr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ufr_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: all passed                                    (both grades)
   FAIL  pb_ready_i setup slack at SS views 35.9 ps, layout 41.3 ps, -5.4 ps, at most 5 apart   (1.5 GHz grade)

The bench (18 of 18 items, the new cases of run 32 among them), the
gate-level runs on the routed netlists (24 of 24 items), coverage,
mutants, equivalence, the frozen check and every layout check passed in
both grades. ``make checks`` passed in both. The hand-off read-back passed
in the 1.41 GHz grade and failed one item in the 1.5 GHz grade: the views'
setup slack of ``pb_ready_i`` at SS is 5.4 ps below the layout's own, over
the read-back's 5 ps bar. The make target therefore exited non-zero for the
1.5 GHz grade. The cause was not traced in this run, and the item stays a
listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.41 GHz, release 1.1 (run 21)
     - 1.41 GHz, release 1.3
     - 1.5 GHz, release 1.2 (run 30)
     - 1.5 GHz, release 1.3
   * - Setup slack, sign-off
     - +17.3 ps
     - +30.6 ps
     - +20.4 ps
     - +41.6 ps
   * - Hold slack, sign-off
     - +4.3 ps
     - +6.7 ps
     - +6.9 ps
     - +1.3 ps
   * - Core skew at SS / FF
     - 52.8 / 34.9 ps
     - 56.8 / 36.9 ps
     - 56.0 / 38.4 ps
     - 56.8 / 42.8 ps
   * - Core insertion at SS
     - 360.2 ps
     - 361.7 ps
     - 367.3 ps
     - 372.4 ps
   * - Sustained load
     - 88.6%
     - 88.6%
     - 83.2%
     - 83.2%
   * - Power at TT
     - 129.0 mW
     - 129.5 mW
     - 131.4 mW
     - 131.9 mW
   * - Idle ratio TT / SS
     - 6.3% / 9.5%
     - 6.7% / 10.0%
     - 6.3% / 9.8%
     - 7.3% / 10.6%
   * - Synthesized cells
     - 52,915
     - 52,467
     - 52,578
     - 52,363
   * - Cell area
     - 14,347 um2
     - 14,638 um2
     - 14,877 um2
     - 14,584 um2
   * - SLVT share
     - 0%
     - 0.0%
     - 0.1%
     - 0.0%

``--record`` renewed both grades' rows of ``runs/signoff.csv``. The
release runs (``--release``) were not made.
