Upstream frame reassembly block
===============================

The block ``ufr`` sits between the two FEC decoder lanes of an eight-port
10G-EPON OLT and its packet buffer. It rebuilds each port's Ethernet frames
from corrected 64b/66b blocks, writes every frame into that port's frame
bank, drops each frame that touches an uncorrectable codeword or fails a
check, and streams the good frames out on a 128-bit valid/ready interface.
There is one instance per chip. It is one flat level in ASAP7, closed at
1.41 GHz at the slow corner (SS, 0.63 V, 100 C), with 24 SRAM macros and
about 78,700 routed cells (85,000 were planned).

This document is the specification of the block's structure, clocks,
resets, floorplan and margins. What you see at the ports and registers is
in the interface specification. Background references are IEEE Std 802.3
Clause 49 (64B/66B block formats) and Clause 76 (10G-EPON reconciliation
sublayer and FEC).

Data flow
---------

A lane word enters on the west edge, crosses into the core clock through
its lane FIFO, and is popped by the lane arbiter. One block enters the core
pipeline per core cycle. The block decoder tracks each port's codeword and
frame state, the aligner packs frame octets into 128-bit words and keeps
each port's CRC-32, and the buffer manager writes the words into the port's
bank. At the terminate block the frame is either committed, with a 72-bit
descriptor queued for its port, or rolled back. The drain picks ports round
robin, looks up the frame's LLID, updates the per-LLID counters and reads
the frame out of its bank towards the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Job
   * - ``ufr_lane_rx`` (2)
     - lane
     - Captures 36 pins on each edge into one 72-bit lane word and keeps
       words whose valid bit is set
   * - ``ufr_lane_fifo`` (2)
     - lane, core
     - Eight entries, one clock gate per entry, Gray pointers through
       two-flop synchronizers, overflow events to the core
   * - ``ufr_lane_arb``
     - core
     - Pops one word per cycle, round robin between the lanes (S0)
   * - ``ufr_block_dec``
     - core
     - Per-port codeword index, alignment, uncorrectable status and frame
       state; classifies each block (S1)
   * - ``ufr_aligner``, ``ufr_crc32``
     - core
     - Per-port holding register, CRC-32 and running length; packs octets
       into 128-bit words (S2)
   * - ``ufr_buf_mgr``
     - core
     - Per-port write pointer, committed tail and discard bit; bank writes,
       FCS check, commit or rollback, descriptor build (S3, S4)
   * - ``ufr_desc_queue`` (8)
     - core
     - ``DESC_ENTRIES`` descriptors per port in flip-flops, one clock gate
       per entry
   * - ``ufr_drain``, ``ufr_out_fifo``, ``ufr_clear_engine``
     - core
     - Port selection, LLID lookup, counter update, bank reads, output
       FIFO, and the table clear after reset (S5 to S9)
   * - ``ufr_axil``, ``ufr_regs``
     - control, core
     - AXI4-Lite slave, register file and indirect table access
   * - Wrappers
     - 
     - ``ufr_sram_frame``, ``ufr_sram_llid``, ``ufr_sram_count``,
       ``ufr_clock_gate``, ``ufr_sync`` and ``ufr_reset_sync``: every SRAM,
       clock gate and synchronizer stands behind one of these

Pipeline and latency
--------------------

Each stage is one core cycle and ends in a register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Pop of the lane FIFO chosen by the arbiter
   * - S1
     - Block decode and per-port codeword and frame state
   * - S2
     - Octet packing, per-port CRC-32 and running length
   * - S3
     - Bank write, bank full check, FCS check of the terminate
   * - S4
     - Commit or rollback, descriptor enqueue
   * - S5
     - Drain port selection
   * - S6
     - Descriptor read; LLID lookup, counter read and first bank read issued
   * - S7
     - SRAM access
   * - S8
     - Read data, LLID entry and counter entry registered at the east side
   * - S9
     - Hit decision, bank select and load of the output stage

The first beat of a frame is valid nine cycles after its terminate block is
popped. The specification's limit is 13 cycles without contention, so four
cycles remain. A bank write claims its bank one cycle ahead, so a drain read
of the same bank waits one cycle, or two where a frame writes its last data
word and a non-empty terminate word back to back. That wait counts as
contention.

