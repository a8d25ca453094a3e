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
specification. Release 1.3 is the current release, in both grades. The
1.41 GHz grade is laid out at commit afef2e0, with the same layout as
a53a09a, and the 1.5 GHz grade at commit c15cf3f. Both grades are signed
off from clean checkouts, the 1.41 GHz grade in run 37 and the 1.5 GHz
grade in run 38. Each run gave SIGNOFF PASS, passed the project's
measurements and the read-back of the views, and ended with exit status 0
(see `Open items`_). `Release 1.3`_ says what changes for you. In the
sections after it, unless a sentence names an earlier release and run, the
1.41 GHz grade's figures are of run 36's working build of a53a09a and its
sign-off figures of run 37. The 1.5 GHz grade's figures are of the working
build of c15cf3f and its sign-off figures of run 38. `Figures and their
sources`_ names the run and the log that each figure comes from.

Release 1.3
-----------

Release 1.3 changes two functions, in both grades:

- A port's bank words are freed one by one as the drain reads them, where
  releases 1.1 and 1.2 freed a frame's words only with the read of its
  last word. One port at its full rate now keeps every frame of any
  accepted length, ``FREE_WORDS`` reads higher while a frame is being
  sent, and fewer frames are counted in ``DROP_BANK_FULL``. With all eight
  ports at their full rate, frames longer than 2,928 octets can still be
  dropped for a full bank (plan, Throughput).
- An AXI4-Lite access is performed only when its valid inputs are still
  high at the end of the ready cycle. A master that enters reset while a
  ready is up no longer has the address and data it drives in reset
  written, and no counter is cleared by a read that was not transferred.

The latency in cycles, the throughput, the registers and every other port
behaviour are as before. Both grades are laid out again from the RTL in
the same outline, with every pin, its layer, shape and place, copied from
release 1.1's layout, so the chip's slot and pin order do not change.
Macros, cells, clock trees and scan chains moved, and every output port
whose net also drives logic inside the block now has a buffer at its pin
(see `Pins`_). Take every view of the grade again (GDS, LEF, Liberty,
SPEF, SDC, netlist and ``ufr_scan_chains.txt``), and time and balance the
chip again with them. The chain count, lengths and domains are unchanged.

ECO from release 1.0 (release 1.1)
----------------------------------

Release 1.1 changes one function. When a port's frame is open and the
port's next block cuts it (a start block, a block that starts a codeword
early, or an overrun block past index 26), the open frame is now counted
in ``DROP_CUT`` whatever the cutting block's own state. In release 1.0 a
cutting block on a disabled port, or in an uncorrectable codeword, gave
the open frame its own cause instead, so ``DROP_DISABLED`` or
``DROP_UNCORRECTABLE`` counted one more and ``DROP_CUT`` one fewer. The
cutting block is then judged on its own, as before. Nothing else changes
at the ports: frames, the stream, the other counters, interrupts and
register timing are as in 1.0. The interface specification (Frame checks
and drops) gives the order of the causes.

The fix is a patch of 72 cells in the block decoder, placed in free
sites of 1.0's routed layout. No cell of 1.0 was moved, resized or
removed, the clock trees and the scan chains are those of 1.0, and only
the 139 nets that the patch touches were routed again. The sign-off
command's frozen check compares the layout with a rebuild of 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kept from release 1.0
     - Frozen check
   * - Ports, pin shapes, pin order on each edge
     - passes (ports, pins, pin_order)
   * - Die and core outline
     - passes (outline)
   * - Clock tree cells, their places and sinks
     - passes (clock_tree)
   * - Placement of every cell of 1.0
     - passes (placement): 72 cells added, 0 removed, 0 resized,
       0 moved, 139 nets rerouted

The views compare with those of release 1.0 as follows, by the SHA-256 of
each file and a comparison of every timing table of the two hand-offs
(run 21):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 1.0
   * - ``ufr.lef``
     - Equal by content (the same SHA-256): pins, pin shapes, outline,
       supply straps and obstructions
   * - ``ufr_scan_chains.txt``
     - Equal by content: the same chains, lengths and flops
   * - ``ufr_slow.lib``, ``ufr_typical.lib``, ``ufr_fast.lib``
     - The same 758 arcs on the same pins. The clock tree arcs
       (``min_clock_tree_path``, ``max_clock_tree_path``) of all four clock
       pins differ by at most 0.01 ps at each corner. The setup and hold
       arcs of ``mpcp_time_i`` differ by up to 0.88 ps at SS, 0.58 ps at
       TT and 0.45 ps at FF, the ``clk_core_i`` minimum period by 0.50 ps
       at SS, and every other arc by at most 0.07 ps
   * - ``ufr_func_CORNER.sdc``, ``ufr_shift_CORNER.sdc``
     - The same budgets. The ``clk_core`` arrival that the budgets count
       from moved by at most 0.6 ps (see `Port budgets`_), because the
       register nearest the mean arrival is another one
   * - ``ufr.gds``, ``ufr.v``, ``ufr_CORNER.spef``
     - Changed by the 72 patch cells and the 139 rerouted nets
   * - Lane and idle power reports
     - The same figures but full-load cell power, 15.18 mW at TT and
       12.52 mW at SS against 15.17 and 12.51 mW

