Core clock skew of the 1.5 GHz grade: pads on the earliest leaves
=================================================================

Two further attempts on the core skew at SS that run 26 left at 64.2 ps
(limit 60), each in a scratch folder at 4 threads, on the grade's
placement and routed layout as the committed flow builds them (the
working build reproduced run 26's final DEF, SHA-256 a2fac818...). Neither
is part of the committed flow, and the grade's build is unchanged by
this record.

The registers at the two ends, listed from the routed layout's extracted
wires at SS (late arrival at each register's clock pin):

.. code-block:: text

   302.95  u_root.g_gate[3].hold_q[2]          clknet_leaf_9_clk_core_i
   303.79  u_rst_core_delay.delay_q            clknet_leaf_7_clk_core_i
   303.89  u_regs.drain_counter_q[3]           clknet_leaf_8__026902_
   ...
   367.11  g_queue[2].u_desc_queue.g_entry[9].desc_q[51]   clknet_leaf_4__026709_
   registers below 305 ps: 25, below 308: 100, below 310: 166, below 315: 205

Attempt D: pads in the tree stage
---------------------------------

After the tree and the memories' buffers, every core register clocked more
than a window before the latest core register (by the placement
estimate) got a BUFx2 ahead of its clock pin, shared by at most eight
early registers of one clock net, in up to four rounds
(``CORE_EARLY_PAD``, a local change of the tree stage). With a window of
35 ps, 160 buffers went in (637 registers in the first round). The
tree stage's estimate then read 308.7 to 355.7 ps (52.0 ps spread before,
47.0 after), but the routed layout read 305.4 to 389.0 ps: skew 83.6 ps and
insertion 389.0 ps, both failing. The padded registers were not the ones
that are early after routing: the placement estimate ranks them
differently, so the pads went onto descriptor queue entries, which became
the latest registers (387 to 389 ps on two pads), while the root gates'
registers, the earliest after routing, got none. A first version with a
floor that followed the latest register grew the tree in every round
(3,258 buffers) and was stopped. Judging the tree on the placement
estimate cannot place these pads; the attempt was dropped.

Attempt E: pads on the routed layout
------------------------------------

On the grade's routed layout after the ECO stage, every core clock net
whose registers include one earlier than 310 ps and none later than
340 ps at SS (on the extracted wires) got one BUFx4 after its driver,
at its loads' centre; the other cells were locked, the new cells
legalized, and the router drew the changed nets again
(``flow/clock_pad.tcl`` with ``PAD_INPUT`` naming a copy of
``6_eco.odb``, ``PAD_FLOOR=310`` and ``PAD_CEILING=340``, in the layout
tool's session at 4 threads; no make rule runs it. Then the final stage,
the view of the slow corner and the clock report at SS). 15 nets with 174 registers were padded: the root gates' free-running
registers, the reset synchronizers and the register block's counters.
The router reported 0 violations.

.. code-block:: text

   clk_core registers        23239 pins: least  310.5 mean  340.8 greatest  367.1 ps
   PASS  clk_core insertion at SS 367.1 ps, at most 380
   PASS  clk_core skew at SS 56.7 ps, at most 60
   PASS  skew over clk_core and clk_ctrl registers at SS 56.7 ps, at most 60

Attempt E ran twice, with the same figures: its script first stopped
when it found no wires to take off the changed nets, because
insert_buffer had already left them unwired for the router; the count is
now a note. Only the clock report and the router's own count were read on
this layout: the sign-off command, the slack at either corner and the
other measurements were not run on it, so the attempt is a lead, not a
result.

Decision
--------

Attempt E is the first to bring the core skew at SS under 60 ps on a
routed layout, with the insertion unchanged. It is not in the committed
flow: taking it means a scripted step after the ECO stage in the grade's
settings, a rebuild of the grade, the slack and routing checks of the
sign-off command on it, and a new clean-checkout sign-off. The grade
stays not signed off, with the skew listed as open.