Each port's reassembly state is read, updated and written back in one
cycle, because a drained lane backlog can deliver back-to-back blocks of one
port. There is no bypass, so each of these loops must close within one
period: the decoder's frame and codeword state in S1, the holding register,
CRC-32 and length in S2, and the write pointer and discard bit in S3. Each
loop is an 8:1 select on the port, the update, and the write enable.

Rollback and the discard bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most drop causes are found in S1 or S2, where the frame is still open and
its later blocks have not arrived. The FCS, bank full and queue full causes
are found in S3 and S4, when later blocks of the same frame may already be
in S1 and S2. For those, the buffer manager sets the port's discard bit, and
while it is set the port writes and commits nothing. The frame's closing
event (its terminate, an abort, or the next start) clears the bit when it
reaches S3. A rollback found at the frame's own terminate does not set the
bit, because nothing of that frame follows. A start block in S3 always opens
the new frame, even when an older frame of the port is rolled back in S4 in
the same cycle, and the new frame's words use the restored write pointer.
A frame is counted once: an abort that reaches the buffer manager while the
discard bit is set is not counted again.

Throughput
~~~~~~~~~~

Each lane delivers at most one block per lane cycle (1.6 ns), and the core
takes one block per core cycle (0.709 ns), so both lanes at their peak rate
load the core to 2 x 0.709 / 1.6 = 88.6%. The lane arbiter alternates
between the lanes whenever both FIFOs hold words, so each lane is served at
least every second core cycle (1.418 ns), faster than it can deliver. The
sustained testbench run measures this load and must reach 88.0%.

The stream carries 16 octets per core cycle, 22.6 GB/s, against at most
10 GB/s of frame data from the two lanes, so the drain has the bandwidth to
empty the banks faster than they fill whenever ``pb_ready_i`` is high. The
drain frees each bank word as it reads it, so one port at its full rate
loses no frame of any accepted length.

Bandwidth is not enough when many ports end long frames together. A bank
holds one 4,095-octet frame, and the drain sends whole frames in turn, so
a frame that ends while the drain serves the other ports must wait in its
bank while the port's next frame arrives. With all eight ports at their
full rate, frames of one length back to back and ``pb_ready_i`` high, the
largest length at which no frame is dropped for a full bank is 2,928
octets at 0.709 ns (run 32). Frames of 2,000 octets lose none, and frames
of 4,095 octets lose 28 of 64. Such drops are counted in
``DROP_BANK_FULL``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Memory
     - Macro
     - Count
     - Use
   * - Frame bank
     - ``fakeram_256x128``
     - 8
     - 4 KB ring per port, written by the buffer manager, read by the drain
   * - LLID table
     - ``fakeram7_256x32``
     - 8
     - Indexed by LLID[7:0]: valid, tag LLID[15:8], output queue
   * - Counter bank
     - ``fakeram_256x64``
     - 8
     - 24-bit frame and 40-bit octet counters per LLID index

All three macros are single-port and have only a typical Liberty view, so
every path to and from them carries a 10% derate, and every figure that
rests on them is an estimate. Clock-to-output is 218 ps, 240 ps derated, so
each bank's read data is registered at the east side before the 8:1 select
to the output stage. The view keeps its 50 ps hold requirement at the fast
corner, while a flip-flop launches in about 36 ps there. For that reason
every address, write data and enable is registered in flip-flops beside its
macro, which keeps the hold padding on short local nets. The cell budget
carries about 4,000 hold buffers.

The kit's simulation models OR each write into the old word and make the
array unknown on an unknown address. The project's own models replace the
word on a write, give read data only in the cycle after a read and an
unknown value after any other cycle. They are used for RTL and netlist
simulation. The RTL keeps ``ce_in`` low while the address can be unknown and
takes read data only in the cycle after its own read.

After a core reset, the clear engine writes every LLID table and counter
entry to zero, one address per cycle in all sixteen macros at once, so it
takes 256 cycles. The drain does not start and table and counter accesses
wait until it ends.

Descriptor queue depth
~~~~~~~~~~~~~~~~~~~~~~

