Base and patch build of the working tree
========================================

This build ran the whole layout of the functional patch from a working
tree, before the scripts were committed: the fixed block decoder of
f430ba1 in ``rtl/``, the bench of release 1.0, and the base, patch and ECO
rules and stages with the content later committed as 63ee41e and f895788. ``make final check-base gds THREADS=8`` in a build
folder of its own, then the sign-off command twice. The build folder kept
nothing from earlier builds, so every stage ran.

Base
----

The base synthesis of the release 1.0 RTL (the sources, with the block
decoder taken back by the reverse patch) took 23 s, and the base stages
gave setup +21.1 ps at SS and hold +5.3 ps at FF on the routed wires, as
the flow of release 1.0 did. ``make check-base`` then found every file of
its list equal to release 1.0:

.. code-block:: text

   base: 27 files against release 1.0
   rtl/ufr_block_dec.sv: OK
   ...
   syn/ufr.v: OK
   final.v: OK
   final.def: OK
   views/ufr.lef: OK
   base: every file equals release 1.0

So the rebuilt base is release 1.0's layout, byte for byte in its DEF,
netlist and abstract.

Patch, ECO and final stages
---------------------------

.. code-block:: text

   patch: 72 cells in the patch netlist
   patch: wires taken off 67 of the 139 nets that the patch touches
   patch: wires of 78882 other nets held, 1646720 shapes
   patch: router markers at eco_cause_120_, moving them 2 rows
   patch: router markers at eco_cause_120_, moving them -4 rows
   patch: 2 rounds of moves
   router violations: 0
   patch: 72 cells added, 0 removed, 0 resized, 0 moved, 3 reconnected
   patch: 139 nets rerouted, 0 of them not touched by the patch
   eco: nothing to fix, setup wns 21.1 ps at slow, hold wns 4.9 ps at fast,
     no limit, gating or router violations

The three reconnected cells are the cause registers, each with its D pin
moved from its old net (``_051895_``, ``_051905_``, ``_051911_``) to a
patch output. The repair stage found nothing to fix, so the final stage
filled the patched database as it was.

Sign-off
--------

``signoff run signoff/ufr.toml -j 6`` on this build gave SIGNOFF PASS,
30 checks passed, in 63 minutes, with ``[frozen]`` against the base's
``final.def``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1154 s
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 3027 s
   PASS  mutants      2 of 2 items passed, 3756 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ufr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures were 72 cells added, 0 removed, 0 resized,
0 moved, and 139 nets rerouted. Setup was +17.3 ps (func SS), hold +4.3 ps
(FF), power 129.03 mW and IR drop 0.74% (5.21 mV). The mutant check drew
the same four survivors as release 1.0 (10, 16, 18, 21).

Later, in the same build, ``make equiv-layout`` proved the patched
netlist equal to the 1.1 RTL (``Verdict: EQUIVALENT (exit 0)``), and
``make check-base-bad`` showed the base comparison failing on a base with
the fixed block decoder (``rtl/ufr_block_dec.sv: FAILED``).

This build ran the bench of release 1.0, without the cut-frame cases, so
its bench, coverage, gate-level and mutant results are not those of
release 1.1. An earlier partial run (``--only
frozen,equiv,rtl,structure,routing,slack``) on a build whose patch stage
still had trial 4's moves (run 19) passed all six checks, with setup
+16.7 ps.
