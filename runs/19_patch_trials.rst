Patch stage trials on the routed layout of release 1.0
======================================================

The drop cause fix of the block decoder (design review, row P1) is placed
as a functional patch on the routed database of release 1.0, so that the
chip keeps that release's outline, pins, clock trees and placement. These
trials ran the patch stage (``flow/patch.tcl``) by hand, with 4 threads,
on a copy of ``6_eco.odb`` from the release 1.0 build of commit 26e7bc6,
while the stage was being written. The scripts were not yet committed; the committed stage (63ee41e) is
that of the fourth trial with one change, noted below.

The patch netlist is ``flow/eco/ufr_cause_patch.sv`` synthesized alone:
72 cells (23 inverters, the rest AND, OR, NAND, AO, OA and OAI gates), 5.89 um2.
It takes the old next state of the three ``u_block_dec.s1_cause_o``
registers from their D nets, and 56 inverted register outputs of the lane
arbiter and the block decoder's port state. On 1.0 the D pins had 89.3 to
193.3 ps of setup slack at SS and 32.2 to 80.6 ps of hold slack at FF, and
the source registers 68.3 ps or more of setup slack, so one more gate ahead
of each D pin needed no repair.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - Stage as run
     - Result
     - Cause
   * - 1
     - Patch cells legalized with every base cell locked, wires taken off
       the 139 touched nets, incremental global route, detailed route
     - 0 router markers, 72 cells added, 3 reconnected, none moved, in
       19 s. Failed by the stage's own rule: 156 nets rerouted, 17 of them
       not touched by the patch (``_029587_``, ``_031030_``, ``_031068_``
       and 14 more)
     - The detailed router rips up neighbouring wires to make room for the
       new ones
   * - 2
     - As 1, with the wires of the 78,882 other nets held as special wires
       (1,646,720 shapes) during the detailed route, and put back after it
     - Stopped with ``DRT-0073``: no access point for ``eco_cause_086_/B``
       (``AO21x1``), in 25 s
     - The held wires shut in one pin of a patch cell that the router had
       reached before by moving a neighbour's wire
   * - 3
     - As 2, with a pin access step first and a move of 2 rows for each
       patch cell with an unreachable pin
     - Every pin reached. 7 router markers left on M2 after 32 rounds (4
       ``Lef58EolKeepOut``, 2 ``Lef58SpacingEndOfLine``, 1 metal spacing),
       between net ``eco_cause_022`` and the held nets ``_024214_`` and
       ``_023786_`` at (22.24, 179.70) um, in 51 s
     - The held wires leave the router no room there
   * - 4
     - As 3, also moving the patch cell nearest each marker and routing
       its nets again, up to 8 times
     - 3 rounds of moves of ``eco_cause_120_`` (``OR4x1``), then 0 markers,
       0 antenna violations; 72 cells added, 3 reconnected, 0 removed,
       resized or moved; 139 nets rerouted, all touched by the patch; 142 s
     - Passed

Trial 4 moved the cell 2 rows up, then 2 rows down (back where it was
legalized first), then 4 rows up. The committed stage takes steps of 2
rows up, 4 down, 6 up and so on from where the cell stands, so that the
cell visits 2 up, 2 down and 4 up from its first place and never returns
there. Run in the build of the working tree (run 20), it cleared the same
markers in 2 rounds of moves, with ``eco_cause_120_`` 2 rows below its
first place.

A first version of trial 2 stopped on a script error (a special wire box
was given the type ``ROUTED``, which boxes do not take) and decided
nothing.
