Integration notes
=================

``ufr`` is the upstream frame reassembly block of the OLT chip. It takes
the corrected blocks of the two FEC decoder lanes on its west edge, sends
good frames to the packet buffer on its east edge, and is configured over
AXI4-Lite on its north edge. There is one instance per chip. You receive
it as a hardened ASAP7 block of 211.68 x 252.72 um with 24 SRAM macros,
routed on M1 to M7, with its supply straps on M7 as pins. The chip routes
over it on M8 and M9.

What the block does at its ports is specified in the interface
specification. The block is not signed off yet (see `Open items`_). Every
figure below is of the routed layout of commit b02652a, which keeps the
outline frozen at RTL freeze and stops the core clock at five root gates in
idle. `Figures and their sources`_ names the run and the log that each
figure comes from.

Views
-----

``make handoff`` gathers every view into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``ufr.gds``
     - Layout of the block. The 24 memories are empty cells named
       ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeram_256x64``
   * - ``ufr.lef``
     - Abstract: signal pins on their edges, ``VDD`` and ``VSS`` as their
       M7 straps, obstructions over the whole block on M1 to M7
   * - ``ufr_slow.lib``, ``ufr_typical.lib``, ``ufr_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), functional mode
   * - ``ufr.v``
     - Routed netlist with the scan chains, without fill and tap cells
   * - ``ufr_slow.spef``, ``ufr_typical.spef``, ``ufr_fast.spef``
     - Extracted parasitics of the routed netlist
   * - ``ufr_func_CORNER.sdc``, ``ufr_shift_CORNER.sdc``
     - Constraints of each mode at each corner, with every port budget
       resolved to a number
   * - ``ufr_scan_chains.txt``
     - Each chain's ports, clock domain, length and flops in shift order
   * - ``lane_report_SS.txt``, ``lane_report_FF.txt``
     - Lane clock insertion, capture-flop spread and window slack
   * - ``idle_power_TT.txt``, ``idle_power_SS.txt``
     - Idle and full-load power of the standard cells
   * - ``manifest.txt``
     - Each file with the commit that it came from and its SHA-256

Use each timing view with the constraint file of the same corner. Each
view was written in a session that loaded its corner alone, from the
functional constraints without ``set_driving_cell``, so that no other
corner's delays and no input driver enter its arcs.

The views hold nominal delays on their clock-to-output arcs, while their
setup and hold arcs already include the block's derates. Time them with
5% early and late derates on cell and net delays, as the hand-off
constraints set them, and the block's own timing is reproduced (see
`Read-back of the views`_). Do not add a derate on check arcs
(``-cell_check``) for the ``ufr`` cell.

To rebuild the views, run ``make handoff`` from a checkout. It rebuilds
what is out of date, up to the layout itself, and then writes the
constraints, copies the views and the reports, and writes the manifest.
The lane and idle power reports are gathered only if ``make checks`` has
written them, and the manifest lists any that are missing. If the layout
and views were built at another commit than the checkout, give it as
``LAYOUT_COMMIT``, so that the manifest names it.

Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep at the block's edge,
on M4 on the west and east edges and on M5 on the north and south edges.
Positions run from the block's lower-left corner, along the edge (y on the
west and east edges, x on the north and south edges). The exact shapes are
in ``ufr.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 20 20

   * - Edge
     - Layer
     - Ports
     - From (um)
     - To (um)
   * - West
     - M4
     - ``lane0_data_i[35:0]``, with ``lane0_clk_i`` at 140.940 in the
       middle of its data, then ``rst_lane0_ni``
     - 130.572
     - 151.884
   * - West
     - M4
     - ``lane1_data_i[35:0]``, with ``lane1_clk_i`` at 195.756, then
       ``rst_lane1_ni``
     - 185.388
     - 206.700
   * - East
     - M4
     - ``pb_data_o[127:0]`` up to 114.636, then ``pb_time_o``,
       ``pb_status_o``, ``pb_llid_o``, ``pb_queue_o``, ``pb_port_o``,
       ``pb_empty_o``, ``pb_valid_o``, ``pb_ready_i``, ``pb_sop_o`` and
       ``pb_eop_o`` interleaved
     - 91.692
     - 159.756
   * - North
     - M5
     - ``s_axil_*``, ``irq_o``, ``clk_ctrl_i`` (32.652), ``rst_ctrl_ni``
       (26.028), ``mpcp_time_i[31:0]`` (18.156 to 21.132)
     - 2.220
     - 42.540
   * - North
     - M5
     - ``clk_core_i``, ``rst_core_ni``
     - 105.852
     - 106.428
   * - South
     - M5
     - ``scan_in_i[k]`` and ``scan_out_o[k]`` side by side, chain 0 in
       the west and chain 12 in the east, chains 13 to 15 at the west end
       with ``scan_en_i`` (7.596) and ``scan_mode_i`` (8.172)
     - 4.140
     - 202.092

