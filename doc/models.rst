Protocol models
===============

Two Murphi models check the parts of the block where requests collide: the
frame protocol of one port, from the block decoder to the drain's release of
bank words, and the counter read-modify-write of one port's counter bank with
the register port. Both are checked exhaustively with the rumur model checker
at the smallest size at which the collisions occur. They were written from the
interface specification and the architecture plan before the buffer manager
and drain RTL, and the decisions below are the ones the RTL must follow.

You run both models with ``make model``. It generates each verifier in
``build/model``, compiles it with ``-O2 -mcx16``, runs it with four threads
and fails if a model finds an error, leaves a cover unreached, or does not
finish within 300 seconds. ``make model-faults`` runs every model once with
each of its planted faults (the constant ``FAULT``) and fails unless every
fault is caught. Neither target is part of CI.

Frame protocol
--------------

The model ``model/frame_protocol.m`` holds one port, cycle by cycle. Each
cycle the environment offers one block to the block decoder (start, data,
terminate, idle, error, or none, with the codeword start, uncorrectable,
burst end and port disabled sidebands) or a lane reset, and the drain either
proceeds or stalls. The stages pass messages on their buses exactly as the
pipeline does.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - What the model holds
   * - S1 block decoder
     - Frame open, aligned, codeword index, codeword uncorrectable. Rejects
       starts, cuts open frames, closes frames on terminate or abort
   * - S2 aligner
     - Running length. Aborts a frame that grows past the maximum (not a
       closing event), and a runt or overlong frame at its terminate
   * - S3 buffer manager
     - Frame open, discard bit, start word, write pointer. Writes words,
       finds a full bank and a bad FCS, sends commit, rollback or close to S4
   * - S4 buffer manager
     - Committed tail. Finds a full descriptor queue, commits and enqueues,
       or rolls back and counts
   * - Queue and drain
     - Descriptor queue, one frame being read, release pointer. The drain
       starts a frame with the read of its first word, reads one word per
       cycle when the bank is not claimed, and frees each word as it issues
       the read

A message that a stage does not expect in its state is an error (a data word
or terminate with no frame open in the buffer manager, a start while a frame
is open, a cut of another frame). Ghost state labels every bank word with the
frame and word index that wrote it and tracks each frame from its start to its
outcome.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Model
     - Block
   * - Bank words (pointers carry a wrap bit)
     - 3
     - 256
   * - Descriptor queue entries
     - 2
     - ``DESC_ENTRIES``
   * - Frame length in bank words
     - 1 to 2
     - 4 to 125 (``MAX_LENGTH`` 2000)
   * - Blocks per codeword
     - 3
     - 27

Frames are named by their age among the frames in flight, of which there are
at most eight, so that states that differ only in names are one state.

Checks
~~~~~~

- Ownership. Every written word lies between the release pointer and the
  write pointer, words before the committed tail belong to committed frames,
  words after it to the frame being received, and no word is written that the
  drain has not freed. While a frame is read, the release pointer is at the
  drain's next word, so the drain holds none of the words it has read.
- Data. A committed frame holds exactly its own words in order, its
  descriptor covers exactly those words, and the drain reads each word of the
  frame that wrote it.
- Order. Frames are resolved and descriptors leave in arrival order, and at
  its start read each descriptor starts at the release pointer.
- Good frames. A committed frame has no cause, a frame with a cause is
  counted exactly once, and a frame without a cause is never dropped.
- Deadlock. Once blocks stop (the model enters a quiet mode with a lane
  reset and a drain that is always ready), the port must empty within 12
  cycles, and no state may stutter.

Twelve covers confirm that the collisions are reached, among them a
terminate dropped for a full queue in S4 while the next frame's start is in
S3, a rollback found in S3 while later words of the same frame and the start
that cuts it are behind it, a cut frame rolled back in S4 while the new frame
writes in S3, the drain waiting for a bank write at a start read and inside a
frame, a newer frame writing a word that the frame being read has already
freed, and a full bank found on a word that was freed in the cycle before.

Left out
~~~~~~~~

Other ports and the lane arbiter, octet lengths and CRC (the FCS result is a
sideband of the terminate, a runt is a frame of no words and an overlong frame
has more than two words), and the descriptor fields other than start and
length. A bank read or write takes effect in the cycle it is issued, which
keeps their order at the macro because the wrapper delays both by the same
two cycles. Every data block writes a word, where the aligner writes one word per
two data blocks, so the model allows more collisions than the block has. At
most one of uncorrectable, burst end and disabled is set on a block, so the
order of the block decoder's causes at one block is left to the testbench.
The queue gives up a descriptor at its start read, where the RTL pops it one
cycle later, and the drain may start a frame in the cycle after the last read
of the one before, where the RTL waits for that frame's first beat to leave
S9. The block can therefore find a queue full in a cycle where the model does
not.

Counter pipeline
----------------