So you can take the ECO by replacing the GDS, netlist, SPEF, Liberty and
constraint files of release 1.0 with those of 1.1, with no change to your
floorplan, pin routing, power grid or clock tree. The port slacks of the
block itself moved by at most 0.9 ps (run 21).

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
corner's delays and no input driver enter its arcs. Where a gate has
several inputs on one net, the views' writer times those inputs one by one,
as OpenSTA does, and not as switching together.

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

Every output port whose net also drives logic inside the block is driven
by a ``BUFx4_ASAP7_75t_L`` of its own, placed at its pin and added after
the clock trees: 189 ports in the 1.41 GHz grade (run 36) and 215 in the
1.5 GHz grade (working build of commit c15cf3f). The load that the chip
puts on such a port therefore does not reach the block's inner timing.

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
     - 121.8 ps
     - 403.3 ps
     - ``clk_ctrl_i`` early
   * - ``clk_core`` to ``clk_ctrl``, hold slack
     - 88.5 ps
     - 39.5 ps
     - ``clk_ctrl_i`` late
   * - ``clk_ctrl`` to ``clk_core``, setup slack
     - 91.9 ps
     - 383.2 ps
     - ``clk_ctrl_i`` late
   * - ``clk_ctrl`` to ``clk_core``, hold slack
     - 55.2 ps
     - 21.1 ps
     - ``clk_ctrl_i`` early

So ``clk_ctrl_i`` may lag ``clk_core_i`` by at most 39 ps and lead it by at
most 21 ps at the pins, both set by hold at FF, on top of the block's own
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
     - 79.6 ps
     - 47.2 ps
     - 94.8 ps
     - 79.7 ps
   * - Lane 1
     - 83.6 ps
     - 42.1 ps
     - 97.6 ps
     - 75.7 ps

The lane trees reach their 72 capture flops in at most 126.6 ps at SS, with
at most 11.2 ps of spread between them (``lane_report_SS.txt``).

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
     - 268.5 ps
     - 347.2 ps
     - 201.4 ps
     - 257.4 ps
     - 159.0 ps
     - 205.8 ps
   * - ``clk_ctrl_i``
     - 294.0 ps
     - 301.5 ps
     - 217.6 ps
     - 223.0 ps
     - 172.2 ps
     - 176.4 ps
   * - ``lane0_clk_i``
     - 83.9 ps
     - 170.1 ps
     - 62.8 ps
     - 126.2 ps
     - 51.1 ps
     - 101.6 ps
   * - ``lane1_clk_i``
     - 85.9 ps
     - 142.4 ps
     - 64.7 ps
     - 105.6 ps
     - 52.7 ps
     - 84.6 ps

The core figures include the trunk, the root gates and the group trees
behind them (see `Root clock gates`_). Timed at the registers themselves
with the layout's parasitics, the core tree reaches its latest register in
361.4 ps with 55.8 ps of skew at SS (217.0 ps and 39.7 ps at FF), within
the specification's 380 ps and 60 ps. The lane clocks need no balancing
against the rest of the chip, because their data are timed against the lane
clock at the pin.

Root clock gates
~~~~~~~~~~~~~~~~

