First build of the 1.5 GHz grade
================================

The RTL of release 1.1 was synthesized at the grade's clocks and laid out
through every stage in the released outline, with the pins copied from
release 1.1's final DEF. ``make GRADE=1500 THREADS=8`` with the stage
scripts and rules of commits b74d1ec, 18e4ef9 and ae72484 (the same
content, then uncommitted), in ``build/g1500``. Then the sign-off's
frozen, slack and routing checks (``--only routing,slack,frozen``) on the
final DEF.

Synthesis
---------

52,602 cells, 24,797 of them registers, area 29,555 um2, against 52,480
cells and 29,548 um2 at 0.709 ns. Synthesis reports the core clock 10 ps
short by its estimate of the layout; its latest path is a lane capture
path, which the tree stage delays to match the lane tree.

Layout stages
-------------

.. code-block:: text

   pins copied from build/pnr/final.def: 458
   core 207.36 x 248.40 um, utilization 62.2%
   tree: setup at slow wns -235.0 ps, hold at fast wns -51.4 ps     (before repair)
   slvt: cts: 82 cells swapped in 2 rounds, 82 SLVT of 62494 cells (0.1%), 0 failing endpoints of idle-clocked registers left
   cts: setup at slow wns -11.6 ps tns -278.0 ps, hold at fast wns 7.8 ps tns 0.0 ps
   groute: setup at slow wns -2.3 ps tns -3.6 ps, hold at fast wns -12.9 ps tns -162.9 ps
   slvt: groute: 0 cells swapped in 0 rounds, 55 SLVT of 75856 cells (0.1%)
   groute_repaired: setup at slow wns 8.9 ps tns 0.0 ps, hold at fast wns -0.5 ps tns -0.9 ps
   router violations: 0
   route: setup at slow wns 2.4 ps tns 0.0 ps, hold at fast wns -6.1 ps tns -13.8 ps
   eco: 5679 changes: 2558 cells added, 0 removed, 710 resized, 0 moved, 2411 reconnected
   router violations: 0
   eco: setup at slow wns 2.7 ps tns 0.0 ps, hold at fast wns 7.2 ps tns 0.0 ps, after the eco

Global routing showed no overflow. The SLVT rule swapped 82 cells after
the tree stage's setup repair, on the paths that still missed 5 ps; the
repair at global route, which keeps SLVT out of its own choices, sized 27
of them back to LVT or RVT cells, so 55 remained. The routed layout met
setup at SS and missed hold at FF by 6.1 ps on a few endpoints, which the
ECO stage repaired on the extracted wires with its 5 ps margin. That
margin also pads the endpoints that met hold narrowly, hence 2,558 hold
buffers for 13.8 ps of negative total.

The lane windows keep their margins (lane 0 +81.5 / +64.8 ps, lane 1
+77.1 / +81.6 ps, setup at SS / hold at FF, on the routed wires), and the
control tree lands 16.7 ps from the core tree after one pad was taken out.

Sign-off checks on the routed layout
------------------------------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_256x32, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      5 of 5 items passed
   figures: wire_length_um=8.3786e+05 period_ns=0.666 setup_slack_ns=0.005116 hold_slack_ns=0.006823

Setup +5.1 ps (func SS), hold +6.8 ps (FF); at TT +87.9 / +15.9 ps, shift
mode +852.9 ps setup. The frozen check keeps ports, pins, pin order and
outline of release 1.1's layout, and reports against it, as it must for a
new layout, 12,238 cells added, 8,150 removed, 32,458 resized and 68,643
moved, and 89,672 nets rerouted. Sign-off reads this layout 2.4 ps above
the flow's setup figure, where it read release 1.1's 3.8 ps below.

The signoff ``early`` run on the placed DEF and the floorplan check (62
checks) pass on this build.

Decision
--------

The first full build of the grade closes setup and hold at sign-off with
the levers of run 23 in their order, with no RTL change and 55 SLVT cells.
It is taken as the grade's layout; its measurements, views and whole
sign-off follow (run 25 on).
