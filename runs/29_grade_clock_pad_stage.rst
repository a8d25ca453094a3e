Clock pad stage in the 1.5 GHz grade's flow
===========================================

The pads of run 28's attempt E, made a stage of the grade's flow and
judged on the working build with the sign-off command's routing, slack
and frozen checks, the project's measurements and the hand-off
read-back. Every step ran from ``make`` at 8 threads on this machine
(15 cores); the whole build of the base, release 1.1 and the grade took
about 15 minutes.

Stage
-----

``flow/clock_pad.tcl`` now reads the routed layout (``6_route.odb``) and
writes ``6_pad.odb``, which the grade's ECO stage reads
(``ECO_INPUT=6_pad``), so that the ECO stage repairs what the later clock
edges change. Its settings are in ``tools/grade.mk``: ``PAD_FLOOR=310``,
``PAD_CEILING=340``, ``PAD_CELL=BUFx4_ASAP7_75t_L``. Release 1.1 and the
base run no such stage. On the grade's routed layout it chose the same
15 nets as attempt E (174 registers: the root gates' free-running
registers, the reset synchronizers, the register block's drain and
counter registers):

.. code-block:: text

   pad: before the pads, 23263 register clock pins, late arrival at slow 302.8 to 386.2 ps, spread 83.3 ps
   pad: 15 buffers of BUFx4_ASAP7_75t_L, wires taken off 0 of 15 nets
   router violations: 0
   pad: after the pads, 23263 register clock pins, late arrival at slow 310.6 to 386.2 ps, spread 75.6 ps
   6_pad: setup at slow wns -1.3 ps tns -2.7 ps, hold at fast wns -3.1 ps tns -10.1 ps

(The stage's figures are the late arrival on its own extraction, with
the latest pins behind the memories' clock buffers; the clock report
judges registers, midway between early and late.)

First build: ECO with its 5 ps setup margin
-------------------------------------------

The ECO stage repaired to setup +4.9 ps at SS and hold +7.5 ps at FF on
its extraction (2,627 cells added, 645 resized, router 0). Results:

- Clock report: core insertion at SS 367.1 ps, skew 56.1 ps (limit 60),
  at FF 219.0 and 38.8 ps; all measurements of ``make checks GRADE=1500``
  passed.
- ``signoff run signoff/ufr_1500.toml --only routing,slack,frozen``:
  3 passed; setup +9.99 ps, hold +6.20 ps.
- Hand-off read-back: every item within 5 ps. But the SS timing view
  gave ``clk_core_i`` a minimum period of 666.28 ps, 0.28 ps over the
  clock's period, where run 26's view gave 639.7 ps. Timed on the views'
  own extraction and constraints, one path misses by 0.28 ps:

  .. code-block:: text

     Startpoint: u_regs.drain_port_q[1]$_DFF_P_      clock at 328.3 ps (padded)
     Endpoint: u_regs.g_port[3].g_counter[2].u_counter.count_o[4]$_DFF_P_   clock at 270.6 ps early
     ... 14 cells (OR2, OR3, INVx6, NAND2, FAx1, ..., AO331) ...
     data arrival 912.0 ps, required 911.7 ps, slack -0.3 ps

  The pad moved the launching register about 20 ps later while the
  capturing counter, behind its bank's gate, stayed; the ECO stage's
  extraction read the path a few ps better than the views' and stopped
  at its 5 ps margin. A chip that checks the block's minimum period
  against its clock would have flagged it.

Second build: ECO with a 15 ps setup margin
-------------------------------------------

The ECO stage took a setting for its setup margin (``ECO_SETUP_MARGIN``,
5 ps unless set, so the base and release 1.1 rebuild unchanged: ``make
check-base`` and ``make check-1410`` passed after it), and the grade's ECO
stage sets 15 ps. The hand-off read-back got an item for the views'
minimum period of each clock port against the clock's period, with a bad
case (a fast view whose core clock needs 667 ps) that fails.

.. code-block:: text

   eco: 5933 changes: 2626 cells added, 0 removed, 681 resized, 0 moved, 2626 reconnected
   router violations: 0
   eco: setup at slow wns 14.6 ps tns 0.0 ps, hold at fast wns 7.4 ps tns 0.0 ps, after the eco
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   figures: wire_length_um=8.4823e+05 period_ns=0.666 setup_slack_ns=0.020358 hold_slack_ns=0.006928
   PASS  clk_core insertion at SS 367.3 ps, at most 380
   PASS  clk_core skew at SS 56.0 ps, at most 60
   PASS  clk_core insertion at FF 218.6 ps, at most 380
   PASS  clk_core skew at FF 38.4 ps, at most 60
   PASS  idle cell power against full load at TT 6.3% (0.97 of 15.46 mW), at most 15%
   note  idle cell power against full load at SS: 9.8% (1.26 of 12.79 mW), at most 15%, reported only
   PASS  SLVT share 0.1%, at most 25%
   PASS  starting utilization 62.1% (12099 um2 synthesized), target 63% +- 1
   checks: all passed
   PASS  clk_core_i minimum period in the view at SS 657.9 ps, at most the period of clk_core, 666.0 ps
   PASS  clk_core_i minimum period in the view at FF 436.0 ps, at most the period of clk_core, 666.0 ps
   FAIL  clk_core_i minimum period in the view at FF 667.0 ps, at most the period of clk_core, 666.0 ps   (bad case)

Every read-back item passed at SS and FF. The final DEF of this build has
SHA-256 977435058a0d...

Found on the way
----------------

The project's measurements of the grade wrote their figures into release
1.1's checks folder (``build/checks/figures``), since the measurement
sessions were not given the grade's folder. The grade's figures file then
held only the reset check's figures, and its hand-off manifest could not
name the commit of the lane and idle power reports (by the same rule,
run 26's build had the same fault; its manifest was not read again). ``tools/checks.mk`` now passes the folder.

Decision
--------

The pad stage and the 15 ps ECO margin stay in the grade's flow: every
target that the grade's own measurements and the three sign-off checks
judge is met, the core skew at SS among them. The grade's clean-checkout
sign-off and release run follow (runs 30 and 31).