The core clock is stopped in idle at five root clock gates, one for each
group of registers that can stop together: the pipeline, the descriptor
queues, the frame banks, the drain with the LLID tables and counter banks,
and the register file. ``clk_core_i`` drives one buffer and loads your tree
with about 1.6 fF (1.54 fF at SS to 1.77 fF at FF, the pin capacitance of
the timing views). The trunk behind that buffer feeds the five gates, which
stand beside the pin, and the few registers that stay on the free clock. A
gate opens at least one cycle before its group must take data and closes
four cycles after its last wake term falls, so the block's latency and
throughput are those of a free clock. Nothing changes at the ports, and
the block needs no signal from you for this.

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
     - 286.7 ps
     - 334.3 ps
     - 210.8 ps
     - 248.2 ps
     - 169.6 ps
     - 196.6 ps
   * - ``clk_ctrl``
     - 284.1 ps
     - 321.3 ps
     - 210.3 ps
     - 237.3 ps
     - 166.3 ps
     - 187.1 ps
   * - ``clk_scan``
     - 145.5 ps
     - 168.0 ps
     - 106.7 ps
     - 122.6 ps
     - 84.2 ps
     - 96.5 ps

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
     - 60.8 ps
     - 64.4 ps
     - 194.3 ps
     - 26.6 ps
   * - ``mpcp_time_i`` in
     - 146.0 ps
     - 58.1 ps
     - 278.8 ps
     - 18.2 ps

Clock-to-output from the edge at the clock pin's driving cell is 405.2 to
547.3 ps at SS and 227.4 to 298.7 ps at FF on ``pb_*_o``, and 411.2 to
510.6 ps at SS and 228.8 to 278.4 ps at FF on ``s_axil_*_o``.

Power grid
----------

The block's grid has M1 and M2 rails and straps on M5 to M7. Its M7 straps
are its supply pins, and you feed the block by dropping vias onto them from
your M8 grid. The straps run upright over the full height of the core
(y 2.151 to 250.569 um), 0.544 um wide, with 19 ``VDD`` straps from
x 4.656 um and 20 ``VSS`` straps from x 3.888 um, each net at a pitch of
10.8 um. Every horizontal M8 strap of yours crosses all of them, so the
pitch of your M8 straps sets how far the current runs along M7.

With ideal supplies on those straps and the memories at the sign-off
power (their Liberty power on the sustained run plus their stated power of
3.0 mW for a frame bank, 1.8 mW for an LLID table and 1.2 mW for a counter
bank, 115.5 mW in all), the block's own static drop on the sustained run
at TT was 1.162% (8.14 mV) on ``VDD`` and 0.854% (5.98 mV) on ``VSS`` in
run 37, both worst at about x 95, y 250.4 um, at the north end of the
straps west of the core clock pin. The limit is 3% per rail for the chip
and the block together, because the two drops add, so with that drop your
grid down to the M7 straps may drop at most 1.83% on ``VDD`` and 2.14% on
``VSS``. The drop rests on the memories' typical-only view and stated
power and is an estimate.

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
     - 15.66 mW
     - 12.93 mW
     - 65.70 mW
   * - Idle (lane clocks running, no blocks)
     - 1.04 mW
     - 1.29 mW
     - 3.15 mW

Idle cell power is 6.6% of full load at TT (10.0% at SS), within the limit
of 15%. In idle the root gates stop the clocks of 23,234 of the block's
24,797 registers and of all 24 memories. What still toggles is the core
trunk up to the root gates (31 clock cells, 0.24 mW at TT), the control and
lane trees, and the registers on the free clocks (the AXI4-Lite engine, the
lane capture flops and FIFOs, the lane arbiter, the reset synchronizers and
the gates' enables).

The memory column is the power of the 24 macros from their Liberty view
alone, on the full-load window of the sustained run (2,317 to 12,317 ns).
That view charges 1.345 pJ for each edge at a macro's clock pin and little
for its other pins, so a macro's power follows its gated clock rather than
its accesses. The split by macro was last measured in run 21 (release
1.1), on the same window and the same memory total: the frame banks were
clocked in every cycle (3.79 mW each) and the LLID tables and counter
banks in 53% of the cycles (2.01 mW each), with 3.09 mW of leakage for
all 24. The view is typical-only, so the SS column uses it too.

In run 37 the sign-off command put the whole block at 129.5 mW at TT on
the sustained run, 115.5 mW of it in the memories and 3.1 mW of it
leakage. The sign-off memory figure differs from the table for two
reasons. It adds the memories' stated power (3.0 mW for a frame bank,
1.8 mW for an LLID table and 1.2 mW for a counter bank, 48.0 mW for the
24 macros) to their Liberty power. And it takes the Liberty power over
the whole run, from 0 to 16,045 ns with the reset, the table clear, the
load and the drain after the traffic, in which the LLID tables and counter
banks were clocked in 56% of the cycles, so it found about 67.5 mW, 1.8 mW
more than the table. Both figures are at TT with the same Liberty view of
the memories. The memory figures rest on the memories' typical-only view
and stated power, and are estimates.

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