The model ``model/counter_pipeline.m`` holds one port's counter bank and LLID
table, two entries each, with their SRAM wrappers: the request is registered
at the end of the request cycle, the macro acts one cycle later, and read data
is valid in the following cycle. Counts are taken modulo 4, which is enough to
see a lost or doubled update.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What the model holds
   * - Drain update
     - S6 issues the LLID lookup and the counter read together, S7 is the
       macro access, S8 registers both results, S9 adds one on a hit and
       issues the write. A frame lasts at least 4 beats, so the next S6 of
       the port comes at least 4 cycles after the last one
   * - Register access
     - R0 issues the read (or the LLID write), R1 issues the zero write of a
       read-and-clear, R2 registers the data, R3 acknowledges
   * - Register file
     - Takes a host request once per control cycle, raises the table
       request until the acknowledge, and holds the response to the next
       control edge
   * - Control domain
     - Acts on control edges only (every second core cycle). Raises the
       request for exactly one control cycle and waits for the response
   * - Clear engine
     - Writes every entry of both memories to zero after reset, one entry
       per cycle, while the drain and the table port wait

The only stalls are those that the plan and the interface specification state
(section Collisions): a register access to the counter bank waits while an
update is in progress, an update waits while such an access is in progress,
and a table write waits one cycle for a lookup in the same cycle. There is no
bypass.

Checks
~~~~~~

- A counter read or read-and-clear returns exactly the updates that ended
  before it, and with nothing in flight every entry equals its updates since
  the last clear.
- One host request starts exactly one table access.
- Each memory receives at most one request per cycle, and no memory word is
  read before the clear engine has written it.
- A lookup issued after a table write was acknowledged sees the new entry.
- A register access waits at most 3 cycles for the counter bank once the
  clear has ended.
- Once traffic and host requests stop, the block is idle within 24 cycles.

Left out
~~~~~~~~

Octet counts (they share the word with the frame count), tag comparison (a
hit is the valid bit), other ports' banks, which are separate macros, the AXI4-Lite
handshakes, and resets during an access.

Decisions
---------

The models needed the following rules, which the interface specification
leaves open or states loosely. The RTL must follow them.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - #
     - Rule
   * - 1
     - A dropped frame is counted for the cause of its earliest block that
       has one, and among causes of one block for the first in table order.
       A full bank found at a data word therefore wins over an uncorrectable
       block that follows it, although the decoder finds the later block
       first.
   * - 2
     - The discard bit is set only by a rollback found in S3 for a frame
       whose closing event (terminate, abort or cutting start) has not yet
       reached S3. Rollbacks found at the closing event (FCS, runt, full bank
       at the terminate, queue full in S4) never set it. The closing event
       clears it, and a start clears it too, so a start never loses against a
       rollback of the older frame in the same cycle.
   * - 3
     - A new frame's start word is the committed tail as S4 leaves it in the
       same cycle, which is the write pointer if S4 commits and the tail
       register otherwise. It is never taken from the write pointer, because
       a start that cuts a frame rolls that frame back only in the next
       cycle.
   * - 4
     - The S3 write address is the write pointer as S4 leaves it (the tail
       if S4 rolls back in the same cycle). In the block the first word of a
       frame is written no earlier than two cycles after its start, so this
       bypass only matters if the aligner ever writes on a frame's first
       data block. Keep the bypass, or an assertion that S3 never writes
       while S4 rolls back.
   * - 5
     - A full queue is decided in S4 against the registered queue level, so
       a dequeue in the same cycle does not save the frame. A full bank is
       decided in S3 from a registered full flag, which compares the write
       pointer with the release pointer of the cycle before. A word freed by
       a read can be written two cycles later at the earliest, and the flag
       can report full for a word freed in the cycle before, but never the
       reverse.
   * - 6
     - An abort or rollback that reaches the buffer manager while the
       discard bit is set is not counted, including the cut of a discarded
       frame.
   * - 7
     - The drain frees each word in the cycle it issues the read of that
       word, the start read of a frame included, and never earlier. The
       release pointer of the port advances by one with every read of the
       port. At a start read it equals the descriptor's start address, and
       the drain advances it from its own value rather than from the
       descriptor.
   * - 8
     - A waiting counter access goes ahead of a new frame's S6 in the same
       cycle, and the frame waits. With the drain first instead, a port that
       receives back-to-back minimum frames keeps its counter bank busy in
       every cycle and a register read waits as long as the burst lasts.
   * - 9
     - A register access holds the counter bank from its read request to its
       acknowledge (four cycles). The drain's update holds it from S6 to S9.
   * - 10
     - The counter read-modify-write has no bypass and no interlock against
       itself. It relies on frames being at least 64 octets (4 beats), so
       that the S9 write of one update is issued the cycle before the next
       S6 of the same port at the earliest.
   * - 11
     - The register file takes a table request only in the first core cycle
       of a control cycle, from the sampled control-clock phase, and holds
       its response until the next control edge.

Results
-------