Place the block so that its west edge faces the FEC decoders, its east
edge the packet buffer, and its north edge the control bus and the MPCP
timer. The lane pins sit 0.576 um apart, in the order of their bit index.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Clock
     - Pin
     - Period
     - Relation
   * - ``clk_core``
     - ``clk_core_i``
     - 709 ps
     - 1.41 GHz from the chip PLL
   * - ``clk_ctrl``
     - ``clk_ctrl_i``
     - 1418 ps
     - ``clk_core`` divided by two at chip level
   * - ``clk_lane0``, ``clk_lane1``
     - ``lane0_clk_i``, ``lane1_clk_i``
     - 1600 ps
     - Forwarded by each decoder with its data, asynchronous to the core
       clock and to each other
   * - ``clk_scan``
     - all four clock pins
     - 5000 ps
     - Scan shift only

The block times every path between ``clk_core`` and ``clk_ctrl`` as one
domain, with no exception, so the two must come from one source, and each
rising edge of ``clk_ctrl_i`` must fall on a rising edge of ``clk_core_i``
(the core clock's even edges). The block needs no phase signal, because
the core tracks the control clock's phase with a control-domain toggle
flop. Its control tree is padded to the core tree's insertion delay, so
you deliver both clocks edge-aligned at the pins. The crossing paths leave
this much room for skew between the two pins, with ``clk_ctrl_i`` late
counted positive:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Crossing paths
     - SS
     - FF
     - Bounds
   * - ``clk_core`` to ``clk_ctrl``, setup slack
     - 116.7 ps
     - 415.0 ps
     - ``clk_ctrl_i`` early
   * - ``clk_core`` to ``clk_ctrl``, hold slack
     - 55.3 ps
     - 13.5 ps
     - ``clk_ctrl_i`` late
   * - ``clk_ctrl`` to ``clk_core``, setup slack
     - 53.7 ps
     - 367.9 ps
     - ``clk_ctrl_i`` late
   * - ``clk_ctrl`` to ``clk_core``, hold slack
     - 77.3 ps
     - 34.8 ps
     - ``clk_ctrl_i`` early

So ``clk_ctrl_i`` may lag ``clk_core_i`` by at most 13 ps and lead it by at
most 34 ps at the pins, both set by hold at FF, on top of the block's own
uncertainty.

Each lane clock is forwarded with its 36 data pins and is center-aligned
to them. At the pins every data bit must be valid from 125 ps before to
125 ps after each edge of its lane clock, and the block captures half of
the 72-bit lane word on each edge. Its own lane trees and capture flops
then leave this margin in the window:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Lane
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Lane 0
     - 80.3 ps
     - 46.7 ps
     - 96.3 ps
     - 79.6 ps
   * - Lane 1
     - 83.0 ps
     - 39.1 ps
     - 98.3 ps
     - 74.4 ps

The lane trees reach their 72 capture flops in at most 128.1 ps at SS, with
at most 7.7 ps of spread between them (``lane_report_SS.txt``).

Insertion delay
~~~~~~~~~~~~~~~

Your clock tree balances against the block's insertion delay, which the
timing views give as the earliest and latest arrival at any register from
the clock pin (rising edge, zero input transition, nominal delays):

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Pin
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``clk_core_i``
     - 252.3 ps
     - 366.5 ps
     - 190.4 ps
     - 272.5 ps
     - 152.9 ps
     - 219.9 ps
   * - ``clk_ctrl_i``
     - 319.7 ps
     - 327.9 ps
     - 236.5 ps
     - 242.3 ps
     - 187.1 ps
     - 191.3 ps
   * - ``lane0_clk_i``
     - 85.2 ps
     - 142.8 ps
     - 64.5 ps
     - 105.8 ps
     - 52.4 ps
     - 84.6 ps
   * - ``lane1_clk_i``
     - 89.2 ps
     - 147.2 ps
     - 67.1 ps
     - 109.8 ps
     - 54.5 ps
     - 88.6 ps

The core figures include the trunk, the root gates and the group trees
behind them (see `Root clock gates`_). The lane clocks need no balancing
against the rest of the chip, because their data are timed against the lane
clock at the pin.

Root clock gates
~~~~~~~~~~~~~~~~

The core clock is stopped in idle at five root clock gates, one for each
group of registers that can stop together: the pipeline, the descriptor
queues, the frame banks, the drain with the LLID tables and counter banks,
and the register file. ``clk_core_i`` drives one buffer and loads your tree
with about 14 fF (the pin capacitance of the timing views). The trunk
behind that buffer feeds the five gates and the few registers that stay on
the free clock. A gate opens at least one cycle
before its group must take data and closes four cycles after its last wake
term falls, so the block's latency and throughput are those of a free
clock. Nothing changes at the ports, and the block needs no signal from
you for this.

Keep ``clk_core_i`` running in idle as before. With the lane clocks
running and no blocks arriving, the block then draws the idle figures of
`Power`_. In scan shift ``scan_en_i`` holds every gate open.

Resets
------

Each clock domain has its own active-low reset pin (``rst_core_ni``,
``rst_ctrl_ni``, ``rst_lane0_ni``, ``rst_lane1_ni``). Each pin is
asynchronous and passes through a two-flop synchronizer in its domain, on
assertion and on release, so it acts two or three cycles of that domain's
clock later. The core logic follows the AXI4-Lite engine by two more core
cycles, and is in reset at most six core cycles after ``rst_core_ni``
falls. The domain's clock must run for its reset to act, and each pin must
stay low for at least 5 ns. In scan mode the synchronizers are
bypassed and each pin resets its domain directly.

The interface specification defines what each reset does alone, in
traffic, so you can assert and release the four pins in any order. In
short:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does
   * - Core
     - Clears the pipeline, the queues, the bank pointers, the registers
       and the counters, and loses every frame in the block. The stream
       and the AXI4-Lite ready outputs stay low, and an accepted AXI4-Lite
       transaction ends with SLVERR. After release the LLID tables and
       counters are cleared for 256 cycles and a few more
       (``STATUS`` bit 0).
   * - Control
     - Clears the AXI4-Lite engine alone. Frame traffic goes on.
   * - Lane 0 or 1
     - Holds that lane's FIFO empty and drops the open frames of its four
       ports. The other lane goes on.

At power-up, hold all four pins low until every clock runs, then release
them. Inside the block, each pin's path to its synchronizer is bounded to
one core period, and it has no hold check.

Port budgets
------------

The core and control budgets count from the clock's arrival at the block's
own registers, not from the clock pin. An input budget is the time that
the data may take outside the block after that arrival, and an output
budget is the time that the logic outside needs before the next arrival.
When your tree balances the block's registers with the packet buffer's
and the control bus's, the budgets are the time that each side of the
path may take. The lane window alone counts from the lane clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 32 14 12 12 30

   * - Ports
     - Clock
     - Max
     - Min
     - Counts from
   * - ``pb_ready_i``
     - ``clk_core``
     - 320 ps
     - 0 ps
     - the block's registers
   * - ``mpcp_time_i``
     - ``clk_core``
     - 285 ps
     - 0 ps
     - the block's registers
   * - ``pb_*_o``
     - ``clk_core``
     - 320 ps
     - 0 ps
     - the block's registers
   * - ``s_axil_*_i``
     - ``clk_ctrl``
     - 640 ps
     - 0 ps
     - the block's registers
   * - ``s_axil_*_o``, ``irq_o``
     - ``clk_ctrl``
     - 640 ps
     - 0 ps
     - the block's registers
   * - ``lane0_data_i``, ``lane1_data_i``
     - lane, both edges
     - 675 ps
     - 125 ps
     - the lane clock edge at the pin
   * - ``scan_in_i``, ``scan_out_o`` (functional mode)
     - ``clk_core``
     - 100 ps
     - 0 ps
     - the block's registers

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to drive 5 fF. Uncertainty is 21 ps for setup and 8 ps for hold on
every clock.

The hand-off constraints resolve each budget into a delay against the
clock edge, by adding the arrival at the register nearest the mean of the
clock's registers (late for ``-max``, early for ``-min``) to an input
budget and taking it from an output budget. Each budget line in those
files gives the arrival that it counts from. The arrivals are measured
from the clock edge at the input of the clock pin's driving cell:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - SS early
     - SS late
     - TT early
     - TT late
     - FF early
     - FF late
   * - ``clk_core``
     - 294.2 ps
     - 344.7 ps
     - 214.5 ps
     - 249.0 ps
     - 168.0 ps
     - 196.7 ps
   * - ``clk_ctrl``
     - 308.8 ps
     - 349.0 ps
     - 228.4 ps
     - 257.6 ps
     - 180.5 ps
     - 203.0 ps
   * - ``clk_scan``
     - 124.8 ps
     - 148.2 ps
     - 92.5 ps
     - 108.9 ps
     - 73.9 ps
     - 86.4 ps

The block meets its budgets with this slack, from its own timing of the
routed layout:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``pb_ready_i`` in
     - 53.7 ps
     - 36.8 ps
     - 195.3 ps
     - 26.0 ps
   * - ``mpcp_time_i`` in
     - 129.9 ps
     - 53.9 ps
     - 271.8 ps
     - 14.5 ps

Clock-to-output from the edge at the clock pin's driving cell is 408.3 to
611.7 ps at SS and 223.7 to 315.9 ps at FF on ``pb_*_o``, and 424.9 to
567.5 ps at SS and 236.6 to 301.7 ps at FF on ``s_axil_*_o``.

Power grid
----------

The block's grid has M1 and M2 rails and straps on M5 to M7. Its M7 straps
are its supply pins, and you feed the block by dropping vias onto them from
your M8 grid. The straps run upright over the full height of the core
(y 2.151 to 250.569 um), 0.544 um wide, with 19 ``VDD`` straps from
x 4.656 um and 20 ``VSS`` straps from x 3.888 um, each net at a pitch of
10.8 um. Every horizontal M8 strap of yours crosses all of them, so the
pitch of your M8 straps sets how far the current runs along M7.

With ideal supplies on those straps and the memories at their stated
power (3.0 mW for a frame bank, 1.8 mW for an LLID table and 1.2 mW for a
counter bank), the block's own static drop on the full-load workload at TT
is 0.624% on ``VDD`` (4.37 mV) and 0.602% on ``VSS`` (4.21 mV), both worst
at about x 175.8, y 86.0 um. The limit is 3% per rail for the chip and the
block together, because the two drops add, so your grid down to the M7
straps may drop at most 2.37% on ``VDD`` and 2.39% on ``VSS``. The drop
rests on the memories' stated power and is an estimate.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Workload
     - Cells at TT
     - Cells at SS
     - Memories
   * - Full load (both lanes at their peak rate)
     - 15.02 mW
     - 12.39 mW
     - 65.74 mW
   * - Idle (lane clocks running, no blocks)
     - 0.98 mW
     - 1.22 mW
     - 3.15 mW

Idle cell power is 6.5% of full load at TT (9.9% at SS), within the limit
of 15%. In idle the root gates stop the clocks of 23,234 of the block's
24,797 registers and of all 24 memories. What still toggles is the core
trunk up to the root gates (26 clock cells, 0.24 mW at TT), the control and
lane trees, and the registers on the free clocks (the AXI4-Lite engine, the
lane capture flops and FIFOs, the lane arbiter, the reset synchronizers and
the gates' enables).

The sign-off command puts the whole block at 128.8 mW at TT on the same
full-load workload, 115.5 mW of it in the memories and 3.1 mW of it
leakage. The memory figures rest on the memories' typical-only model and
stated power, and are estimates.

Scan
----

Scan is mux-D with 16 chains, ``scan_in_i[k]`` to ``scan_out_o[k]``. Every
flip-flop of the block is on a chain, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - Chains
     - Domain
     - Length
     - Falling-edge flops at the head
     - Output inverted
   * - 0, 2, 5, 7, 10
     - ``clk_core_i``
     - 1787 each
     - 0
     - yes
   * - 1, 3, 4, 6, 8, 9, 11, 12
     - ``clk_core_i``
     - 1788 each
     - 0
     - no
   * - 13
     - ``clk_ctrl_i``
     - 76
     - 0
     - no
   * - 14
     - ``lane0_clk_i``
     - 741
     - 36
     - yes
   * - 15
     - ``lane1_clk_i``
     - 741
     - 36
     - yes

The scan flops pass their inverted output to the next flop, so a chain of
odd length shows its input inverted. ``ufr_scan_chains.txt`` lists every
flop of each chain in shift order, from the ``scan_in_i`` side.

In shift mode the tester drives its 200 MHz scan clock into all four clock
pins and holds ``scan_mode_i`` and ``scan_en_i`` at 1. ``scan_mode_i``
bypasses the reset synchronizers, and ``scan_en_i`` opens every clock gate
through its test enable.
The tester changes every input, the resets included, 1.25 ns after the
rising edge of the scan clock at the registers, and strobes every output
2.5 ns after it. The lane chains begin with their falling-edge flops, which
capture on the falling edge of the scan clock. In functional mode you tie
``scan_mode_i`` and ``scan_en_i`` to 0, and ``scan_out_o`` carries nothing.

Read-back of the views
----------------------

``make check-handoff`` reads the views back as you would: it puts the
block into a wrapper as one cell from ``ufr.lef`` and a timing view, reads
the hand-off constraints of the same corner, and compares the result with
the block's own timing of its routed DEF and SPEF, at SS and FF. It also
checks that the abstract has every pin of the timing view on its edge and
layer, the supply straps as pins on M7, and obstructions on M1 to M7 only.
``make check-handoff-bad`` makes every clock-to-output arc of the fast view
a tenth slower and shows the read-back failing on it.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - SS views
     - SS layout
     - Apart
     - FF views
     - FF layout
     - Apart
   * - ``pb_ready_i`` setup slack
     - 53.9
     - 53.7
     - +0.2
     - 197.1
     - 195.3
     - +1.8
   * - ``mpcp_time_i`` setup slack
     - 134.0
     - 129.9
     - +4.0
     - 274.7
     - 271.8
     - +2.9
   * - ``pb_*_o`` latest clock-to-output
     - 616.5
     - 611.7
     - +4.8
     - 319.3
     - 315.9
     - +3.4
   * - ``pb_*_o`` earliest clock-to-output
     - 411.3
     - 408.3
     - +3.0
     - 226.0
     - 223.7
     - +2.3
   * - ``s_axil_*_o`` latest clock-to-output
     - 567.7
     - 567.5
     - +0.2
     - 301.7
     - 301.7
     - 0.0
   * - ``s_axil_*_o`` earliest clock-to-output
     - 424.2
     - 424.9
     - -0.7
     - 235.9
     - 236.6
     - -0.7
   * - Lane 0 window setup slack
     - 80.5
     - 80.3
     - +0.2
     - 96.5
     - 96.3
     - +0.1
   * - Lane 0 window hold slack
     - 46.4
     - 46.7
     - -0.3
     - 79.4
     - 79.6
     - -0.2
   * - Lane 1 window setup slack
     - 83.4
     - 83.0
     - +0.4
     - 98.6
     - 98.3
     - +0.3
   * - Lane 1 window hold slack
     - 38.6
     - 39.1
     - -0.6
     - 74.0
     - 74.4
     - -0.4
   * - ``pb_ready_i`` hold slack (shown only)
     - 32.5
     - 36.8
     - -4.3
     - 22.8
     - 26.0
     - -3.2
   * - ``mpcp_time_i`` hold slack (shown only)
     - 49.2
     - 53.9
     - -4.7
     - 11.2
     - 14.5
     - -3.3

All figures are in ps, and each must agree within 5 ps. Every one does, so
the check passes, with the latest clock-to-output of ``pb_*_o`` at SS
closest to the bound (4.8 ps). No output is driven from another output's
net (``s_axil_awready_o`` has a buffer of its own), so the views time
``s_axil_*_o`` as the layout does. The views are pessimistic on hold at
the core inputs, which the check shows without judging.

Open items
----------

- The block is not signed off. The sign-off run of the b02652a layout
  (run 09) failed on two checks. The mutant check caught 24 of 30 mutants
  (80%, against 85%), which the sign-off configuration's pending list
  gives with its cause. The clocks check found ten core port registers
  clocked up to 39.6 ps after the mean at SS, against 35.5 ps, and the
  project's clock report gave 387.0 ps insertion and 81.0 ps skew at SS.
  Commit 4d53ddd holds the root gates at the clock pin and moves late port
  registers to nearer leaves; its layout gives 360.2 ps and 52.8 ps at SS
  in the clock report. Its whole sign-off is run 10 in the run records.
  The figures in this document are still those of b02652a, and will be
  refreshed from the release run.
- The views read hold at ``pb_ready_i`` and ``mpcp_time_i`` up to 4.7 ps
  worse than the block's own timing, and ``pb_*_o`` clock-to-output up to
  4.8 ps later. Both are pessimistic.
- In the shift-mode constraints the scan budgets count from a lane-domain
  register (124.8 ps early and 148.2 ps late at SS), far below the mean
  scan clock arrival of 309.4 ps at SS that the sign-off command gives for
  this layout. The cause is not known yet, so time shift mode from the
  netlist with its SPEF and the block's own shift constraints.
- The three memory macros have a typical-only timing view, carry a 10%
  derate, and have no layout in the kit. Their power and the IR drop rest
  on their stated power. Your GDS merge must supply their layout by cell
  name.
- The timing views cover the functional mode only. Shift mode is given by
  its constraints, for timing the netlist with its SPEF.
- For flat timing of the netlist, the block's own constraint files (in
  ``constraints/``) hold the exceptions inside the block that the hand-off
  constraints leave out. They read the sign-off command's helper, which
  resolves the budgets in the session.

Figures and their sources
-------------------------

Every figure is of the routed layout of commit b02652a. When the layout is
rebuilt, refresh each group of figures from the run that the table names.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figures
     - Run and commit
     - Where to read them
   * - Pins, supply straps, outline, scan chains
     - Hand-off run, layout of commit b02652a
     - ``ufr.lef``, ``ufr_scan_chains.txt``
   * - Insertion delay, clock pin load
     - Hand-off run, layout of commit b02652a
     - ``min_clock_tree_path``, ``max_clock_tree_path`` and
       ``capacitance`` of each clock pin in ``ufr_CORNER.lib``
   * - Budgets' arrivals
     - Hand-off run, layout of commit b02652a
     - Header of ``ufr_MODE_CORNER.sdc``, and
       ``build/pnr/handoff_MODE_CORNER.log``
   * - Port slack, clock-to-output, crossing slack, read-back
     - ``make check-handoff``, layout of commit b02652a
     - ``build/checks/logs/handoff_layout_SS.log`` and ``_FF.log``
       (figures ``handoff_layout_*``), ``handoff_readback_SS.log`` and
       ``_FF.log`` (figures ``handoff_views_*``)
   * - Lane window, lane insertion and spread
     - Lane report, layout of commit b02652a
     - ``lane_report_SS.txt``, ``lane_report_FF.txt`` (from
       ``build/checks/logs/lane_report_*.log``)
   * - Core insertion and skew against the targets
     - Clock report, layout of commit b02652a
     - ``build/checks/logs/clock_report_SS.log`` and ``_FF.log``
   * - Idle and full-load cell power, memory power of the check
     - Idle power check, layout of commit b02652a
     - ``idle_power_TT.txt``, ``idle_power_SS.txt`` (from
       ``build/checks/logs/idle_power_*.log``)
   * - IR drop, total power, leakage, sign-off verdict
     - Sign-off run of the layout of commit b02652a
     - ``report.json`` of the sign-off run, checks ``ir``, ``power``,
       ``clocks`` and ``mutants``

The manifest names commit d8d49af for the views and constraints and
commit 67bc438 for the lane and idle power reports, the checkouts at which
``make handoff`` and ``make checks`` gathered them. Neither commit changed
a layout input after b02652a.