In capture, pulse the lane clocks and the core clock separately, or mask
the flops that the lane FIFOs feed in the core domain: the read register of
the FIFO words and the first stages of the synchronizers of the Gray
pointers and drop counts. The shift constraints exempt the paths from the
lane FIFOs into the core domain from hold, because nothing is captured in
shift. A capture pulse on all four clock pins at once makes those paths
race, and they are not timed for it.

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
     - 60.3
     - 60.8
     - -0.6
     - 193.8
     - 194.3
     - -0.5
   * - ``mpcp_time_i`` setup slack
     - 146.2
     - 146.0
     - +0.2
     - 278.8
     - 278.8
     - +0.1
   * - ``pb_*_o`` latest clock-to-output
     - 548.1
     - 547.3
     - +0.8
     - 299.1
     - 298.7
     - +0.4
   * - ``pb_*_o`` earliest clock-to-output
     - 405.3
     - 405.2
     - +0.1
     - 227.5
     - 227.4
     - +0.1
   * - ``s_axil_*_o`` latest clock-to-output
     - 510.9
     - 510.6
     - +0.3
     - 278.5
     - 278.4
     - +0.1
   * - ``s_axil_*_o`` earliest clock-to-output
     - 411.2
     - 411.2
     - 0.0
     - 228.7
     - 228.8
     - -0.1
   * - Lane 0 window setup slack
     - 79.8
     - 79.6
     - +0.2
     - 95.0
     - 94.8
     - +0.2
   * - Lane 0 window hold slack
     - 46.8
     - 47.2
     - -0.4
     - 79.4
     - 79.7
     - -0.3
   * - Lane 1 window setup slack
     - 84.0
     - 83.6
     - +0.3
     - 97.8
     - 97.6
     - +0.3
   * - Lane 1 window hold slack
     - 41.7
     - 42.1
     - -0.4
     - 75.3
     - 75.7
     - -0.3
   * - ``pb_ready_i`` hold slack (shown only)
     - 64.7
     - 64.4
     - +0.3
     - 26.9
     - 26.6
     - +0.2
   * - ``mpcp_time_i`` hold slack (shown only)
     - 58.0
     - 58.1
     - -0.1
     - 18.1
     - 18.2
     - 0.0

All figures are in ps, and each figure above the two hold rows at the
core inputs must agree within 5 ps. Every one does, so the check passes,
with the latest clock-to-output of ``pb_*_o`` at SS furthest apart
(0.8 ps). The views' writer times every input check with each output at
its largest load (46 fF). The port buffers (see `Pins`_) keep that load
away from the registers behind the inputs, so the views' setup and hold
arcs agree with the layout. The two hold rows, which the check shows
without judging, agree within 0.3 ps at both corners, where release 1.1's
views read hold at ``pb_ready_i`` up to 5.4 ps worse than the layout
(run 21).

1.5 GHz grade
-------------

The 1.5 GHz grade is the same block, built from release 1.3's RTL and
laid out for a core clock of 0.666 ns, in the outline of the 1.41 GHz grade
and with its pins. Its layout is that of commit c15cf3f, whose
clean-checkout sign-off is run 38 (see `Open items`_). On the working build
of that commit the read-back of its views passes, and so do the project's
measurements. ``make handoff GRADE=1500`` gathers its views into
``build/g1500/handoff``, with the same file names as the 1.41 GHz grade's.
Every figure in this section is of that working build, whose final DEF
equals run 38's, unless its sentence names another run.

What the chip changes to take it:

- Clocks. ``clk_core_i`` at 0.666 ns and ``clk_ctrl_i`` at 1.332 ns, the
  core clock divided by two and edge-aligned with it at the pins, as in
  `Clocks`_. The lane clocks, the scan clock, the uncertainty and every
  budget in ps are those of the 1.41 GHz grade. The grade's own constraints
  are ``constraints/ufr_1500_func.sdc`` and ``ufr_1500_shift.sdc``, and the
  hand-off constraints of each corner are written from them.