``DESC_ENTRIES`` sets the descriptors per port. It is accepted from 8 to
24 and is 24 in this build. The depth matters when the drain, serving ports
round robin, spends a long time on the other seven ports while one port
receives minimum-size frames. A port at its full rate (156.25 M blocks per
second) receives a 64-octet frame every 10 blocks, that is every 64 ns. One
round of the drain over seven maximum-size frames of ``M`` octets takes
about ``7 * (ceil(M / 16) + 3)`` core cycles, with three cycles between
frames. The port must hold every frame that arrives during one round, plus
the one being read.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MAX_LENGTH``
     - Drain round
     - Depth that loses no frame for a full queue
   * - 1518
     - 686 cycles, 486 ns
     - 9
   * - 2000
     - 896 cycles, 635 ns
     - 11
   * - 3000
     - 1337 cycles, 948 ns
     - 16
   * - 4095
     - 1813 cycles, 1285 ns
     - 22

At 24 entries the block loses no frame of this mix for a full queue at
every ``MAX_LENGTH`` up to the register's largest value, 4,095 octets. At 20
entries it would lose none up to about 3,800 octets, and at 8 entries it would drop two or
three frames of the 2,000-octet mix. Such drops are counted in
``DROP_QUEUE_FULL``, and the mix testbench run checks the count at the
chosen depth.

The depth is the largest accepted value because the first placement held
56,516 cells at 20 entries, far below the planned 85,000, and the
requirements ask for the depth that comes nearest that size. At 24 entries
the queues add about 2,300 flip-flops.

The planned size of 85,000 placed cells was an estimate. At 24 entries, the
top of the accepted range, the routed block has about 78,700 cells (commit
f2d6256), and that is the corrected planned size. No logic is added to reach
85,000. The specification's size ceiling is 170,000 cells, twice the
planned size, because synthesis settings alone can move a cell count by up
to half.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 52

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk_core``
     - ``clk_core_i``
     - 0.709 ns
     - Master, from the chip PLL
   * - ``clk_ctrl``
     - ``clk_ctrl_i``
     - 1.418 ns
     - Core clock divided by two at chip level, edge-aligned at the pins,
       timed with ``clk_core`` in both directions
   * - ``clk_lane0``, ``clk_lane1``
     - ``lane0_clk_i``, ``lane1_clk_i``
     - 1.6 ns
     - Forwarded by each decoder, asynchronous to the core and to each other
   * - ``clk_scan``
     - all four clock ports
     - 5.0 ns
     - Shift mode only

The modes are ``func`` and ``shift``, with one constraint file each.
Uncertainty is 21 ps for setup and 8 ps for hold on every clock in both
modes, with 5% OCV derates on cells and nets.

The core and control budgets at the ports count from the clock's mean
arrival at the port registers. Counted from the pin instead, ``pb_data_o``
would have to be valid 368 ps after the pin edge while its flop is clocked
about 380 ps after it, which no logic can meet. Only the lane window counts
from the lane clock pin. Every ``s_axil_*`` output and ``irq_o`` comes from a
control-domain flop, because a core-domain launch on the odd core edge
leaves 709 - 640 - 21 = 48 ps for the 640 ps budget.

Crossings
~~~~~~~~~

Every path between a lane clock and the core clock is bounded by a maximum
delay that ignores clock latency, with its hold check removed, and no clock
groups are declared, because groups would override the bounds. The bound
is one core period (0.709 ns) on FIFO words, overflow toggles and reset
synchronizers, and 0.5 ns on Gray pointers, so that pointer bits cannot
overtake each other across one source period less the tree skew. A write
pointer advances only in the cycle after its word is written, so the FIFO
word is stable when the synchronized pointer shows it. The control and core
domains are one timing domain, with no exception between them.

A register access crosses from the control domain to the core as a request
level held for one control cycle. The core reads the control clock's phase
from a control-domain toggle flop and acts on the request once. Its
response is held until the next control edge has sampled it.

Resets
------

Each domain has its own active-low reset pin. The pin is asynchronous, and
a two-flop synchronizer in the domain makes both assertion and release
synchronous to the domain's clock. Flip-flops use a synchronous reset from
that synchronizer, because no ASAP7 scan flop has an asynchronous reset,
and only control state is reset. Assertion is synchronized as well as
release so that the AXI4-Lite engine, which keeps running during a core
reset, sees the core reset as an ordinary synchronous signal. Every engine
flop then changes in the same cycle, which is what lets it lower its ready
outputs and answer the pending access with SLVERR cleanly. In scan mode the
synchronizer is bypassed, so the tester controls each domain's reset from
its pin.

