Trial of a counter saturation step
==================================

Commit a596a79, named here, was made in a session whose commits were
lost before they landed; the step that this trial led to landed as part
of commit 26e7bc6 (run 15).

Survivor 14 of the mutant draw makes drop counter 6 (``DROP_QUEUE_FULL``)
of port 5 saturate at 0xFFDF instead of 0xFFFF. A trial step at the end of
the ``counters`` run, on commit a596a79 in a scratch build, held
``pb_ready_i`` low until port 5's queue held 24 descriptors, then sent
65,556 minimum frames (start, eight data blocks and a terminate each,
good FCS) on lane 1 at a 0.72 ns lane period, with the reference model
and the stream monitor out of the loop, and read the counter twice.

.. code-block:: text

   design:         DROP_QUEUE_FULL read 0000ffff, then 00000000         BENCH PASS
   mutated copy:   DROP_QUEUE_FULL of port 5 saturated at 0000fff3      BENCH FAIL

The mutated copy changed the saturation value of every 16-bit counter with
a two-bit step, not only that of port 5's counter 6, so the run's
existing ``UNALIGNED_BLOCKS`` saturation step failed on it too; the line
above is the new check's own.

.. list-table::
   :header-rows: 1

   * - ``counters`` run (Verilator, CPU time)
     - Before
     - With the step
   * - Clean RTL
     - 5.2 s
     - 29.2 to 30.3 s
   * - All 12 runs together
     - 15.2 s
     - about 40 s (limit 40 s)

The flood is 655,000 core cycles, simulated at about 26,000 core cycles a
second (the design alone runs at about 62,000 in Verilator, the full bench
at about 14,000). With the bench at its limit the step was not taken in.
Neither the sign-off bench check nor the gate-level runs were made with
it; from the present ``counters`` gate-level runs (21 to 56 s for 69 us),
each gate-level start of the longer run would take about 2.5 minutes on
the synthesized netlist and 6.5 on the final one. Ways to make it fit,
not yet tried: stop lane 0's random idle words during the flood, and let
the flood take the place of the ``UNALIGNED_BLOCKS`` saturation step.