- Liberty. The views have the same cell, pins and arcs as the 1.41 GHz
  grade's, with other delays. The minimum period of ``clk_core_i`` in the
  SS view is 648.1 ps (669.4 ps in the 1.41 GHz grade, against 709), and
  450.3 ps in the FF view. The core clock tree arc at SS, at the smallest
  input slew, is 277.4 ps at its earliest and 353.2 ps at its latest
  register (268.5 and 347.2 ps in the 1.41 GHz grade), and the control
  tree 330.5 ps (301.5 ps). The clock-to-output arcs of the ``pb_*_o``
  outputs at SS (the larger of rise and fall at the smallest load and
  slew) differ from the 1.41 GHz grade's by -71.3 to +60.1 ps, +3.4 ps on
  average. ``pb_valid_o`` is 58 ps later, and ``pb_llid_o`` and
  ``pb_port_o`` are about 23 ps earlier on average. Time your paths with
  the grade's views, not the 1.41 GHz grade's.
- Scan. The chains were stitched by location on the grade's own placement.
  Take ``ufr_scan_chains.txt`` of the grade, not the 1.41 GHz grade's. The
  chain count, lengths, ports and shift timing are the same.
- Power and IR drop. On the sustained run at TT the sign-off command put
  the block at 132.0 mW in run 38 (117.7 mW in the memories, 3.14 mW of
  leakage), against 129.5 mW for the 1.41 GHz grade in run 37. Its own
  static drop was 0.581% (4.07 mV) on ``VSS`` and 0.534% (3.74 mV) on
  ``VDD``, so with that drop your grid down to the M7 straps may drop at
  most 2.41% on ``VSS`` and 2.46% on ``VDD``. The idle cell power is 7.6%
  of full load at TT (1.22 of 16.04 mW) and 10.9% at SS (1.45 of
  13.26 mW). As for the 1.41 GHz grade, the memory figures rest on the
  memories' typical-only view and stated power and are estimates.

What is equal to the 1.41 GHz grade:

- The outline (211.68 x 252.72 um), the pins and their order: the SIZE
  and all 460 PIN blocks of the grade's ``ufr.lef`` equal those of the
  1.41 GHz grade by content. The obstructions cover the whole block in
  both, and the grade's abstract also obstructs the SLVT implant layers
  (``SLVTN``, ``SLVTP``). The sign-off command's frozen check holds ports,
  pins, pin order and outline to the grade's floorplan, which copies every
  pin from release 1.1's layout, and it passed in run 38.
- The supply straps on M7 as pins, and the routing layers M1 to M7.
- The function, the latency in core cycles, the registers and the scan
  ports, because both grades are built from the same RTL.

``make check-handoff GRADE=1500`` read the grade's views back against its
routed layout on the working build of c15cf3f. All 20 items at SS and FF
agree within 5 ps, the furthest apart being the latest clock-to-output of
``pb_*_o`` at SS (0.9 ps), and the hold rows at the core inputs agree
within 0.2 ps. Each clock port's minimum period in the SS and FF views is
within its clock's period.

Open items
----------

- Sign-off: release 1.3 gave SIGNOFF PASS from clean checkouts in both
  grades, with 29 checks passed and antenna, rebuilt, levels, faults and
  record not applicable. The 1.41 GHz grade's run 37 (commit afef2e0) has
  +44.8 ps of setup slack at SS and +7.1 ps of hold slack at FF, and the
  1.5 GHz grade's run 38 (commit c15cf3f) +21.1 ps and +5.1 ps. In both
  runs ``make checks`` and the read-back passed, and the run ended with
  exit status 0. The release runs (``--release``) were not made. In each
  grade 26 of the 30 mutants of the draw were caught (86.7%), and four
  survived. Three keep a memory enabled or the pipeline gate open while
  idle, and the fourth removes the pipeline gate's hold, so that the gate
  closes sooner after its last wake term. Each changes power and nothing
  at the block's ports or in its views.
- The 1.5 GHz grade's core clock tree has a pad stage on the routed
  layout, which gives the core clock nets that are clocked earliest a
  ``BUFx12`` after their driver, with a floor of 322 ps. In the working
  build of c15cf3f it padded 14 nets. Its log gives the late arrival at the
  23,263 register clock pins at SS as 314.6 to 376.8 ps before the pads (a
  spread of 62.2 ps) and 322.1 to 376.8 ps after them (54.7 ps). After the
  ECO stage the project's clock check gives a core skew of 56.2 ps and an
  insertion delay of 378.3 ps at SS, within the specification's 60 ps and
  380 ps by 3.8 ps and 1.7 ps. In run 30 (release 1.2) the pads had brought
  the skew at SS from 64.2 to 56.0 ps.
