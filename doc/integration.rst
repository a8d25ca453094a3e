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
specification. Release 1.3 is the current release, in both grades. Its
clean-checkout sign-off gave SIGNOFF PASS for both (run 34), and the
1.5 GHz grade's hand-off read-back missed one item (``pb_ready_i`` setup at
SS, views 5.4 ps below the layout). `Release 1.3`_ says what changes for
you. Every figure in the sections after it is of release 1.1, commit
7254925, as its clean-checkout build made it (run 21 of the run records),
or of release 1.2 where the section `1.5 GHz grade`_ says so, and is
renewed when release 1.3 is signed off. `Figures and their sources`_
names the run and the log that each figure comes from.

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
Macros, cells, clock trees and scan chains moved, so take every view of
the grade again (GDS, LEF, Liberty, SPEF, SDC, netlist and
``ufr_scan_chains.txt``), and time and balance the chip again with them.
The chain count, lengths and domains are unchanged.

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
block itself moved by at most 0.9 ps (`Port budgets`_).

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
     - 146.2 ps
     - 419.8 ps
     - ``clk_ctrl_i`` early
   * - ``clk_core`` to ``clk_ctrl``, hold slack
     - 57.3 ps
     - 20.2 ps
     - ``clk_ctrl_i`` late
   * - ``clk_ctrl`` to ``clk_core``, setup slack
     - 71.2 ps
     - 373.5 ps
     - ``clk_ctrl_i`` late
   * - ``clk_ctrl`` to ``clk_core``, hold slack
     - 82.5 ps
     - 30.7 ps
     - ``clk_ctrl_i`` early

So ``clk_ctrl_i`` may lag ``clk_core_i`` by at most 20 ps and lead it by at
most 30 ps at the pins, both set by hold at FF, on top of the block's own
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
     - 83.7 ps
     - 36.5 ps
     - 95.9 ps
     - 74.8 ps
   * - Lane 1
     - 91.1 ps
     - 32.4 ps
     - 101.3 ps
     - 71.8 ps

The lane trees reach their 72 capture flops in at most 135.0 ps at SS, with
at most 14.8 ps of spread between them (``lane_report_SS.txt``).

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
     - 276.6 ps
     - 362.4 ps
     - 202.9 ps
     - 274.3 ps
     - 159.2 ps
     - 224.5 ps
   * - ``clk_ctrl_i``
     - 319.6 ps
     - 327.7 ps
     - 236.5 ps
     - 242.1 ps
     - 187.0 ps
     - 191.3 ps
   * - ``lane0_clk_i``
     - 87.3 ps
     - 138.8 ps
     - 64.9 ps
     - 102.8 ps
     - 52.0 ps
     - 82.7 ps
   * - ``lane1_clk_i``
     - 95.3 ps
     - 149.5 ps
     - 70.7 ps
     - 110.7 ps
     - 56.9 ps
     - 88.8 ps

The core figures include the trunk, the root gates and the group trees
behind them (see `Root clock gates`_). Timed at the registers themselves
with the layout's parasitics, the core tree reaches its latest register in
360.2 ps with 52.8 ps of skew at SS (209.5 ps and 34.9 ps at FF), within
the specification's 380 ps and 60 ps. The lane clocks need no balancing
against the rest of the chip, because their data are timed against the lane
clock at the pin.

Root clock gates
~~~~~~~~~~~~~~~~

The core clock is stopped in idle at five root clock gates, one for each
group of registers that can stop together: the pipeline, the descriptor
queues, the frame banks, the drain with the LLID tables and counter banks,
and the register file. ``clk_core_i`` drives one buffer and loads your tree
with about 2 fF (1.77 fF at SS to 2.00 fF at FF, the pin capacitance of the
timing views). The trunk behind that buffer feeds the five gates, which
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
     - 292.1 ps
     - 341.1 ps
     - 215.7 ps
     - 248.7 ps
     - 170.8 ps
     - 197.5 ps
   * - ``clk_ctrl``
     - 308.5 ps
     - 348.7 ps
     - 228.3 ps
     - 257.5 ps
     - 180.4 ps
     - 203.0 ps
   * - ``clk_scan``
     - 131.9 ps
     - 157.0 ps
     - 96.4 ps
     - 114.1 ps
     - 76.3 ps
     - 89.5 ps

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
     - 19.3 ps
     - 61.3 ps
     - 185.5 ps
     - 28.1 ps
   * - ``mpcp_time_i`` in
     - 137.5 ps
     - 33.9 ps
     - 275.1 ps
     - 8.2 ps

