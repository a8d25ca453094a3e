Clean-checkout sign-off of a53a09a, and the 1.5 GHz grade's clock pads
======================================================================

Fresh clones of a53a09a, each with an empty build link and home folder,
ran ``make signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8`` for each grade
side by side from 21:41. The working build of the same commit ran ``make
checks`` beside them. There the 1.5 GHz grade failed its own clock report,
with final DEFs equal to the clean builds':

.. code-block:: text

   FAIL  clk_core skew at SS 62.2 ps, at most 60
   pad: before the pads, 23263 register clock pins, late arrival at slow 314.6 to 376.8 ps, spread 62.2 ps
   pad: no net below 310 ps, database written unchanged

The 1.5 GHz clone was then stopped at 22:44. It shared a process group
with the 1.41 GHz clone, which was stopped with it, so neither run wrote a
verdict, a ``runs/signoff.csv`` row or its measurements. Every check that
had ended passed in both grades:

.. code-block:: text

   1.41 GHz: lock size structure design placement frozen equiv lvs crossings grid rtl
             parasitics electrical corners slack coverage bench power macros exceptions
             constrained clocks sdc routing ir gatesim drc        (27 checks, all PASS)
   1.5 GHz:  the same 27 checks, all PASS

Mutants, goals and record had not ended. The electrical check, which
failed in run 35, passed in both (13 of 13).

Clock pads of the 1.5 GHz grade
-------------------------------

The grade's earliest core clock net reached its registers at 314.6 ps at
SS and the latest register at 376.8 ps, and the pad stage's floor of
310 ps padded nothing. The arrivals of the earliest leaf nets were read on
the routed database: 14 nets start below 322 ps. Commit afef2e0 raised the
floor to 322 ps. On the working build the skew at SS came to 56.9 ps, but
``signoff --only slack,clocks,electrical`` then failed the clock slew:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed
           fail slew/func/TT: 69.105 ps (at most 60), u_drain.g_bank_word[0].word_q[89]$_DFF_P_/CLK; 76 of 24797 pins over

The ``BUFx4`` pads now drove nets of up to 43 registers. Commit 1a4f0b4
pads with ``BUFx12``:

.. list-table::
   :header-rows: 1

   * - 1.5 GHz grade, working build
     - Pads
     - Core skew at SS
     - Core insertion at SS
   * - a53a09a, floor 310 ps
     - none
     - 62.2 ps (fail)
     - 376.8 ps
   * - afef2e0, floor 322 ps, ``BUFx4``
     - 14
     - 56.9 ps
     - 378.9 ps
   * - 1a4f0b4, floor 322 ps, ``BUFx12``
     - 14
     - 54.6 ps
     - 376.8 ps

The 1.41 GHz grade's layout does not change with these commits.

Hold at the ECO stage
---------------------

On the working build of 1a4f0b4, ``signoff --only slack,clocks,electrical``
passed clocks (19 of 19) and electrical (13 of 13) and failed hold by
0.2 ps on one scan shift path:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000208 ns (at least 0), u_aligner.s2_crc_o[2]$_DFF_P_/QN to u_aligner.s2_crc_o[29]$_DFF_P_/SI

The ECO stage had read 0.6 ps of hold at the fast corner on its own
extraction and so repaired only setup. Commit c15cf3f makes it repair hold
below 1 ps as well. On the working build the stage then gave 6.2 ps of
hold and 17.8 ps of setup, and ``signoff --only slack`` passed 36 of 36
items (setup +21.1 ps, hold +5.1 ps). The 1.41 GHz grade's ECO stage
repaired hold in any case (-4.9 ps before it), so its result does not
change.

The clean-checkout sign-off of the 1.41 GHz grade is run 37 (commit
afef2e0), and that of the 1.5 GHz grade run 38 (commit c15cf3f). The
clean run of the 1.5 GHz grade at 1a4f0b4 was stopped after 16 minutes,
before any check had ended.