A lane FIFO is held empty while either of its two domains is in reset, and
each side leaves reset when both pins are released. A control reset clears
only the AXI4-Lite engine, because the configuration lives in the core
domain. After a control reset the engine keeps its ready outputs low until
the core has ended any access that it had begun, so a late completion can
never answer a new access. The interface specification lists what each
reset does at the ports.

Floorplan
---------

The core is sized from the first synthesis at 63% utilization (cells, taps
and macros over the core area), 1.2 tall to 1 wide. Built up from flip-flop
counts, about 20,000 scan flops at 0.36 um2 and 65,000 other cells at about
0.085 um2 give 12,700 um2 of cells. The macros add 19,700 um2 (eight of
16.72 x 84 um, eight of 16.72 x 42 um and eight of 8.36 x 42 um), so the
core is about 51,000 um2, roughly 206 um wide and 247 um tall. The layout
scripts took the measured cell area, not this estimate, and the outline
they gave at RTL freeze (core 207.36 x 248.40 um, die 211.68 x 252.72 um,
62.9% at the floorplan) is frozen since. The root clock gates took about
2% of cell area out, so the current netlist starts at 62.2% in the same
outline.

- West band: each lane receiver's capture flops within a few microns of
  their pins, with the lane clock pin in the middle of its 36 data pins, and
  the lane FIFOs beside them.
- Centre: lane arbiter, block decoder, aligner, CRC, buffer manager and the
  descriptor queues, which are about a quarter of the cells and two fifths
  of the cell area.
- South edge: the eight frame banks in mirrored pairs, so that each pair
  shares one pin channel. The banks' obstructions stop at M4, so M5 and
  above cross them.
- North-east: the eight LLID tables and eight counter banks as mirrored
  pairs in two rows, next to the drain.
- East band: drain and output stage, with the bank read registers between
  the bank row and the output pins.
- North-west: AXI4-Lite engine and register file under their pins.

Eight banks of 16.72 um with four shared channels of 14 um need 190 um,
which fits a core of about 206 um. Each channel either has rows at least
14 um wide or none and is then a routing channel. Channels between macros
get soft placement blockages, every macro sits on the manufacturing grid,
and the scripts find macros and pins by query.

Clock trees and power
---------------------

The core tree is rooted at the north-centre pin, with an insertion delay of
at most 380 ps and a skew of at most 60 ps at the registers. The control
tree is padded to the core tree's insertion delay, because the two clocks
are edge-aligned at the pins. Each lane tree is a short balanced tree to its
72 capture flops, with at most 150 ps of insertion and 25 ps of spread, and
the data inputs are delay-matched to it so that setup and hold both keep
margin in the 250 ps window.

Signals use M1 to M7. The grid has M1 and M2 rails and straps on M5 to M7,
with M5 straps over every SRAM to reach its M4 supply pins, and is fed at
the M7 supply pins at the chip grid's pitch. Static IR drop must stay within
3% per rail with the macros at 3.0, 1.8 and 1.2 mW each. Library cells are
LVT, SLVT is allowed on at most 25% of cells, and RVT is allowed. Logic that
stays clocked in idle takes no SLVT.

Idle clock gating
~~~~~~~~~~~~~~~~~

The lane clocks and the core clock keep running between bursts, and idle
standard-cell power (lane clocks running, no blocks) must stay within 15%
of full load. It is measured at the typical corner with the activity of the
testbench's idle and sustained runs, as sign-off measures power, and is
also reported at the slow corner.

The first layout (commit f2d6256) gated only at the leaves: each descriptor
entry, each lane FIFO entry, the pipeline stage registers and the register
file load through their own gates. Idle power was 10.87 mW against
19.37 mW at full load, 56.1%, at TT:

.. list-table::
   :header-rows: 1
   :widths: 46 12 20

   * - Idle power at TT, f2d6256
     - Cells
     - mW
   * - Clock buffers between the clock pins and the leaf gates
     - 409
     - 4.82
   * - Registers still clocked (3,827 of 24,777)
     - 3,827
     - 5.80
   * - Leaf clock gates
     - 273
     - 0.20
   * - Logic, and the leakage of every cell
     -
     - 0.05