Both models pass. The run times are of two runs of ``make model`` on this
machine with four threads, and they vary with its load.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Model
     - States
     - Rules fired
     - Run time
   * - Frame protocol
     - 183,300
     - 12,007,134
     - 49 to 51 s
   * - Counter pipeline
     - 235,190
     - 650,047
     - 6 to 7 s

Every planted fault is caught. Each one is a way the RTL could go wrong, and
each becomes a testbench case. Port ``p`` is any enabled and aligned port,
and back to back means blocks of that port with no idle cycle between them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Fault
     - Model result
     - Testbench case
   * - Frame 1: start word taken from the write pointer
     - Descriptor length differs from the words written (frame A cut by
       start B after writing a word, B terminated at once)
     - On port ``p``, a frame A of at least two data blocks, then back to
       back the start of frame B, which cuts A, then B as a 64-octet frame.
       Expect ``DROP_CUT`` of ``p`` at 1, B delivered octet for octet, and
       ``FREE_WORDS`` of ``p`` back at 256.
   * - Frame 2: S3 write address without the S4 rollback
     - Written words fall outside the pointers (cut start followed at once by
       the new frame's first word)
     - The case above with B's data blocks back to back behind its start,
       and an assertion in the buffer manager that S3 does not write in a
       cycle where S4 rolls back.
   * - Frame 3: discard bit set by every rollback, the set winning over the
       start's clear
     - Dropped frame not counted (three starts in a row, the second
       frame's cut lost)
     - Three frames back to back on port ``p``: A cut by B's start, B cut by
       C's start, C good. Expect ``DROP_CUT`` 2 and C delivered. Then the queue case: with ``DESC_ENTRIES`` descriptors
       waiting on ``p`` and ``pb_ready_i`` low, send frames A and B back to
       back and raise ``pb_ready_i`` 5 cycles after A's terminate is popped.
       Expect ``DROP_QUEUE_FULL`` 1 for A and B delivered.
   * - Frame 4: word freed while its read waits for a bank write
     - Drain has freed a word that it has not read (a two-word frame whose
       second read waits for the next frame's first word)
     - With ``pb_ready_i`` low, fill the bank of port ``p`` to less than one
       frame from full, then raise ``pb_ready_i`` while the next frames of
       ``p`` arrive back to back, so that the drain's reads wait for the
       buffer manager's writes. Check every octet of every frame.
   * - Frame 5: count while the discard bit is set
     - Frame counted twice (an overlong frame cut by the next start)
     - On port ``p``, a frame longer than ``MAX_LENGTH`` with no terminate,
       cut by the start of a good frame. Expect ``DROP_LENGTH`` 1,
       ``DROP_CUT`` 0, and the good frame delivered.
   * - Frame 6: start word without S4's commit in the same cycle
     - Descriptor length differs from the words written (two frames back to
       back)
     - Two good 64-octet frames back to back on port ``p``, the second start
       right after the first terminate. Both are delivered intact.
   * - Frame 7: words freed only with the last read of a frame
     - Drain holds a word it has read (a two-word frame after its first
       read)
     - With ``MAX_LENGTH`` 4095 and ``pb_ready_i`` high, send eight
       frames of 4,095 octets on ``p`` at its full rate, two idle blocks
       between them. Expect all eight delivered and ``DROP_BANK_FULL`` 0
       (bench run ``errors``).
   * - Counter 1: request taken on both core cycles
     - One request acted on twice
     - Read-and-clears of one entry whose AXI4-Lite request reaches the core
       on each of the two core-clock phases, while frames of that LLID are
       counted. The sum of the returned frame counts and a final read equals
       the frames sent with a hit.
   * - Counter 2: response held one core cycle
     - Block does not settle (the control domain misses the response)
     - ``LLID_ENTRY`` reads and writes timed so that the acknowledge falls
       on each core-clock phase. Every transaction completes.
   * - Counter 3: no interlock between update and register access
     - Counter bank asked twice in one cycle (read-and-clear zero write
       meets an S6 read)
     - ``COUNT_FRAMES_CLEAR`` of entry ``e`` repeated while 64-octet frames
       of LLID ``e`` pass the drain back to back. Totals as in counter 1.
   * - Counter 4: drain goes first on a tie
     - Register access waits too long (back-to-back minimum frames)
     - 64-octet frames on port ``p`` only, all hitting one LLID, and a
       ``COUNT_FRAMES`` read of port ``p`` in mid-burst. The response must
       arrive within the same bound as without traffic plus 3 core cycles,
       not after the burst.
   * - Counter 5: drain runs during the clear
     - Counter bank asked twice in one cycle
     - Frames that arrive during the clear after a core reset are sent only
       after ``STATUS`` bit 0 falls, and their counters then read the frames
       counted after the clear.
   * - Counter 6: frames 3 beats apart
     - Register access waits too long (the bank never frees)
     - Not reachable in the block, because frames are at least 64 octets.
       The sustained run with 64-octet frames of one LLID on one port checks
       that every frame is counted.
