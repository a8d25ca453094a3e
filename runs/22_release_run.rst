Release run of release 1.1
==========================

``signoff run signoff/ufr.toml --release --out build/signoff/release -j 6``
ran on the build of run 21 (commit 7254925), in the same clone with an
empty home folder, from 00:33 to 01:33 (60 minutes). It started when run
21's sign-off command had ended, while run 21's ``make checks`` and
hand-off were still running beside it on 4 threads, so its check times
are longer than run 21's.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 3577 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ufr: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check that passed in run 21 passed again, with the same item
counts, and the record check compared all 18 recorded figures with
``runs/signoff.csv``. Each lies within its band, so the file was not
renewed. The ones that moved from release 1.0's record:

.. code-block:: text

   setup_slack_ns 0.017343, recorded as 0.019861 (within 0.0142)
   cell_area_um2 14353, recorded as 14347 (within 287)
   synth_cells 52456, recorded as 52915 (within 1.06e+03)
   wire_length_um 8.1505e+05, recorded as 8.1468e+05 (within 1.63e+04)
   power_mw 129.03, recorded as 129.02 (within 2.58)

The synthesized cell count is that of the 1.1 RTL, which the equivalence
check compares the patched netlist with; the layout keeps release 1.0's
netlist and adds the 72 patch cells. The mutant check drew the same
survivors as run 16 (10, 16, 18 and 21 of all modules; 90 and 106 of the
control draw). The bench check noted 44 s for the 12 runs, with run 21's
measurements running beside it.

Release 1.1 is therefore commit 7254925, signed off. Its views,
constraints and reports are those that run 21 gathered in
``build/handoff``, whose manifest names 7254925 for every file.
