Core clock tree of the 1.5 GHz grade
====================================

The project's measurements (``make checks GRADE=1500``) on the layout of
run 24 passed every check but the clock report, after one fix: the first
try read release 1.1's extracted parasitics for the grade's layout, since
the measurement scripts took the views folder as fixed. They now take it
from ``LAYOUT_VIEWS`` (checks/common.tcl), and every figure below is on
the grade's own parasitics.

.. code-block:: text

   clk_core registers        23239 pins: least  299.4 mean  337.0 greatest  392.1 ps
   FAIL  clk_core insertion at SS 392.1 ps, at most 380
   FAIL  clk_core skew at SS 92.6 ps, at most 60
   PASS  clk_core insertion at FF 229.1 ps, at most 380
   PASS  clk_core skew at FF 59.2 ps, at most 60

Release 1.1's layout has 360.2 and 52.8 ps at SS. Diagnosis by listing
every core register's late arrival at SS on the grade's parasitics: 14
registers of the drain (``u_drain.g_count[*].u_bank.ce_q``, lookup
registers) on one leaf at 392 ps and 35 output FIFO registers on the leaf
beside it at 370 ps, both 22 ps or more behind the rest. The two leaves'
input nets also fed the clock buffers of four counter and LLID memories,
which the tree stage had placed at the memories' pins, 60 to 107 um away,
so each of those nets carried a long wire. The earliest registers are the
register block's counters and the root gates' enable and hold registers,
at 299 to 304 ps. The tree stage's own log showed 28% more clock wire than
release 1.0's tree (121,679 against 94,929 um) for the same registers.

Attempts
--------

Each attempt ran the tree, routing, ECO and final stages at 8 threads on
the grade's placement of run 24 in a scratch folder, with a local change
of the tree stage where one was needed, and the clock report on the
views of that layout. The flow's setup figures are after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion at SS
     - Skew at SS
     - Flow setup / hold
   * - Run 24 as built (tree skew limit 40 ps)
     - 392.1 ps
     - 92.6 ps
     - +2.7 / +7.2 ps
   * - A: tree skew limit 25 or 32 ps (a balanced tree; both limits gave
       the same tree)
     - 393.4 ps
     - 64.1 ps
     - +4.8 / +9.1 ps
   * - B: memory clock buffers beside their leaves, skew limit 40 ps
     - 367.1 ps
     - 64.2 ps
     - +29.1 / +7.6 ps
   * - B with skew limit 25 ps
     - 387.9 ps
     - 61.2 ps
     - 

Attempt A takes away the skew that the tree spends on purpose; every
branch is then balanced to the latest, a descriptor queue entry behind
its clock gate and three further buffers, so the whole tree comes 25 ps
later and still spreads 64 ps after routing. Tree options judged on the
tree stage's estimate at 4 threads (smaller clusters, a cluster diameter
of 30 um, buffers at most 60 um apart, a 45 ps slew aim, BUFx8 or BUFx12
leaves) all gave later trees than A (latest estimate 377 to 507 ps against
370 ps) and were not routed.

Attempt B puts each memory's clock buffer beside the leaf that it shares
an input net with, so that the long wire to the memory is on the buffer's
own output and no longer on the leaf's input net. The late drain leaves
come back to the rest, insertion at SS falls to 367.1 ps, and setup gains
26 ps. The spread left is between the root gates' free-running registers
and the register block's counters (303 ps) and two descriptor queue
entries (362 to 367 ps).

Attempt C, a trim of the core tree in the ECO stage on the routed wires of
B, sized the leaves of the latest registers up and those of the earliest
down until the timer gave the limit, then routed the changed nets again.
On the routed wires the spread did not follow: 47 leaves sized up gave
55.0 ps before routing and 64.7 ps after it, a second version with both
directions sized 731 buffers and ended at 66.6 ps with hold at -0.1 ps,
and sizing down the early leaves alone ended at 65.3 ps. Two earlier runs
of the trim stopped on the ECO stage's own guards, first because the
router refused to size a held cell (ODB-0368), then because the repair
moved a held clock buffer to make room for a sized one; both guards were
right, and the trim then legalized its buffers before the repair. Each sized
buffer changes the load of the branch above it and moves its neighbours,
and the routing of the changed clock nets moves them again. The trim was
taken out of the ECO stage.

Decision
--------

The grade's tree stage takes attempt B (``MEMORY_BUFFER_AT_LEAF=1`` in
the grade's settings). Core insertion at SS then meets its 380 ps limit,
and the skew at SS misses 60 ps by about 4 ps, which stays open with this
figure and cause. At FF the skew is 48.5 ps. The sign-off run of the
grade (run 26) gives the final figures.
