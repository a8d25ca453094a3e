Word release and handshake cases
================================

Two faults were found in the RTL of commit 672bcc1. The drain moved a
port's release pointer only with the read of a frame's last word, so a
frame of W words held all of them until its last beat was read. With
``MAX_LENGTH`` at 4095 and ``pb_ready_i`` high, one aligned port at its
full rate (one block in every fourth lane cycle) that sends frames of 4095
octets back to back, with two idle blocks between them, lost every second
frame to ``DROP_BANK_FULL``. Each such frame takes the whole bank of 256
words, and the next frame's first word arrives while the drain is still
reading the one before. The fix frees each word as the drain issues its
read, as the interface specification now states (Frame buffer and
descriptors).

The AXI4-Lite engine performed an access at the control edge after it had
raised its readies, without looking at the valids again. A master that
enters reset drives its valids low and its address and data to any value,
and no transfer takes place without VALID and READY high at one edge
(AMBA AXI protocol specification, Reset). With a control reset between the
readies' edge and the next, the engine wrote the address and data that
the master drove in reset, or read and so cleared the counter at that
address. The fix returns the engine to idle when the valids are low at
that edge and captures address and data only at a handshake (interface
specification, Access rules).

Bench cases
-----------

The reference model now bounds the words in use of a frame being sent by
the words that the drain has not read. The beats taken give the upper
bound, and the lower bound allows for the drain's read-ahead and the
pipeline. Frames that may still be dropped are left out of the lower
bound, so the model never predicts a certain drop that the RTL does not
make. The three ``FREE_WORDS`` readings of the ``errors`` run with the
stream held were fixed values (40, 36 and 67). They are now checked
against the model's bounds, because the drain frees the words that it
reads ahead into the output FIFO (45, 41 and 72 on the fixed RTL).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Added case
   * - ``errors``
     - Port 3 sends eight frames of 4095 octets at its full rate, each a
       start block, 511 data blocks and a terminate with 7 octets, two
       idle blocks between frames and a codeword start every 27 blocks.
       The stream scoreboard checks every octet and the port's counters
       are read against the model. The run's watchdog is now 60 us.
   * - ``reset_ctrl``
     - A write of 0x45 to ``DEFAULT_QUEUE`` is presented, and half a
       control cycle after the readies rise the control reset falls while
       the master drives its valids low, address 0x008 and data 1559.
       After release ``MAX_LENGTH`` and ``DEFAULT_QUEUE`` must read the
       model's values. The same is then done with a read of ``ID``, the
       master driving the address of port 1's ``UNALIGNED_BLOCKS`` after
       six unaligned blocks, and all ten counters of port 1 are read
       against the model.
   * - ``registers``
     - A write and a read of ``DEFAULT_QUEUE`` are presented in the same
       cycle. The write must be served first and the read must return its
       value. This case catches mutant 98 (below), which the handshake fix
       had brought into the draw.

Results
-------

Unfixed RTL of 672bcc1 with the new bench, from the simulator's logs. The
sign-off's bench check (``--only bench``) fails the same two runs with the
same errors and passes the other ten:

.. code-block:: text

   errors: eight frames of 4095 octets on port 3 at its full rate from 20676 ns
   ERROR: stream: unexpected frame on port 3 (tag 02 03, number 26)
   ERROR: stream: unexpected frame on port 3 (tag 02 03, number 28)
   ERROR: stream: unexpected frame on port 3 (tag 02 03, number 30)
   ERROR: watchdog: errors still running at 60000 ns
   BENCH FAIL

   reset_ctrl: reset with the write readies up, MAX_LENGTH driven in reset, at 2865 ns
   ERROR: reset_ctrl: MAX_LENGTH after a reset at the write readies: register 008 reads 00000617, expected 000007d0
   reset_ctrl: reset with the read ready up, port 1 UNALIGNED_BLOCKS driven in reset, at 2962 ns
   reset_ctrl: port 1 counters after the reset, expecting UNALIGNED_BLOCKS 6, LLID_MISS 1
   ERROR: reset_ctrl: counters after a reset at the read ready: port 1 UNALIGNED_BLOCKS is 0, expected 6
   BENCH FAIL