Clock-to-output from the edge at the clock pin's driving cell is 411.9 to
581.1 ps at SS and 231.2 to 314.3 ps at FF on ``pb_*_o``, and 425.4 to
567.7 ps at SS and 237.0 to 302.5 ps at FF on ``s_axil_*_o``.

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
at TT is 0.700% (4.90 mV) on ``VDD`` and 0.744% (5.21 mV) on ``VSS``, both worst
at about x 108.3, y 250.3 um, at the north end of the straps beside the
core clock pin. The limit is 3% per rail for the chip and the block
together, because the two drops add, so your grid down to the M7 straps
may drop at most 2.29% on ``VDD`` and 2.25% on ``VSS``. The drop
rests on the memories' typical-only view and stated power and is an
estimate.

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
     - 15.18 mW
     - 12.52 mW
     - 65.70 mW
   * - Idle (lane clocks running, no blocks)
     - 0.95 mW
     - 1.19 mW
     - 3.15 mW

Idle cell power is 6.3% of full load at TT (9.5% at SS), within the limit
of 15%. In idle the root gates stop the clocks of 23,234 of the block's
24,797 registers and of all 24 memories. What still toggles is the core
trunk up to the root gates (21 clock cells, 0.21 mW at TT), the control and
lane trees, and the registers on the free clocks (the AXI4-Lite engine, the
lane capture flops and FIFOs, the lane arbiter, the reset synchronizers and
the gates' enables).

The memory column is the power of the 24 macros from their Liberty view
alone, on the full-load window of the sustained run (2,317 to 12,317 ns).
That view charges 1.345 pJ for each edge at a macro's clock pin and little
for its other pins, so a macro's power follows its gated clock rather than
its accesses: in that window the frame banks are clocked in every cycle
(3.79 mW each) and the LLID tables and counter banks in 53% of the cycles
(2.01 mW each), with 3.09 mW of leakage for all 24. The view is
typical-only, so the SS column uses it too.

The sign-off command puts the whole block at 129.0 mW at TT on the
sustained run, 115.5 mW of it in the memories and 3.1 mW of it leakage. Its
memory figure differs from the table for two reasons. It adds the
memories' stated power (3.0 mW for a frame bank, 1.8 mW for an LLID table
and 1.2 mW for a counter bank, 48.0 mW for the 24 macros) to their
Liberty power. And it takes the Liberty power over the whole run, from 0
to 16,045 ns with the reset, the table clear, the load and the drain after
the traffic, in which the LLID tables and counter banks are clocked in 56%
of the cycles, so it finds about 67.5 mW, 1.8 mW more than the table. Both
figures are at TT with the same Liberty view of the memories. The memory
figures rest on the memories' typical-only view and stated power, and are
estimates.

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
     - 19.3
     - 19.3
     - -0.1
     - 184.5
     - 185.5
     - -1.0
   * - ``mpcp_time_i`` setup slack
     - 137.7
     - 137.5
     - +0.2
     - 275.1
     - 275.1
     - +0.1
   * - ``pb_*_o`` latest clock-to-output
     - 581.5
     - 581.1
     - +0.3
     - 314.1
     - 314.3
     - -0.2
   * - ``pb_*_o`` earliest clock-to-output
     - 411.2
     - 411.9
     - -0.7
     - 230.7
     - 231.2
     - -0.6
   * - ``s_axil_*_o`` latest clock-to-output
     - 568.1
     - 567.7
     - +0.4
     - 302.5
     - 302.5
     - 0.0
   * - ``s_axil_*_o`` earliest clock-to-output
     - 424.9
     - 425.4
     - -0.6
     - 236.4
     - 237.0
     - -0.7
   * - Lane 0 window setup slack
     - 83.8
     - 83.7
     - +0.1
     - 96.0
     - 95.9
     - +0.1
   * - Lane 0 window hold slack
     - 36.2
     - 36.5
     - -0.3
     - 74.6
     - 74.8
     - -0.2
   * - Lane 1 window setup slack
     - 91.4
     - 91.1
     - +0.4
     - 101.6
     - 101.3
     - +0.3
   * - Lane 1 window hold slack
     - 31.9
     - 32.4
     - -0.5
     - 71.4
     - 71.8
     - -0.4
   * - ``pb_ready_i`` hold slack (shown only)
     - 55.9
     - 61.3
     - -5.4
     - 25.4
     - 28.1
     - -2.7
   * - ``mpcp_time_i`` hold slack (shown only)
     - 33.7
     - 33.9
     - -0.2
     - 8.0
     - 8.2
     - -0.1

