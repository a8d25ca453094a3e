Idle power breakdown before root gating
=======================================

The idle power check (``make check-idle-power``) measured the routed layout
of commit f2d6256, rebuilt unchanged by ``make`` at e46eaad, with the
activity of the testbench's ``idle`` and ``sustained`` runs on the routed
netlist. The check now splits idle power into clock gates, clock cells
above and below the first gate of each path, registers clocked and
stopped, logic, fill and leakage, and lists the clocked registers by unit.

Idle power at TT was 10.87 mW against 19.37 mW at full load, 56.1% against
the specification's 15% (57.4% at SS). The memories took 94.15 mW in idle
and 94.18 mW at full load, apart from the cells.

.. list-table::
   :header-rows: 1

   * - Idle at TT
     - Cells
     - Dynamic (mW)
     - Leakage (mW)
   * - Clock gates
     - 273
     - 0.203
     - 0.001
   * - Clock cells above the gates
     - 409
     - 4.824
     - 0.001
   * - Clock cells below the gates
     - 1,803
     - 0.000
     - 0.006
   * - Registers clocked
     - 3,827
     - 5.801
     - 0.002
   * - Registers stopped
     - 20,950
     - 0.000
     - 0.007
   * - Logic
     - 51,435
     - 0.004
     - 0.024

Clock cells above the gates by tree: core 321 cells and 4.49 mW, control
16 and 0.06 mW, lane 0 37 and 0.14 mW, lane 1 35 and 0.13 mW. The
registers clocked in idle by unit:

.. code-block:: text

   g_bank.u_bank            1104    1.538 mW   frame bank address and data registers
   u_drain.g_count           592    1.010 mW   counter bank address and data registers
   g_queue.u_desc_queue      440    0.757 mW   queue pointers and levels
   u_drain.g_llid            336    0.573 mW   LLID table address and data registers
   u_buf_mgr                 280    0.472 mW
   u_drain                   226    0.384 mW
   u_lane0_fifo, u_lane1_fifo  204  0.270 mW
   u_lane0_rx, u_lane1_rx    288    0.241 mW   capture flops and assembled word
   u_block_dec               110    0.191 mW
   u_regs                     50    0.105 mW
   u_axil                     74    0.065 mW
   others                    123    0.196 mW  aligner, output FIFO, arbiter, clear engine, synchronizers, resets

Derivation
----------

At 15% of 19.37 mW, idle may take about 2.9 mW. Leakage of every cell is
0.04 mW at TT. The lane domains must run in idle: their trees took 0.27 mW
and their receivers and FIFO write sides about 0.35 mW, of which the 144
capture flops are the part that cannot stop. The control domain took
0.13 mW with its tree. That leaves about 2.1 mW for the core clock, against
4.49 mW in its trunk and branches above the leaf gates and 4.9 mW in its
clocked registers. The core clock must therefore stop near its root: only
the trunk to a few root gates and a small set of registers (synchronizers,
reset logic, the gates' enable flops, the lane FIFO read sides) may run.
The plan's idle clock gating section takes this up.

Reports
-------

.. code-block:: text

   idle at TT: 3827 of 24777 registers clocked
   idle power at TT: cells 10.87 mW (sequential 5.81, combinational 0.03, clock 5.04), memories 94.15 mW
   full power at TT: cells 19.37 mW (sequential 9.17, combinational 4.50, clock 5.71), memories 94.18 mW
   FAIL  idle cell power against full load at TT 56.1% (10.87 of 19.37 mW), at most 15%
   idle power at SS: cells 9.08 mW (sequential 4.70, combinational 0.27, clock 4.11), memories 94.15 mW
   full power at SS: cells 15.81 mW (sequential 7.36, combinational 3.81, clock 4.64), memories 94.18 mW
