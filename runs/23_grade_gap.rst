Gap of release 1.1's layout at the 1.5 GHz grade's clocks
=========================================================

Release 1.1's routed database (``build/pnr/final.odb``, rebuilt from
commit cc34bdd, whose base passed ``make check-base``) was timed with the
grade's functional constraints (core clock 666 ps, control clock 1332 ps,
every other figure unchanged), at the slow corner for setup and the fast
corner for hold, on wires extracted by the router. This is the flow's own
timing session (``make grade-gap``, flow/gap.tcl at commit b74d1ec), not a
sign-off run. It changes nothing in the layout.

.. code-block:: text

   gap: setup at slow wns -21.9 ps tns -253.4 ps, hold at fast wns 4.9 ps tns 0.0 ps
   gap: 76957 cells, 541307 taps and fillers
   gap: 36 failing setup endpoints at slow
   gap: 0 failing hold endpoints at fast

At 0.709 ns the same session gives +21.1 ps, so the whole layout lost the
43 ps of the shorter period, as expected. Sign-off read this layout 3.8 ps
lower than the flow at 0.709 ns (+17.3 against +21.1 ps, run 21).

Failing endpoints by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Total
     - Worst path
   * - Aligner to buffer manager
     - 18
     - -20.1 ps
     - -184.7 ps
     - ``u_aligner.s2_tail_o[16]`` to ``u_buf_mgr.s4_commit_q[1]``
   * - Input budget (``pb_ready_i``)
     - 2
     - -21.9 ps
     - -26.9 ps
     - ``pb_ready_i`` to ``u_drain.u_out_fifo.pb_eop_o``
   * - Drain
     - 3
     - -8.7 ps
     - -15.7 ps
     - ``u_drain.beat_length_q[0]`` to a counter bank's write data
   * - Register block counters
     - 10
     - -2.9 ps
     - -13.1 ps
     - ``u_regs.drain_port_q[0]`` to a port counter
   * - Lane arbiter to block decoder
     - 2
     - -5.5 ps
     - -10.3 ps
     - ``u_lane_arb.port_q[0]`` to ``u_block_dec.s1_cause_o[1]``
   * - Block decoder
     - 1
     - -2.6 ps
     - -2.6 ps
     - ``u_block_dec.g_port[1].index_q[3]`` to ``u_block_dec.s1_data_o``
   * - SRAM reads, descriptor queues, lane and control paths
     - 0
     - 
     - 
     - 
   * - Hold at FF
     - 0
     - +4.9 ps
     - 
     - 

The lane windows keep their margins, because the lane clocks do not
change: +83.8 / +74.8 ps (lane 0, setup at SS / hold at FF) and
+91.1 / +71.8 ps (lane 1).

Worst paths
-----------

The aligner to buffer manager path is the CRC-32 compare of the
terminate block. It leaves the aligner's tail register, runs through six
XOR2 stages and an AND tree of the commit decision into the commit
register, 603.6 ps of data (launch clock at 333.8 ps, arrival 937.4 ps).
The capture clock arrives at 275.7 ps, 58 ps before the launch clock, so
the tree's skew between these two registers costs more than the path
misses by:

.. code-block:: text

   333.8 ^ u_aligner.s2_tail_o[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   469.5 v u_aligner.s2_tail_o[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   537.9 ^ _079923_/Y (XOR2x2_ASAP7_75t_L)
   583.7 v _079973_/Y (XOR2x2_ASAP7_75t_L)
   636.9 ^ _080272_/Y (XOR2x2_ASAP7_75t_L)
   669.7 ^ _080274_/Y (XOR2x1_ASAP7_75t_L)
   707.1 ^ _080277_/Y (XOR2x1_ASAP7_75t_L)
   739.7 ^ remap10804/Y (XOR2x1_ASAP7_75t_L)
   780.2 ^ remap26803/Y (AND4x1_ASAP7_75t_L)
   818.3 ^ remap26812/Y (AND4x1_ASAP7_75t_L)
   843.5 ^ remap26833/Y (AND2x4_ASAP7_75t_L)
   874.6 ^ remap11020/Y (AND2x4_ASAP7_75t_L)
   908.7 ^ remap12372/Y (AND2x4_ASAP7_75t_L)
   937.4 ^ _080531_/Y (AND3x1_ASAP7_75t_L)
   944.5   capture clock (275.7 ps tree, -21.0 uncertainty, +23.8 reconvergence)
   917.3   required (-27.2 setup)            slack -20.1 ps

The ``pb_ready_i`` path has 346 ps inside the block after its 320 ps
budget. Its budget counts from the clock's mean arrival (339.4 ps at the
reference register), the capture clock arrives at 301.5 ps, and two hold
buffers (``hold26986`` and ``hold26987``, 66.1 ps together) sit ahead of
the stream register, put there by the hold repair of the 1.41 GHz layout
for the input's zero minimum delay:

.. code-block:: text

   659.4 v input external delay (320.0 after 339.4 of clock)
   685.5 v input_buffer11373/Y (BUFx6f_ASAP7_75t_L)
   727.3 v remap10703/Y (OA21x2_ASAP7_75t_L)
   766.3 ^ rebuffer6253/Y (INVx2_ASAP7_75t_L)
   815.1 ^ _058638_/Y (AND2x4_ASAP7_75t_L)
   851.1 v _079608_/Y (INVx1_ASAP7_75t_L)
   879.7 ^ _082481_/Y (OAI22x1_ASAP7_75t_R)
   913.2 ^ hold26986/Y (BUFx2_ASAP7_75t_R)
   946.3 ^ hold26987/Y (BUFx4_ASAP7_75t_R)
   924.4   required (301.5 ps tree, -21.0 uncertainty, -22.1 setup)   slack -21.9 ps

Levers taken from this
----------------------

Every failing path is a core-to-core or port-to-core path of some ten to
fourteen cells, with LVT and RVT cells of small drive and the tree's skew
against it. None needs a change of the RTL: each misses by less than a
cell stage, and the lost 43 ps is within what sizing, a tree built for the
shorter period and the hold repair's placement can give back. The grade
is therefore synthesized and laid out again at 0.666 ns in the same
outline and pins (runs 24 on), with SLVT only on the paths that still miss
after sizing and buffering (flow/vt_swap.tcl). No path launched or
captured by a register clocked in idle fails here, so the SLVT rule costs
no path its only lever.