All figures are in ps, and each figure above the two hold rows at the
core inputs must agree within 5 ps. Every one does, so the check passes,
with the setup slack of ``pb_ready_i`` at FF closest to the bound (1.0 ps
apart). No output is driven from another output's net
(``s_axil_awready_o`` has a buffer of its own), so the views time
``s_axil_*_o`` as the layout does. The views are pessimistic on hold at
the core inputs, by up to 5.4 ps at ``pb_ready_i`` at SS, which the check
shows without judging.

1.5 GHz grade
-------------

The 1.5 GHz grade (release 1.2, commit 08795b0, with the build inputs
of commit 4dfc8d2) is the same block, built from release
1.1's RTL and laid out again for a core clock of 0.666 ns, in release
1.1's outline and with its pins. The sign-off command gives SIGNOFF PASS
on it from a clean checkout (run 30), and the project's measurements
and the read-back of its views pass. Every figure in this section is of
run 30 (a clean checkout of commit 4dfc8d2, whose build inputs the later
commits keep); ``make handoff GRADE=1500`` gathers its views into
``build/g1500/handoff``, with the same file names as release 1.1's.

What the chip changes to take it:

- Clocks. ``clk_core_i`` at 0.666 ns and ``clk_ctrl_i`` at 1.332 ns, the
  core clock divided by two and edge-aligned with it at the pins, as in
  `Clocks`_. The lane clocks, the scan clock, the uncertainty and every
  budget in ps are those of release 1.1. The grade's own constraints are
  ``constraints/ufr_1500_func.sdc`` and ``ufr_1500_shift.sdc``, and the
  hand-off constraints of each corner are written from them.
- Liberty. The views have the same cell, pins and arc types as release
  1.1's, with new delays. The minimum period of ``clk_core_i`` in the SS
  view is 657.9 ps (686.1 ps in 1.1, against 709), and 436.0 ps in the FF
  view. The core clock tree arc at SS, at the smallest input slew, is
  273.4 ps at its earliest and 361.4 ps at its latest register (276.6 and
  362.4 ps in 1.1), and the control tree 302.1 ps (327.7 ps). The
  clock-to-output arcs of the ``pb_*_o`` outputs at SS (the larger of rise
  and fall at the smallest load and slew) differ from 1.1's by -72.7 to
  +41.6 ps, -1.7 ps on average: ``pb_sop_o``, ``pb_valid_o``,
  ``pb_eop_o``, ``pb_empty_o`` and ``pb_queue_o`` are 28 to 67 ps
  earlier, ``pb_time_o`` about 12 ps later, ``pb_data_o`` the same on
  average. Time your paths with the grade's views, not 1.1's.
- Scan. The chains were stitched again by location on the new placement:
  take ``ufr_scan_chains.txt`` of the grade, not 1.1's. The chain count,
  ports and shift timing are unchanged.
- Power and IR drop. On the sustained run at TT the block draws 131.4 mW
  (117.7 mW in the memories, 3.14 mW of leakage), against 129.0 mW for
  1.1. Its own static drop is 0.81% on its worst rail (5.68 mV), against
  0.74%, so your grid down to the M7 straps may drop at most 2.19% on
  that rail. The idle cell power is 6.3% of full load at TT (0.97 of
  15.46 mW) and 9.8% at SS (1.26 of 12.79 mW). As for 1.1, the memory
  figures rest on the memories' typical-only view and stated power and
  are estimates.

What is equal to release 1.1:

- The outline (211.68 x 252.72 um), the pins and their order: the SIZE
  and all 460 PIN blocks of the grade's ``ufr.lef`` equal those of release
  1.1 by content. The obstructions differ, since cells, memories and
  clock trees moved. The sign-off command's frozen check holds ports,
  pins, pin order and outline to release 1.1's final layout.
