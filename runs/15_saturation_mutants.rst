Mutant check with the counter saturation step
=============================================

The commits named here (d029682, f46fb74) were made in a session whose
commits were lost before they landed. The bench of d029682 landed
unchanged as part of commit 26e7bc6, whose whole sign-off and release run
are runs 16 and 17.

Commit d029682 takes the saturation step of run 14 into the ``counters``
run, made to fit: during the flood lane 1 follows the core clock at one
word a cycle, its driver runs from delays alone, and lane 0 runs ten
times slower with zero idle words. The ``UNALIGNED_BLOCKS`` saturation
step stays, because it checks another counter with the reference model in
the loop.

.. list-table::
   :header-rows: 1

   * - Bench (sign-off bench check, CPU time)
     - Before (run 12)
     - d029682
   * - ``counters`` run
     - 4.8 s
     - 22.0 s
   * - All 12 runs together
     - 15.2 s
     - 32.3 s (limit 40 s)

``signoff run signoff/ufr.toml --only mutants`` on commit d029682, in the
working build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 814 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   14,all,caught,test=counters,"rtl/ufr_saturating_counter.sv:25: bit 5 of a constant inverted in
      'count_o <= '1;', in the logic of u_regs.g_port[5].g_counter[6].u_counter.count_o ..."

The four survivors left (10, 16, 18 and 21) only keep a clock gate open
or a memory enabled while idle. The mutant row is removed from
``signoff/pending``, which is now empty.

Not run: a whole ``make signoff`` of this commit from a clean checkout,
and the release run. Release 1.0 (commit f46fb74, runs 12 and 13) keeps
its verdict; only such a run of a later commit can show SIGNOFF PASS.

The gate-level check passes on both netlists of the 4d53ddd layout with
the new step (24 of 24, ``--only gatesim`` with 4 cores, 1,054 s against
684 s before). Each ``counters`` start now takes 128 to 140 s of CPU on
the synthesized netlist and 259 to 271 s on the final one.