- In the shift-mode constraints the scan budgets count from the register
  that the sign-off command's constraint procedure picks as nearest the
  mean, ``u_lane0_fifo.wr_slot_q[5]``, a lane-domain register (145.5 ps
  early and 168.0 ps late at SS). The sign-off timing of shift
  mode counts from the same register, so the hand-off constraints agree
  with it. In run 37 the mean scan clock arrival that the sign-off clocks
  check gave was 302.3 ps at SS, and the shift paths kept at least 857 ps
  of setup slack at SS. Time shift mode from the netlist with its SPEF and
  these constraints.
- The three memory macros have a typical-only timing view, carry a 10%
  derate, and have no layout in the kit. Their power and the IR drop rest
  on their stated power. Your GDS merge must supply their layout by cell
  name.
- The timing views cover the functional mode only. Shift mode is given by
  its constraints, for timing the netlist with its SPEF.
- For flat timing of the netlist, the block's own constraint files (in
  ``constraints/``) hold the exceptions inside the block that the hand-off
  constraints leave out. They source the sign-off command's constraint
  procedures, which resolve the budgets in the session.

Figures and their sources
-------------------------

The 1.41 GHz grade's figures are of release 1.3 as the working build of
commit a53a09a in run 36 made them, unless a sentence names another run.
Its layout does not change at commit afef2e0, and the final DEF of run
37's clean-checkout build is byte-equal to the working build's (SHA-256
26fb7220...). The 1.5 GHz grade's figures are read from the same files
under ``build/g1500`` of a working build of commit c15cf3f, whose final DEF
is byte-equal to that of run 38's clean-checkout build (SHA-256
609ffd51...). In the table, the working build is run 36's for the
1.41 GHz grade and that of c15cf3f for the 1.5 GHz grade. When the layout
is rebuilt, refresh each group of figures from the run that the table
names.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figures
     - Run and commit
     - Where to read them
   * - Pins, supply straps, outline, scan chains
     - Hand-off of the working build
     - ``ufr.lef``, ``ufr_scan_chains.txt``
   * - Output ports with a buffer of their own
     - Layout of the working build
     - The line "output ports given a buffer of their own after the trees"
       of ``build/pnr/5_cts.log``
   * - Insertion delay, clock pin load, minimum period, clock-to-output
       arcs
     - Hand-off of the working build
     - ``min_clock_tree_path``, ``max_clock_tree_path``,
       ``minimum_period``, the clock-to-output arcs and ``capacitance`` of
       each pin in ``ufr_CORNER.lib``
   * - Budgets' arrivals
     - Hand-off of the working build
     - Header of ``ufr_MODE_CORNER.sdc``, and the "budgets count from"
       lines of ``build/pnr/handoff_MODE_CORNER.log``
   * - Port slack, clock-to-output, crossing slack, read-back
     - ``make check-handoff`` on the working build
     - ``build/checks/logs/handoff_layout_SS.log`` and ``_FF.log``
       (figures ``handoff_layout_*``), ``handoff_readback_SS.log`` and
       ``_FF.log`` (figures ``handoff_views_*``)
   * - Lane window, lane insertion and spread
     - Lane report of the working build
     - ``lane_report_SS.txt``, ``lane_report_FF.txt`` (from
       ``build/checks/logs/lane_report_*.log``)
   * - Core insertion and skew against the targets
     - Clock report of the working build
     - ``build/checks/logs/clock_report_SS.log`` and ``_FF.log``
   * - Pads of the 1.5 GHz grade's core clock tree
     - Layout of the working build
     - ``build/g1500/pnr/6_pad.log``
   * - Idle and full-load cell power, registers stopped in idle, memory
       power of the check
     - Idle power check of the working build
     - ``idle_power_TT.txt``, ``idle_power_SS.txt`` (from
       ``build/checks/logs/idle_power_*.log``)
   * - IR drop per rail, total power, macro power, leakage, setup and
       hold slack, mutants, sign-off verdict
     - Sign-off command in run 37 (1.41 GHz grade, commit afef2e0),
       run 38 (1.5 GHz grade, commit c15cf3f)
     - ``report.json`` of the sign-off run, checks ``ir``, ``power``,
       ``slack``, ``clocks`` and ``mutants``, and the verdict line of the
       run's console log

The hand-off manifests of runs 37 and 38 name commits afef2e0 and
c15cf3f, marked ``-dirty`` on every file but the constraints. Each run had
rewritten its layout picture and ``runs/signoff.csv``, and no other file of
either checkout differed from its commit. In each grade the LEF, netlist,
scan chains, Liberty and SPEF files of the clean build have the same
SHA-256 as those of the working build, and the constraints differ from
them only in the commit that their header names. Both manifests list
every lane and idle power report as gathered.
