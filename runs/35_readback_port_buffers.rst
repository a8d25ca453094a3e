Read-back miss traced: views at the outputs' largest load
=========================================================

Run 34 left one miss. In the 1.5 GHz grade's read-back at SS, the views
gave ``pb_ready_i`` 35.9 ps of setup slack and the layout 41.3 ps, and hold
66.3 against 71.4 ps. This run traced both differences on the working
build of commit 7c2c160, whose final DEFs equal run 34's (SHA-256
a44c1da8... and 3e4f38a6...).

Cause
-----

Two effects add up. Each was found by timing the same DEF and SPEF in
OpenROAD and in the place-and-route tool, and by writing the slow view
again with one setting changed.

- Hold. The place-and-route tool times the inputs of a gate that carry
  one signal as switching together. An ``AO32x1`` hold mux with ``A1`` and
  ``A2`` on one net was 5.1 ps faster on its early edge than in OpenSTA,
  which the sign-off command and the read-back's layout side time with.
  The hold arcs of ``pb_ready_i`` in the view carried that difference
  (220.9 against 215.9 ps at zero slew). With ``set_joint_inputs 0`` in the
  view's session the arcs read 215.8 and 214.9 ps, against 215.9 and
  215.0 ps in OpenROAD.
- Setup. The view's falling-input setup arc stayed 5.1 ps worse than any
  timed path at every input slew (-61.8 against -66.9 ps at zero slew),
  while the rising arc agreed. The worst endpoints were the stream's
  ``pb_time_o`` registers. Each drives its output port and, through its
  hold mux, its own data pin. The view's writer ignores ``set_load`` and
  times every input check with each output at its largest load (46 fF, the
  view's ``max_capacitance``). The heavier port net slows the mux's output
  edge, and the register's setup time grows with that slew. Timed with
  ``set_load 46`` on every output, the layout gave -61.7 ps, the view's
  figure. With the data pins' slew assigned, view and layout agreed
  exactly.

Fix
---

- ``flow/cts.tcl`` gives every output port whose net also drives logic
  inside the block a ``BUFx4`` of its own, after the clock trees (189
  ports in the 1.41 GHz grade, 215 in the 1.5 GHz grade). The register
  then sees only the buffer's input, whatever the chip puts on the port.
  Inserted before the trees, the same buffers reshaped them. Core skew at
  SS rose to 69.3 ps (1.41 GHz) and 69.9 ps (1.5 GHz), and insertion to
  405.2 ps in the 1.5 GHz grade, so that version was dropped.
- ``tools/views_setup.tcl`` sets ``set_joint_inputs 0`` in every view
  session.

Working build of commit f5c604b
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.41 GHz, run 34
     - 1.41 GHz, this run
     - 1.5 GHz, run 34
     - 1.5 GHz, this run
   * - ``pb_ready_i`` setup at SS, views / layout
     - passed
     - 59.1 / 59.7 ps
     - 35.9 / 41.3 ps (fail)
     - 32.9 / 32.8 ps
   * - ``pb_ready_i`` hold at SS, views / layout
     - shown
     - 64.1 / 63.8 ps
     - 66.3 / 71.4 ps
     - 43.6 / 43.8 ps
   * - Read-back, SS and FF
     - passed
     - passed
     - 1 item failed
     - passed
   * - Core skew at SS (``make check-clocks``)
     - 56.8 ps
     - 56.1 ps
     - 56.8 ps
     - 58.4 ps
   * - Core insertion at SS
     - 361.7 ps
     - 361.6 ps
     - 372.4 ps
     - 375.0 ps
   * - ``signoff --only clocks,slack``, setup / hold
     - +30.6 / +6.7 ps
     - +44.8 / +7.3 ps
     - +41.6 / +1.3 ps
     - +21.3 / +2.0 ps

The trees came out as before the buffers. The 1.5 GHz grade's setup slack
fell to +21.3 ps, on an inner path (``u_aligner.s2_tail_o[40]`` to
``u_buf_mgr.s4_rollback_q[0]`` at SS), after the cells around the new
buffers were legalized and repaired again. Its core skew at SS keeps 1.6 ps
to the limit.

Clean-checkout sign-off of f5c604b
----------------------------------

Fresh clones of f5c604b, each with an empty build link and home folder,
ran ``make signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8`` for each
grade side by side. Their final DEFs equalled the working build's
(SHA-256 37766f33... and a09343f1...). Both failed the electrical check,
and both were stopped before their release figures were complete, so
their ``runs/signoff.csv`` rows were not kept:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed      (1.41 GHz)
           fail slew/func/SS: 11 pins over; worst _070038_/A2 0.3529 ns (at most 0.32)
   FAIL  electrical   12 of 13 items passed     (1.5 GHz)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in_i[15]

Every other check that had ended passed (slack 36 of 36, clocks 19 of 19,
bench 18 of 18, frozen, crossings, equivalence, routing and the rest).

- In the 1.41 GHz grade the slow net is the buffered ``scan_mode_i``,
  whose ``BUFx3`` drives 13 gates across the die. The flow's constraints
  hold ``scan_mode_i`` at 0, and the place-and-route tool's timer gives a
  constant net no slew. With the input free and extracted wires it counted
  8 slew violations, where it had counted none.
- In the 1.5 GHz grade timing repair in the routing stage had taken out the
  buffer of ``scan_in_i[15]``, so the port met the first flop of chain 15.

Commit a53a09a makes the input port rule a procedure that the tree stage
and the routing stage (after its repairs) both call, and the ECO stage now
counts and repairs slew, capacitance and fanout with ``scan_mode_i`` free.
On the working build the routing stage gave one port its buffer back in the
1.5 GHz grade, and the ECO stage added one buffer on the test mode net in
the 1.41 GHz grade.

A CI rehearsal of f5c604b (``.ci/run`` in a fresh clone with an empty home
folder) passed in 37 minutes.
