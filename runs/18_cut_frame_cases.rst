Cut-frame cases on release 1.0
==============================

A reading of the release 1.0 RTL against the interface specification
(Frame checks and drops) found that the block decoder gave an open frame
the drop cause of the block that cut it. Port 2 is enabled and aligned
and has sent a start block and five data blocks, with no terminate. If
its next block is a start block on a disabled port, a start block that
begins an uncorrectable codeword, or an overrun block on a disabled port
or with its own uncorrectable bit, the specification and the reference
model count the open frame as cut. The RTL ranked the enable and
uncorrectable checks ahead of the cut. The bench had never sent these
cases.

Commit af06a3d adds them to the ``errors`` run, on port 2, each followed
by a good 64-octet frame that the stream scoreboard checks and a read of
all ten counters of the port against the model:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Block after the open frame
     - The model counts
   * - Start at index 6, port disabled
     - ``DROP_CUT`` 1, ``DROP_DISABLED`` 1
   * - Start with codeword start and uncorrectable, at index 6
     - ``DROP_CUT`` 1, ``DROP_UNCORRECTABLE`` 1
   * - Data block past index 26, port disabled
     - ``DROP_CUT`` 1, ``UNALIGNED_BLOCKS`` 1
   * - Data block past index 26, its own uncorrectable bit set
     - ``DROP_CUT`` 1, ``UNALIGNED_BLOCKS`` 1
   * - Start block past index 26, uncorrectable, port disabled
     - ``DROP_CUT`` 1, ``UNALIGNED_BLOCKS`` 1
   * - Data block with codeword start at index 6, port disabled
     - ``DROP_CUT`` 1
   * - Data block starting an uncorrectable codeword at index 6
     - ``DROP_CUT`` 1
   * - Data or idle block with burst end: enabled, disabled, uncorrectable
     - ``DROP_CUT`` 1, ``DROP_DISABLED`` 1, ``DROP_UNCORRECTABLE`` 1

The six burst-end cases check the other side of the order: a burst end
ranks after the block's enable and uncorrectable checks, as it did in 1.0.

Failing on the release 1.0 RTL
------------------------------

``signoff run signoff/ufr.toml --only bench`` with the bench of af06a3d
and the RTL of release 1.0:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 120 s
         fail run/test=errors: BENCH FAIL
   ERROR: start cuts a frame on a disabled port: port 2 DROP_CUT is 0, expected 1
   ERROR: start cuts a frame on a disabled port: port 2 DROP_DISABLED is 2, expected 1
   ERROR: uncorrectable codeword start cuts a frame: port 2 DROP_UNCORRECTABLE is 2, expected 1
   ERROR: uncorrectable codeword start cuts a frame: port 2 DROP_CUT is 0, expected 1
   ERROR: overrun cuts a frame on a disabled port: port 2 DROP_CUT is 0, expected 1
   ERROR: overrun cuts a frame on a disabled port: port 2 DROP_DISABLED is 1, expected 0
   ERROR: uncorrectable overrun cuts a frame: port 2 DROP_UNCORRECTABLE is 1, expected 0
   ERROR: uncorrectable overrun cuts a frame: port 2 DROP_CUT is 0, expected 1
   ERROR: early codeword start cuts a frame on a disabled port: port 2 DROP_CUT is 0, expected 1
   ERROR: early uncorrectable codeword cuts a frame: port 2 DROP_CUT is 0, expected 1
   ERROR: uncorrectable overrun start cuts a frame on a disabled port: port 2 DROP_DISABLED is 1, expected 0
   errors: 14 errors, first: start cuts a frame on a disabled port: port 2 DROP_CUT is 0, expected 1
   BENCH FAIL

The other eleven runs passed. ``make sim-errors`` in the simulator failed
with the same 14 errors. This is the failing case of row P1 of the design
review.

On the fixed RTL
----------------

In a scratch copy with the fixed block decoder (committed later as the
fix of row P1), ``--only lock,design,bench,coverage`` passed: all 12 runs
print BENCH PASS, coverage 99.77% of lines (871 of 873) and 98.22% of
branches (331 of 337). ``--only mutants`` passed with 26 of 30 (86.7%) and
18 of 20 in control logic, with the survivors of release 1.0 (10, 16, 18,
21). ``make sim-errors`` passed in 2.1 s.

Bench time
----------

The sign-off's bench check adds the CPU time of its runs. Measured in the
same way, the bench of release 1.0 took 37.2 s at one time and 60.9 s at
another on this machine, with other runs beside it, so the 42 s of run 17
was load rather than bench. The new bench took 36.1 s on the fixed RTL
(40.3 s with the RTL of 1.0):

.. list-table::
   :header-rows: 1

   * - Run (CPU s)
     - Release 1.0 bench
     - New bench, fixed RTL
   * - ``counters``
     - 25.8
     - 24.9
   * - ``mix``
     - 2.8
     - 2.1
   * - ``errors``
     - 1.0
     - 1.1
   * - other nine runs
     - 7.6
     - 8.0
   * - All 12
     - 37.2
     - 36.1 (limit 40)

The ``counters`` run is about 70% of the bench: its flood of 65,556
minimum frames into port 5's full queue takes about 655,000 core cycles,
one block a cycle. A trial that saturated ``DROP_CUT`` instead (one block
a drop) brought the bench to 23.2 s, but mutant 14, which changes only the
saturation value of ``DROP_QUEUE_FULL``, then survived and the mutant
check failed with 25 of 30. The flood stays. The bench is therefore under
40 s on a quiet machine with about 4 s to spare, and can read over 40 s
when other runs load the machine, which the bench check notes without
failing.