- The supply straps on M7 as pins, and the routing layers M1 to M7.
- The function, the latency in core cycles, the registers and the scan
  ports: the RTL is release 1.1's.

``make check-handoff GRADE=1500`` read the grade's views back against its
routed layout in run 30: all 20 items at SS and FF agree within 5 ps, and
each clock port's minimum period in the SS and FF views is within its
clock's period.

Open items
----------

- The 1.5 GHz grade's core clock tree is padded on the routed layout: 15
  core clock nets, whose 174 registers (the root gates' free-running
  registers, the reset synchronizers and the register block's drain and
  counter registers) were clocked earliest, each got one buffer after its
  driver, which brought the core skew at SS from 64.2 to 56.0 ps (runs 28
  to 30). The skew at SS keeps 4.0 ps to its limit; any rebuild of the
  grade's tree needs the pad stage again.
- Sign-off: the whole sign-off of release 1.1 from a clean checkout
  gives SIGNOFF PASS, and the release run gives SIGNOFF PASS (see the
  Release 1.1 section of the project overview). Four mutants of its draw
  survive. Three keep a memory enabled or the pipeline gate open while
  idle, and the fourth removes the pipeline gate's hold, so that the gate
  closes sooner after its last wake term. Each changes power and nothing
  at the block's ports or in its views.
- The views read hold at ``pb_ready_i`` up to 5.4 ps worse than the
  block's own timing at SS, which is pessimistic. Every other figure of
  the read-back agrees within 5 ps.
- In the shift-mode constraints the scan budgets count from the register
  that the sign-off command's constraint procedure picks as nearest the
  mean,
  ``u_lane1_fifo.u_rd_gray_sync.stage2_q[1]``, a lane-domain register
  (131.9 ps early and 157.0 ps late at SS). The mean scan clock arrival
  that the sign-off clocks check gives is 310.4 ps at SS. The sign-off
  timing of shift mode counts from the same register, so the hand-off
  constraints agree with it, and the shift paths keep at least 850 ps of
  setup slack at SS. Time shift mode from the netlist with its SPEF and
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

Every figure is of release 1.1 (commit 7254925, run 21), built from a
clean checkout. When the layout is rebuilt, refresh each group of figures
from the run that the table names.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figures
     - Run and commit
     - Where to read them
   * - Pins, supply straps, outline, scan chains
     - Hand-off of run 21
     - ``ufr.lef``, ``ufr_scan_chains.txt``
   * - Insertion delay, clock pin load
     - Hand-off of run 21
     - ``min_clock_tree_path``, ``max_clock_tree_path`` and
       ``capacitance`` of each clock pin in ``ufr_CORNER.lib``
   * - Budgets' arrivals
     - Hand-off of run 21
     - Header of ``ufr_MODE_CORNER.sdc``, and the "budgets count from"
       lines of ``build/pnr/handoff_MODE_CORNER.log``
   * - Port slack, clock-to-output, crossing slack, read-back
     - ``make check-handoff`` in run 21
     - ``build/checks/logs/handoff_layout_SS.log`` and ``_FF.log``
       (figures ``handoff_layout_*``), ``handoff_readback_SS.log`` and
       ``_FF.log`` (figures ``handoff_views_*``)
   * - Lane window, lane insertion and spread
     - Lane report of run 21
     - ``lane_report_SS.txt``, ``lane_report_FF.txt`` (from
       ``build/checks/logs/lane_report_*.log``)
   * - Core insertion and skew against the targets
     - Clock report of run 21
     - ``build/checks/logs/clock_report_SS.log`` and ``_FF.log``
   * - Idle and full-load cell power, registers stopped in idle, memory
       power of the check
     - Idle power check of run 21
     - ``idle_power_TT.txt``, ``idle_power_SS.txt`` (from
       ``build/checks/logs/idle_power_*.log``)
   * - IR drop per rail, total power, macro power, leakage, sign-off
       verdict
     - Sign-off command in run 21
     - ``report.json`` of the sign-off run, checks ``ir``, ``power``,
       ``clocks`` and ``mutants``

The manifest names commit 7254925 for every file, with no file of the
checkout changed by the build.