The clocked registers were mostly the memory wrappers' address and
write-data registers (frame banks 1.54 mW, counter banks 1.01 mW, LLID
tables 0.57 mW), the queues' pointers and levels (0.76 mW), the buffer
manager's pointers (0.47 mW) and the drain (0.38 mW). The 15% limit leaves
about 2.9 mW for idle. The fix stops the whole core tree below a few gates
at its root, so that in idle only the trunk up to them, the lane domains
and a small set of registers run.

Five root gates sit beside the core clock pin. Each drives the tree of one
group of registers that can stop together, with the group's own leaf gates
below it:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Gate
     - Group
     - Wakes on
   * - pipe
     - Block decoder, aligner and buffer manager (S1 to S4)
     - A word in a lane FIFO not yet read out or waiting in its output
       register, the arbiter's turn, a lane reset, a valid word in S0 to
       S2, a commit in S4, a drop event, or the drain gate open
   * - queue
     - The eight descriptor queues, ahead of their entry and head gates
     - The pipe or drain wake
   * - bank
     - The eight frame banks: wrapper registers and macro clock pins
     - The pipe or drain wake
   * - drain
     - Drain, LLID lookup, counter pipeline, output FIFO, clear engine, the
       LLID tables and counter banks
     - A queue not empty, a commit in S4, the drain busy (a selection, a
       frame being read, a beat in S7 to S9, a lookup, a table access, the
       clear engine, a beat in the output FIFO or stream register), a table
       request, or the register file busy
   * - regs
     - Register file, apart from its control phase tracking
     - An AXI4-Lite access accepted or pending, a register request, the
       register file busy (a request, response, table access or event in
       hand), a lane FIFO drop, or the pipe or drain gate open

Each gate's enable is a flip-flop (``en_q``) at the root, loaded every
cycle with the OR of its wake terms and held for four more cycles after
they fall. The hold lets trailing work, such as the last event into the
register file or the last bank access clearing its chip enable, finish
before the clock stops. Every wake term is known at least one cycle before
the group must take data:

- The arbiter stays on the free clock, with its wide S0 fields behind its
  own leaf gate. A lane FIFO's synchronized write pointer shows a new word
  at least one cycle before the FIFO loads its output register at edge k.
  That wakes the pipe gate, so the gated clock runs from edge k at the
  latest, while the arbiter registers the word at k+1 and the decoder takes
  it at k+2. The decoder registers the MPCP time on every pipe edge, so the
  pipe clock must also run at k+1, which it does. The first block after an
  idle period is therefore decoded at the same edge as with a free clock,
  and the 13-cycle latency and the 88% load are unchanged.
- A commit in S4 (``s4_commit_q``) wakes the drain and the queues in the
  cycle before the enqueue, so the drain starts on the new head at the same
  edge as before.
- An AXI4-Lite access is accepted one control cycle (two core cycles)
  before the request reaches the register file, and the engine's accept
  state wakes the regs gate. The register file's own busy flag wakes the
  drain a cycle before it raises a table request. The request is a level
  held until the drain acknowledges it.
- The clear engine runs for 256 drain cycles after a core reset and keeps
  the drain busy, so it always finishes.
- Every gate is forced open from the early core reset, which leads the
  reset of the core's registers by two cycles, so the registers' synchronous
  reset reaches every group even for a reset of one cycle. A lane reset
  acts only on registers on the free clock (the lane FIFO's read side and
  the arbiter's aborts), and the aborts it brings wake the pipe like words.

Memory address and write-data registers load only on an access, through
leaf gates in the memory wrappers. A memory's chip-enable and write-enable
registers stay on the group clock, so that they fall in the cycle after
the access.

These stay on the free core clock in idle: the reset synchronizers and the
core reset delay, the read side of each lane FIFO (pointers, write-pointer
and drop-count synchronizers, drop counter; its output word is gated by
its load), the arbiter's turn and abort state (its S0 fields behind their
gate), the register file's control phase tracking, and the five enable
flops with their hold counters, about 90 registers. In each lane domain
the 72 capture flops, the FIFO write pointer, full flag and read pointer
synchronizer stay clocked, and the assembled word loads only when the
captured valid bit is set. The control domain is small and stays clocked.
With the trunk to the root gates, these are estimated at about 1.3 mW at
TT. The idle power check of the routed layout replaces this estimate.