The unfixed RTL drops the second, fourth, sixth and eighth long frames
(numbers 25, 27, 29 and 31). The model counts frame 25 as certain, so it
also expects frame 26 to find the bank full, and reports frames 26, 28 and
30 as unexpected. The run then waits for frame 25 until its watchdog. In
``reset_ctrl`` the written ``MAX_LENGTH`` of 1559 also drops longer frames
later in the run, which the scoreboard reports as missing.

Fixed RTL:

.. code-block:: text

   errors: long frames at full rate on port 3 (no counts) checked at 47456 ns
   errors: 8 of 8 long frames delivered
   BENCH PASS
   reset_ctrl: port 1 counters after the reset, expecting UNALIGNED_BLOCKS 6, LLID_MISS 1
   BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - RTL of 672bcc1
     - Fixed RTL
   * - Long frames at full rate (``errors``)
     - 4 of 8 delivered, fails
     - 8 of 8 delivered, passes
   * - Control reset at the write readies (``reset_ctrl``)
     - ``MAX_LENGTH`` 1559, fails
     - 2000, ``DEFAULT_QUEUE`` 0xD0, passes
   * - Control reset at the read ready (``reset_ctrl``)
     - ``UNALIGNED_BLOCKS`` cleared, fails
     - 6 kept, passes
   * - Write and read together (``registers``)
     - passes
     - passes
   * - Other nine runs
     - pass
     - pass

On the fixed RTL all 12 runs pass in the simulator with seeds 1 to 5 and
with a core period of 0.666 ns. ``signoff run --only lock,design,bench``
passes for both grades (18 of 18 bench items each). ``--only mutants``
passes with 26 of 30 (bar 85%) and 18 of 20 in control logic (bar 70%).
Before the ``registers`` case it gave 17 of 20, with survivor 98
(``rtl/ufr_axil.sv:205``, ``state_q == StateReadAccept`` inverted in the
address capture). The survivors are 10, 16, 18 and 21 of the full draw
and 90 and 105 in control logic, all in clock gate enables and the root
gates' wake logic.

Bench time
----------

CPU time of the bench check's own build, each run alone and the mean of
three rounds on a lightly loaded machine:

.. list-table::
   :header-rows: 1

   * - Run (CPU s)
     - Bench before
     - New bench
   * - ``counters``
     - 15.8
     - 16.0
   * - ``errors``
     - 0.9
     - 1.8
   * - other ten runs
     - 5.5
     - 5.4
   * - All 12
     - 22.2
     - 23.2 (limit 40)

The long frames add about 27 us of simulated time and 0.9 s. The bench
check itself reported 21.1 s for the old bench and 25.9 s (1.41 GHz) and
24.9 s (1.5 GHz) for the new one, with other runs on the machine.

Not run
-------

Coverage, the gate-level runs and the rest of the sign-off were not run.
The read-ahead bound of the model stays at 16 beats while the stream is
held, although the specification now allows at most five, so the
``FREE_WORDS`` checks accept a wider range than the block can show.

Largest frame length without bank-full drops
--------------------------------------------

On the fixed RTL, a scratch copy of the bench (not committed) sent eight
frames of one length ``L`` on each of the eight ports at once, each port at
its full rate (one block in every fourth lane cycle, both lanes full, all
ports aligned and in phase), two idle blocks between frames, ``pb_ready_i``
high, core period 0.709 ns, seed 1. The length was scanned from 2,500 to
3,000 octets and then narrowed to one octet.

.. list-table::
   :header-rows: 1

   * - ``L`` (octets)
     - Frames dropped for a full bank
   * - 2000
     - 0 of 64
   * - 2928
     - 0 of 64 (also with seeds 2 and 3, and with 16 frames a port)
   * - 2929
     - 4 of 64
   * - 2944
     - 4 of 64, every other frame of port 7
   * - 4095
     - 28 of 64, four on each of ports 1 to 7

So 2,928 octets (183 words) is the largest length at which every port at
its full rate loses no frame for a full bank. At a core period of 0.666 ns,
2,960 octets lost none and 2,992 lost four; that grade was not narrowed
further. The reference model raised no error in any of these runs.
