Mutant check after the lane turn check
======================================

The commits named here (d46eb0e, 6b65856) were made in a session whose
commits were lost before they landed. Their changes landed again, with
the counter saturation step of run 15, as commit 26e7bc6.

The mutant check of run 10 left six survivors in its draw of 30 (24
caught, bar 85%). One of them, survivor 4, updates the lane arbiter's
memory of the last turn in cycles in which neither lane has a word:

.. code-block:: text

   survivor 4 (all): rtl/ufr_lane_arb.sv:48: u_lane_arb.lane_ready[0] stuck at 1 in '|lane_ready',
                     in the logic of u_lane_arb.last_q

After an idle spell the mutant gives the first turn to lane 1, whoever
was served last. The interface specification did not say which lane goes
first, so no testbench could judge it. Its collision table now states the
rule (commit d46eb0e): the lane that did not have the last turn goes
first, and an idle cycle is no turn. The ``gaps`` run then got two lane
turns at its end (commit 6b65856). A lone frame on one lane gives that
lane the last turn, one lane clock half period is stretched once so that
both lanes run on the same edges, and two frames of equal length enter
both lanes together. The frame of the other lane must be sent first.

.. code-block:: text

   clean RTL:  gaps: after a lone port 4 frame, the pair went out as port 0, then port 4, at 12873 ns
               gaps: after a lone port 0 frame, the pair went out as port 4, then port 0, at 13284 ns
               BENCH PASS
   survivor 4: ERROR: gaps: after a lone port 4 frame, port 4 was sent before port 0
               BENCH FAIL

The mirror case passes on the mutant too, because there the rule also
gives lane 1 the first turn. The bench check passes with all 12 runs in
15.2 s of simulation, and the gate-level check passes on both netlists of
the 4d53ddd layout (24 of 24, ``--only gatesim``).

Result
------

``signoff run signoff/ufr.toml --only mutants`` on commit 6b65856:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 621 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
         pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw of 30
     - Run 10 (4d53ddd)
     - This run (6b65856)
   * - Caught
     - 24
     - 25
   * - Survivors
     - 4, 10, 14, 16, 18, 21
     - 10, 14, 16, 18, 21

Four of the five survivors (10, 16, 18 and 21) only keep a clock gate
open or a memory enabled while idle, and change nothing at any port. The
command replaces a mutant that a proof shows to change no output, but each
proof ran under a limit of 20 s of CPU (``prlimit --cpu=20`` in the proof
command lines) and stopped undecided. A second run with ``patience = 10``
in a scratch copy of the configuration showed the same limit in its proof
command lines and was stopped, so patience does not lengthen the proofs.
Survivor 14, a 16-bit drop counter's saturation value, needs 65,536
queue-full drops of one port, about 1.3 million core cycles, while the
bench simulates about 14,000 core cycles a second (the ``counters`` run:
97,283 core cycles in 6.9 s). The row in ``signoff/pending`` gives these
causes, and the idle power check stands in for the power-only survivors.

Not run: the mutants of the control draw were not looked at again (the
control bar is met).