The root gates and their enable flops are placed beside the clock pin. The
tree builder balances the free registers, the enable flops included,
against the gated groups, so every register is clocked at about the same
latency, while a root gate's clock arrives at about 80 ps at SS. The
insertion to a gated register is the trunk, the root gate, the group's
tree and any leaf gate, and the tree builder sizes the group trees so that
it stays within 380 ps. The enable path therefore has the period less the
difference between the flop's and the gate's clock, 709 - (340 - 80) =
449 ps, less 21 ps of uncertainty, the flop's clock-to-output and the
gate's setup. With 5% OCV on both clocks and the data path, about 320 ps
remain at SS. At FF the root gate's clock is early and the flop's late, so
hold has about 100 ps in hand. Wake terms come from registers at about the
same latency as the enable flop, so those paths are ordinary one-cycle
paths. Because the group trees part at the root, a path between two groups
shares only the trunk, and carries the OCV of the rest of both trees; the
layout's repair covers it like any other path.

In shift mode ``scan_en_i`` drives every gate's test enable, so each group
is clocked. In capture the gates follow their enables. Assertions in the
RTL check, in every testbench run, that each group's enable is up when its
input arrives (``pipe_clocked``, ``pipe_time_fresh``, ``queue_clocked``,
``bank_clocked``, ``bank_enable_falls``, ``drain_clocked``,
``regs_clocked``) and that every gate opens in a core reset
(``open_in_reset``).

Test
----

Scan is mux-D with 16 chains: thirteen in the core domain, one in the
control domain and one in each lane domain. Each lane's falling-edge flops
sit at the head of its chain, and no chain ends on a synchronizer's first
stage. No chain crosses a clock domain, so no lockup latch is needed. In
shift mode the tester's scan clock drives all four clock ports, and
``scan_mode_i`` and ``scan_en_i`` are held at 1. The scan ports are declared
in the RTL, with the outputs tied low until the chains are stitched.

1.5 GHz grade
-------------

The chip's next derivative runs ``clk_core`` at 1.5 GHz (0.666 ns) and
``clk_ctrl`` at half that (1.332 ns), edge-aligned as before. The grade is
built from the same RTL, so the function, the latency in cycles and the
one-cycle per-port update do not change. Lane clocks, the lane window,
scan, port budgets in ps, uncertainty, derates, tree limits, SLVT share,
idle ratio, IR drop and layers are those of the 1.41 GHz grade. The grade
is a drop-in for the chip's floorplan: the die (211.68 x 252.72 um), the
pins and their order are release 1.1's, while macros, cells and trees may
move. It has its own constraints (``constraints/ufr_1500_*.sdc``), design
description and sign-off configuration, and builds with ``GRADE=1500``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.41 GHz grade
     - 1.5 GHz grade
   * - Core period, less 21 ps of setup uncertainty
     - 688 ps
     - 645 ps
   * - Inside the block after a 320 ps stream budget
     - 389 ps
     - 346 ps
   * - Inside the block after the 285 ps MPCP time budget
     - 424 ps
     - 381 ps
   * - Core launch to a control output on the odd core edge (640 ps budget)
     - 48 ps
     - 5 ps
   * - Lane and reset crossing bound
     - 709 ps
     - 666 ps
   * - Sustained load, both lanes at peak (2 x period / 1.6 ns)
     - 88.6%
     - 83.25%
   * - First beat after the terminate's pop (limit 13 cycles)
     - 9 to 11 cycles, 7.8 ns at most
     - 9 to 11 cycles, 7.3 ns at most

Every control output already comes from a control-domain register, so the
5 ps left to a core launch never arises. The Gray-coded pointers keep their
500 ps bound, which is below one core period less the trees' skew at either
period. At the pins, the lane FIFO's part of the latency is counted in lane
time, so it takes more core cycles at the shorter period: the bench's worst
case from the lane pins to the first beat is 19.5 core cycles at 0.666 ns
(19.1 at 0.709 ns), against its bound of 21.

