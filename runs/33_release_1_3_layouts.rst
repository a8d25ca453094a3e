Release 1.3 layouts
===================

The bank-word release and the handshake fix (run 32) change the function
of both grades. Release 1.1's layout was a patch on release 1.0's, and the
fix touches the release pointers of all eight ports and the AXI4-Lite
engine's accept states, so both grades were laid out again from the RTL
rather than patched. The chip keeps its slot: both floorplans copy every
signal pin from ``flow/pins_release_1_1.def``, the outline and pins of
release 1.1's final DEF, which was rebuilt at commit 672bcc1 and matched
release 1.1's hashes (``flow/eco/release_1_1.sha256``: final DEF, final
netlist and LEF ``OK``).

Working build of commits 2b735be to c9cbc83, ``make build`` for each grade
with 8 threads, both grades side by side (about ten minutes each).

First layouts
-------------

.. code-block:: text

   1.41 GHz  pins copied from flow/pins_release_1_1.def: 458
   1.41 GHz  route: setup at slow wns 30.1 ps tns 0.0 ps, hold at fast wns 3.2 ps tns 0.0 ps
   1.41 GHz  clk_core registers 23239 pins: least 292.3 mean 334.7 greatest 359.2 ps
   1.41 GHz  FAIL  clk_core skew at SS 66.9 ps, at most 60
   1.5 GHz   route: setup at slow wns 27.6 ps tns 0.0 ps, hold at fast wns 0.6 ps tns 0.0 ps
   1.5 GHz   pad: no net below 310 ps, database written unchanged
   1.5 GHz   clk_core registers 23239 pins: least 315.6 mean 347.4 greatest 372.4 ps
   1.5 GHz   PASS  clk_core skew at SS 56.8 ps, at most 60

The 1.41 GHz grade's new tree left a group of leaves about 40 ps ahead of
the mean (292 to 306 ps) at SS, where release 1.0's tree had given 49.8 ps
of skew. The clock pad stage of the 1.5 GHz grade cures exactly this case,
so the 1.41 GHz grade now runs it too, with a floor of 305 ps and a
ceiling of 335 ps chosen from this tree's arrivals on the pad stage's own
extraction (292.2 to 371.5 ps there). It buffered 37 nets, and the ECO
stage then repaired the hold that the later leaves lost (2,706 cells
added, hold at FF from -2.6 to +6.7 ps on the flow's extraction).

.. code-block:: text

   pad: 37 buffers of BUFx4_ASAP7_75t_L, wires taken off 0 of 37 nets
   pad: after the pads, 23263 register clock pins, late arrival at slow 305.0 to 371.5 ps, spread 66.4 ps
   eco: setup at slow wns 19.5 ps tns 0.0 ps, hold at fast wns 6.7 ps tns 0.0 ps, after the eco
   clk_core registers 23239 pins: least 304.9 mean 335.4 greatest 361.7 ps
   PASS  clk_core skew at SS 56.8 ps, at most 60
   PASS  clk_core skew at FF 36.9 ps, at most 60

In the 1.5 GHz grade the new tree had no register before 310 ps, so its
pad stage changed nothing, and its skew at SS is 56.8 ps (3.2 ps to the
limit) with insertion 372.4 ps (7.6 ps to the limit).

Checks on the working build
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.41 GHz grade
     - 1.5 GHz grade
   * - Sign-off frozen check (ports, pins, pin order, outline, against the
       grade's own 3_scan.def)
     - pass, 4 of 4
     - pass, 4 of 4
   * - Final DEF's outline and pins against ``flow/pins_release_1_1.def``
       (``diff`` of the files that ``flow/pin_reference.py`` writes)
     - equal
     - equal
   * - Core skew at SS / FF (``make check-clocks``)
     - 56.8 / 36.9 ps
     - 56.8 / 42.8 ps
   * - ``make checks``
     - clocks only, after the pads
     - all passed
   * - Sign-off crossings check
     - 6 of 6 after the fix below
     - 4 of 6, then 6 of 6

The 1.5 GHz grade's sign-off run of the layout groups (slack, clocks,
electrical, sdc, constrained, exceptions, structure, placement, macros,
grid, routing, ir, size, corners, parasitics) passed except crossings: the
new stitching ends lane chain 14 on a FIFO word flop, and the configuration's
entry for the FIFO words took the path to ``scan_out_o[14]`` before the
entry for the scan outputs could:

.. code-block:: text

   fail qualified/u_lane0_fifo.g_entry[*].word_q: scan_out_o[14] takes u_lane0_fifo.g_entry[*].word_q with no select, enable or clock gate that follows from a listed synchroniser out of clk_lane0

The scan-output entry now stands before the FIFO words' entry in both
configurations, and the check passes on both grades.

The sign-off list moved from ``signoff/pending`` to ``tb/pending``, which
the locked limits now hold; the sign-off command refused to run with both
(``SIGNOFF ERROR: there are two lists of open items``).

Not run here: the whole sign-off, the hand-off read-back and the release
runs. Those were made from clean checkouts (run 34).