Release 1.1's layout timed at 0.666 ns (run 23) misses setup at SS by
21.9 ps on 36 endpoints and has no hold miss at FF. The misses are the
CRC-32 compare from the aligner into the buffer manager's commit (18
endpoints, -20.1 ps, with 58 ps of tree skew against it), ``pb_ready_i``
into the stream register (-21.9 ps, through two hold buffers of the old
layout), and a few drain, counter and decoder paths within 9 ps. Each is a
path of ten to fourteen cells that misses by less than one cell stage, so
the grade takes the levers in this order, and no RTL change:

1. SLVT only on the cells of paths that still miss after sizing and
   buffering, by the rule of ``flow/vt_swap.tcl``: combinational cells
   and buffers of the data part of a path that misses its margin at SS,
   whose launching and capturing registers are both stopped in idle (that
   is, behind a clock gate). Cells of the lane and control domains, of
   registers ahead of the gates and of the clock trees never get SLVT.
   25% of about 80,000 cells would be 20,000. At SS, where leakage is
   about seven times that at TT, 19,000 SLVT cells would take the idle
   ratio from 9.5% to about 13.6%, so the share is kept to what the paths
   need and the ratio is measured at TT and SS.
2. Sizing and buffering at the new clock, with the flow's margins: 5 ps
   of setup at every repair (15 ps in the grade's ECO stage, see below),
   10 ps of hold after the tree and 5 ps at global route and in the ECO
   stage.
3. Synthesis, placement and trees rebuilt at the new clock in the
   released outline and pins, with the floorplan scripts unchanged and
   the pins copied from release 1.1's final layout.

Rebuilt so (runs 24 and 26), the grade meets setup and hold at sign-off
with a few dozen SLVT cells, so the SLVT rule costs the idle ratio
nothing that can be measured. Its first tree missed the core insertion
and skew limits at SS, because the clock buffers of four counter and LLID
memories hung on leaf nets of the drain up to 107 um away. The grade's
tree stage therefore places each memory's clock buffer beside its leaf,
with the long wire on the buffer's own output (run 25). Core insertion at
SS is then 367.1 ps, and the skew at SS 64.2 ps against the 60 ps limit,
between the root gates' free-running registers and the register block's
counters (303 ps) and two descriptor queue entries (367 ps). A balanced
tree without skew on purpose, other tree settings and a trim of the tree
on the routed wires left the skew between 61 and 67 ps and are recorded
in run 25. Pads placed by the tree stage's own estimate made it worse
(83.6 ps, run 28), since the placement estimate ranks the early registers
differently from the routed wires. The grade therefore pads on the routed
layout: a clock pad stage after routing gives each core clock net whose
registers include one clocked before 310 ps and none after 340 ps at SS
one buffer after its driver (15 nets, 174 registers), and the ECO stage
then repairs from it. The skew at SS is then 56.0 ps, with insertion
unchanged at 367.3 ps (run 29). The pads launch some register block
paths about 20 ps later, so the grade's ECO stage repairs setup to 15 ps
rather than 5: with 5, the hand-off view's extraction read one counter
path 0.3 ps over the period.

The flow and sign-off extract the routed wires differently. Sign-off read
release 1.1's setup 3.8 ps below the flow's figure and the grade's first
layout 2.4 ps above it, so the routing stage still stops when global
routes miss setup by more than 15 ps (2.3% of the period) or hold by more
than 5 ps, and the ECO stage repairs to zero on its own extraction. Hold at
FF is judged after the tree, before routing, because SLVT cells and the
shorter period shorten the fast paths too.

Layouts of release 1.3
----------------------

Release 1.3 carries the bank-word release and the AXI4-Lite handshake fix
in both grades. Both are laid out from the RTL through every stage, in the
frozen outline, and the floorplan copies every signal pin from release
1.1's layout (``flow/pins_release_1_1.def``), so the chip's slot, pins and
pin order do not change. The sign-off command's frozen check holds each
final layout to its own floorplan for ports, pins, pin order and outline.

Both grades run the clock pad stage after routing. The new tree of the
1.41 GHz grade left a group of leaves about 40 ps ahead of the mean, and
66.9 ps of core skew at SS. Its pad stage, with a floor of 305 ps and a
ceiling of 335 ps, buffers 37 nets and brings the skew to 56.8 ps. The
1.5 GHz grade's tree had no register before its 310 ps floor, so its pad
stage changed nothing, and its skew at SS is 56.8 ps with 372.4 ps of
insertion (run 33). The pad thresholds follow a tree, so a rebuilt tree
must be judged again.
