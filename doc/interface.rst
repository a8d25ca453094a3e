Interface of the upstream frame reassembly block
================================================

The block ``ufr`` receives corrected 64b/66b blocks from two FEC decoder
lanes, rebuilds the Ethernet frames of eight PON ports, drops every frame
that is damaged, and sends good frames to the packet buffer. This document
gives what you see at the ports and registers. Times are in core clock
cycles (``clk_core``, 1.41 GHz) unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core_i``
     - in
     - 1
     - 
     - Core clock, 1.41 GHz
   * - ``rst_core_ni``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_ctrl_i``
     - in
     - 1
     - 
     - Control clock, 705 MHz, the core clock divided by two, edge-aligned
   * - ``rst_ctrl_ni``
     - in
     - 1
     - async
     - Control reset, active low
   * - ``lane0_clk_i``, ``lane1_clk_i``
     - in
     - 1
     - 
     - Forwarded lane clocks, 625 MHz, center-aligned to the data
   * - ``rst_lane0_ni``, ``rst_lane1_ni``
     - in
     - 1
     - async
     - Lane resets, active low
   * - ``lane0_data_i``, ``lane1_data_i``
     - in
     - 36
     - lane, both edges
     - Lane words, half a word on each edge
   * - ``mpcp_time_i``
     - in
     - 32
     - core
     - MPCP local time, sampled at each frame's start block
   * - ``pb_valid_o``
     - out
     - 1
     - core
     - Stream beat valid
   * - ``pb_ready_i``
     - in
     - 1
     - core
     - Packet buffer ready
   * - ``pb_data_o``
     - out
     - 128
     - core
     - Frame octets, octet ``i`` of the beat in bits ``8i+7:8i``
   * - ``pb_sop_o``, ``pb_eop_o``
     - out
     - 1
     - core
     - First and last beat of a frame
   * - ``pb_empty_o``
     - out
     - 4
     - core
     - Unused octets at the top of the last beat, 0 on other beats
   * - ``pb_port_o``
     - out
     - 3
     - core
     - PON port of the frame
   * - ``pb_llid_o``
     - out
     - 16
     - core
     - LLID from the frame's preamble
   * - ``pb_queue_o``
     - out
     - 8
     - core
     - Output queue from the LLID table, or ``DEFAULT_QUEUE`` on a miss
   * - ``pb_status_o``
     - out
     - 4
     - core
     - Frame status, see `Frame status`_
   * - ``pb_time_o``
     - out
     - 32
     - core
     - ``mpcp_time_i`` sampled with the frame's start block
   * - ``s_axil_*``
     - 
     - 
     - ctrl
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``irq_o``
     - out
     - 1
     - ctrl
     - Interrupt, active high, level
   * - ``scan_en_i``, ``scan_mode_i``
     - in
     - 1
     - scan
     - Scan shift enable and test mode, held low in functional mode
   * - ``scan_in_i``, ``scan_out_o``
     - in, out
     - 16
     - scan
     - Sixteen scan chains

The AXI4-Lite ports are ``s_axil_awvalid_i``, ``s_axil_awready_o``,
``s_axil_awaddr_i[11:0]``, ``s_axil_awprot_i[2:0]``, ``s_axil_wvalid_i``,
``s_axil_wready_o``, ``s_axil_wdata_i[31:0]``, ``s_axil_wstrb_i[3:0]``,
``s_axil_bvalid_o``, ``s_axil_bready_i``, ``s_axil_bresp_o[1:0]``,
``s_axil_arvalid_i``, ``s_axil_arready_o``, ``s_axil_araddr_i[11:0]``,
``s_axil_arprot_i[2:0]``, ``s_axil_rvalid_o``, ``s_axil_rready_i``,
``s_axil_rdata_o[31:0]`` and ``s_axil_rresp_o[1:0]``. The protection
inputs are not used, because every register is open to every master.

Lanes
-----

Lane word
~~~~~~~~~

Each lane carries one 72-bit word per lane clock cycle. The first half,
bits 71 to 36, is valid around the rising edge of ``laneN_clk_i`` and the
second half, bits 35 to 0, around the following falling edge. Every pin is
valid from 125 ps before to 125 ps after each edge. A word whose valid bit
is low is ignored, so the decoder can leave gaps between blocks.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 71
     - valid
     - The word holds a block
   * - 70
     - burst end
     - Last block of a burst
   * - 69
     - uncorrectable
     - The block belongs to a codeword that the FEC decoder could not correct
   * - 68
     - codeword start
     - First block of an FEC codeword
   * - 67:66
     - port
     - Port within the lane. Lane 0 carries ports 0 to 3 and lane 1 ports 4 to 7
   * - 65:64
     - sync header
     - A data block has bit 64 set and bit 65 clear, a control block has
       bit 65 set and bit 64 clear, and the other two values are invalid
   * - 63:0
     - payload
     - Octet ``i`` of the block in bits ``8i+7:8i``. In a control block, octet 0 is the block type

The port number of the block decoder and of the registers is ``4 * lane +
port``.

Block types
~~~~~~~~~~~

The block decoder sorts each block as follows. The formats are those of
IEEE Std 802.3 Clause 49, with the 10G-EPON preamble of Clause 76.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Block
     - Header and type
     - Use
   * - Data
     - ``01``
     - Eight frame octets
   * - Start
     - ``10``, 0x78
     - Opens a frame. Octets 5 and 6 hold LLID[15:8] and LLID[7:0]. The
       other preamble octets and the preamble CRC-8 are not checked
   * - Terminate
     - ``10``, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - Closes a frame. Octets 1 to k hold the last k frame octets, k = 0 to 7
       in the order of the types. The control codes after the last frame
       octet are not checked
   * - Idle
     - ``10``, 0x1E, all eight control codes 0x00
     - No frame octets
   * - Error
     - ``10``, 0x1E with any other control code, or an invalid sync header
     - Damaged block
   * - Other
     - ``10``, any other type
     - Ordered sets and unused types

A frame is the data between a start block and the next terminate block. Its
first octet (the first octet of the destination address) is octet 0 of the
data block after the start block, so every frame begins eight-octet aligned.
Inside a frame only data blocks and one terminate block are accepted. Every
block outside a frame, a data or terminate block after a dropped start
included, is ignored and counted nowhere.

Codewords and bursts
~~~~~~~~~~~~~~~~~~~~

A codeword is 27 blocks (216 data octets). Each port keeps the index of its
last block within the codeword. A block with the codeword start bit has
index 0, and any other block has the previous index plus one.

- After a reset, after a burst end and after an alignment error, the port
  is unaligned. An unaligned port discards every block up to the next
  block with the codeword start bit and counts each one in
  ``UNALIGNED_BLOCKS``.
- A block after index 26 without the codeword start bit is an alignment
  error. The port becomes unaligned and the block is discarded and counted.
- A block with the codeword start bit while the previous index is below 26
  is an alignment error too. The port stays aligned, because the block
  starts a new codeword, and the block is processed.
- The uncorrectable bit of any block marks the rest of its codeword
  uncorrectable. The FEC decoder sets it on every block of such a codeword.
- The burst end bit marks the last block of a burst. The port is unaligned
  after it, because the last codeword of a burst can be shortened.

Frame checks and drops
~~~~~~~~~~~~~~~~~~~~~~

The frame length ``L`` counts the octets from the destination address to the
end of the FCS, so ``L = 8 * D + k`` for ``D`` data blocks and a terminate
with ``k`` octets. A frame is delivered only if none of the causes below
applies. Otherwise it is dropped, its bank words are returned, and one
per-port counter is incremented.

A frame's blocks are its start block and the blocks of its port that follow
while it is open, up to and including its terminate. Three kinds of block
end an open frame without belonging to it: a start block, a block with the
codeword start bit while the previous index is below 26 (an early codeword
start), and a block after index 26 without the codeword start bit (an
overrun). Such a block counts the open frame as cut, whatever its own
enable, codeword and burst end state, because it is not part of the frame.
A start block at a valid index then begins the next frame and is checked as
a start block. An overrun block is discarded and counted in
``UNALIGNED_BLOCKS``, even a start block, and an early codeword start that is
not a start block is ignored. Every other block of the port while the frame
is open belongs to the frame, a block with burst end included.

The cause counted is that of the earliest block of the frame that has one,
and where one block has several, the first in the order of the table. A
frame is counted once, whatever else goes wrong with it later.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 62

   * - Order
     - Index
     - Counter
     - Cause
   * - 1
     - 3
     - ``DROP_CUT``
     - The frame is still open at a start block, an early codeword start, an
       overrun block, or a reset of its lane
   * - 2
     - 7
     - ``DROP_DISABLED``
     - The port's bit in ``PORT_ENABLE`` is low at the start block or at any
       later block of the frame
   * - 3
     - 0
     - ``DROP_UNCORRECTABLE``
     - A block of the frame, start and terminate included, lies in an
       uncorrectable codeword
   * - 4
     - 3
     - ``DROP_CUT``
     - A block of the frame other than its terminate has burst end
   * - 5
     - 2
     - ``DROP_ERROR``
     - An idle, error or other block inside the frame
   * - 6
     - 4
     - ``DROP_LENGTH``
     - ``L`` is below 64, or ``L`` exceeds ``MAX_LENGTH`` as it stands at
       each block (found as soon as the running length does)
   * - 7
     - 5
     - ``DROP_BANK_FULL``
     - A word of the frame finds the port's bank full
   * - 8
     - 1
     - ``DROP_FCS``
     - The CRC-32 of the frame does not match its FCS
   * - 9
     - 6
     - ``DROP_QUEUE_FULL``
     - The port's descriptor queue is full when the frame ends

So a burst end on a block of the frame ranks after that block's enable and
codeword checks, while a start, early codeword start or overrun block never
passes its own state to the open frame. A terminate with burst end closes
its frame like any other terminate and sets bit 3 of the frame status. A
frame that becomes too long and also fails its FCS is counted as
``DROP_LENGTH``, and a frame whose data word finds the bank full is counted
as ``DROP_BANK_FULL`` even if a later block is uncorrectable.

A full queue is judged against the state of the previous cycle, so a
descriptor freed by the drain in the same cycle does not save the frame. A
full bank is judged from a flag registered in the previous cycle, so a word
that the drain reads in the same cycle or the cycle before does not save the
frame. A start block that is rejected (port disabled, or uncorrectable, or
with burst end, in this order) opens no frame and counts as a dropped frame
of that cause. So a start block at a valid codeword index that arrives while
a frame is open, after the port's bit in ``PORT_ENABLE`` has been cleared,
adds one to ``DROP_CUT`` for the open frame and one to ``DROP_DISABLED`` for
itself.

Lane FIFO overflow
~~~~~~~~~~~~~~~~~~

Each lane has an eight-word FIFO into the core clock. A word that arrives
while the FIFO holds eight words is dropped and counted in
``LANE_OVERFLOW``. The frame that loses the word is then caught by its FCS,
its length or its codeword index. The core empties a FIFO at up to one word
per core cycle while the other lane's FIFO is empty, and at one word every
two cycles when both hold words, so a lane at its peak rate never fills its
FIFO.

Frame buffer and descriptors
----------------------------

Each port has a bank of 256 words of 16 octets. A frame starts on a word
boundary and takes ``ceil(L / 16)`` words. Octets after the end of the frame
in its last word are zero. A frame being received holds the words it has
written so far. The drain returns each word of a frame to the bank as it
reads the word, so a frame being sent holds only the words not yet read.
A dropped frame's words are returned when its drop is found, and its later
blocks write nothing. ``FREE_WORDS`` shows the words that no frame holds.

Each port has a descriptor queue of ``DESC_ENTRIES`` entries, 24 in this
build. A good frame takes one entry until the drain starts to read it from
its bank, and ``QUEUE_LEVEL`` shows the entries in use. The drain holds at
most five beats that the stream has not taken.

Frame status
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - Group address: bit 0 of frame octet 0 is set
   * - 1
     - MAC control frame: octets 12 and 13 are 0x88, 0x08
   * - 2
     - VLAN tagged: octets 12 and 13 are 0x81, 0x00
   * - 3
     - The terminate block carried burst end

Stream to the packet buffer
---------------------------

A beat is transferred at a rising edge of ``clk_core_i`` where both
``pb_valid_o`` and ``pb_ready_i`` are high. The block sends whole frames
one after the other and never interleaves them. Beat ``b`` of a frame holds
octets ``16b`` to ``16b+15``. ``pb_sop_o`` is high on the first beat and
``pb_eop_o`` on the last, and a frame of up to 16 octets cannot occur.
``pb_empty_o`` gives the unused octets of the last beat, ``16 * beats - L``,
and those octets are zero. The FCS is sent with the frame.

``pb_port_o``, ``pb_llid_o``, ``pb_queue_o``, ``pb_status_o`` and
``pb_time_o`` hold the frame's values on every beat of the frame. Once
``pb_valid_o`` is high, it and all the other stream outputs hold until the
beat is taken. ``pb_valid_o`` can rise whether or not ``pb_ready_i`` is high.
``pb_ready_i`` can be low for any number of cycles, and no frame is lost
while it is low. Frames that arrive meanwhile wait in the banks and queues.

Order and lookup
~~~~~~~~~~~~~~~~

The drain serves ports round robin: after a frame of port ``p`` it takes the
next port after ``p``, in cyclic order, that has a descriptor. Frames of one
port leave in the order in which they arrived.

For each frame the drain reads entry ``LLID[7:0]`` of the port's LLID
table. The lookup hits when the entry's valid bit is set and its tag equals
``LLID[15:8]``. On a hit, ``pb_queue_o`` is the entry's queue, and the
port's counter entry ``LLID[7:0]`` adds one frame and ``L`` octets. On a miss,
``pb_queue_o`` is ``DEFAULT_QUEUE``, the counters are unchanged, and
``LLID_MISS`` of the port counts the frame. Frames are sent on a miss too,
because MPCP discovery frames come from ONUs that have no entry yet.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The core takes one block per cycle. With ``pb_ready_i`` high, no earlier
frame waiting in the drain, and no register access to the port's LLID table
or counter bank under way, the first beat of a frame is valid 9, 10 or 11
cycles after the core pops its terminate block from the lane FIFO, against
the specification's limit of 13. The drain starts the frame in the sixth
cycle after that pop, and waits a cycle for each cycle in which the buffer
manager writes the same port's bank, because the write goes first (see
`Collisions`_). A block of an open frame writes its bank three cycles after
its pop when it completes a bank word: a data block that fills the second
half of a word, or a terminate with octets left for a last word. The bank is
held even where the word is then not written, because the frame is dropped
for its length or a full bank. The latency is therefore set by the port's
blocks popped three and four cycles after the terminate:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Latency
     - Blocks of the port after the terminate
   * - 9 cycles
     - The block popped three cycles after the terminate completes no word
   * - 10 cycles
     - The block popped three cycles after the terminate completes a word
       and the next one does not. For a next frame of 64 octets or more, this
       means that its start block and first two data blocks are popped in
       the three cycles right after the terminate
   * - 11 cycles
     - The blocks popped three and four cycles after the terminate both
       complete a word. Only a next frame of a start block, two data blocks
       and a terminate with 1 to 7 octets does this (17 to 23 octets, dropped
       for its length)

Blocks of one port are popped in consecutive cycles only when they already
wait in the lane FIFO and the other lane's FIFO is empty. At the pins, the
FIFO adds at most 11 core cycles from the falling lane clock edge that
completes the terminate word to that pop when no earlier word of the lane
is waiting (half a lane cycle to assemble the word, one to write it, one
more before its pointer is published, two synchronizer flops and the output
register). The port's later blocks then follow one lane cycle apart, too
late to delay the drain, so the first beat is valid at most 20 cycles after
that edge. A word of the other lane that is waiting can go first, and the
bound is then 21 cycles. After the first beat, the drain sends the rest of the frame at up
to one beat per cycle while ``pb_ready_i`` is high.

Registers
---------

Every register is 32 bits wide and sits at a word-aligned offset; bits 1
and 0 of the address are ignored. Fields not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x55465201
     - Block identifier and version
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0x00
     - [7:0] one bit for each port; a disabled port drops its frames
   * - 0x008
     - ``MAX_LENGTH``
     - RW
     - 2000
     - [11:0] longest frame in octets
   * - 0x00C
     - ``DEFAULT_QUEUE``
     - RW
     - 0x00
     - [7:0] queue for frames whose LLID misses
   * - 0x010
     - ``STATUS``
     - RO
     - 0x1
     - [0] clear busy: the LLID tables and counters are being cleared
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0x0
     - [0] lane 0 overflow, [1] lane 1 overflow, [2] frame dropped,
       [3] LLID miss, [4] clear done
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - Same bits as ``IRQ_STATUS``
   * - 0x020
     - ``TABLE_INDEX``
     - RW
     - 0x0
     - [10:8] port, [7:0] entry
   * - 0x024
     - ``LLID_ENTRY``
     - RW
     - 
     - LLID table entry at ``TABLE_INDEX``: [31] valid, [15:8] tag, [7:0] queue
   * - 0x028
     - ``COUNT_FRAMES``
     - RO
     - 
     - [23:0] frames of the counter entry at ``TABLE_INDEX``; the read also
       captures its octets into ``COUNT_OCTETS_LO`` and ``COUNT_OCTETS_HI``
   * - 0x02C
     - ``COUNT_FRAMES_CLEAR``
     - RC
     - 
     - As ``COUNT_FRAMES``, and the entry is then cleared
   * - 0x030
     - ``COUNT_OCTETS_LO``
     - RO
     - 0x0
     - [31:0] octets [31:0] captured by the last counter read
   * - 0x034
     - ``COUNT_OCTETS_HI``
     - RO
     - 0x0
     - [7:0] octets [39:32] captured by the last counter read
   * - 0x040
     - ``LANE_OVERFLOW``
     - RC
     - 0x0
     - [15:0] words dropped on lane 0, [31:16] on lane 1
   * - 0x100 + 0x40 p + 4 c
     - drop counters
     - RC
     - 0x0
     - [15:0] counter ``c`` of port ``p``, ``c`` = 0 to 9 as listed below
   * - 0x128 + 0x40 p
     - ``FREE_WORDS``
     - RO
     - 256
     - [8:0] free words in the bank of port ``p``
   * - 0x12C + 0x40 p
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - [4:0] descriptors waiting for port ``p``

The per-port counters ``c`` are 0 ``DROP_UNCORRECTABLE``, 1 ``DROP_FCS``, 2
``DROP_ERROR``, 3 ``DROP_CUT``, 4 ``DROP_LENGTH``, 5 ``DROP_BANK_FULL``, 6
``DROP_QUEUE_FULL``, 7 ``DROP_DISABLED``, 8 ``UNALIGNED_BLOCKS`` and 9
``LLID_MISS``. RC counters hold at their largest value and clear when read.
An event in the cycle of the read that clears is kept, so the counter then
reads one (or two, for two events).

The counter entries hold 24 bits of frames and 40 bits of octets, and wrap.

``irq_o`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, and follows a change of either within two control cycles. Bits 0 and 1 are set by a dropped lane word, bit 2 by any
drop counted in causes 0 to 7, bit 3 by an LLID miss and bit 4 when the
clear after a core reset ends.

Access rules
~~~~~~~~~~~~

- The block serves one AXI4-Lite transaction at a time. It accepts a write
  when both ``s_axil_awvalid_i`` and ``s_axil_wvalid_i`` are high, raising
  both ready outputs for one cycle. If a read and a write are both waiting,
  the write is served first.
- An access is performed only when its valid inputs are still high at the
  end of the ready cycle. If they have fallen, as they do when the master
  enters reset, nothing is transferred, no register changes and no counter
  is cleared.
- A write with any strobe low is not performed and is answered with SLVERR.
  An address that is not in the table is answered with SLVERR, with read data
  zero. A write to a read-only or read-clear register is ignored and
  answered with OKAY.
- Accesses to ``LLID_ENTRY``, ``COUNT_FRAMES`` and ``COUNT_FRAMES_CLEAR``
  wait while ``STATUS`` shows clear busy, and then for the drain's use of the
  same memory, so their response comes later than that of other registers.
  Once the clear has ended, a counter access waits at most 8 core cycles,
  because it goes ahead of the next frame's update of the same bank.
- An interrupt event in the same cycle as a write that clears its
  ``IRQ_STATUS`` bit leaves the bit set.

Collisions
~~~~~~~~~~

Where two requests can meet on one address or memory, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Words of both lanes waiting in the same core cycle
     - The core takes one word a cycle. The lane that did not have the
       last turn goes first. A lane reset's aborts take turns of their
       lane like words. A cycle in which neither lane has a word or an
       abort is no turn and leaves this unchanged, so after an idle spell
       the lane served last before it waits. Of
       two equally long frames whose words reach both lanes' pins on the
       same lane clock edges, the frame of the lane that goes first
       completes one cycle earlier and, with the stream idle, is sent
       first.
   * - Bank write and drain read of the same bank
     - The write goes first, and the read waits one cycle (two where a
       frame writes two words in a row). The drain reads only words of
       completed frames and the writer writes only free words, so no data
       depends on the order.
   * - Drain counter update and register read of the same counter entry
     - Each update is a read, an add and a write. A register read or
       read-and-clear of a counter bank waits until no update of that bank
       is in progress, and an update waits while a register access to the
       bank is in progress. So a read-and-clear returns every update that
       ended before it and no update is lost or counted twice.
   * - Table write and drain lookup of the same entry
     - The lookup goes first and the write waits one cycle. A frame whose
       lookup comes after the write's response sees the new entry; a frame
       whose lookup comes before the response sees the old or new entry.
   * - Clear engine against traffic and accesses
     - The drain sends nothing while the clear runs, and table and counter
       accesses wait for its end. Frames received meanwhile wait in the
       banks and queues.
   * - AXI read and write to one register
     - They are served one after the other, the write first if both wait in
       the same cycle. A read that follows a write sees its value.
   * - Counter event and read-and-clear of a drop counter
     - The event is kept after the clear.

Resets
------

Each reset port is asynchronous at the pin and acts in its domain two or
three of that domain's clock cycles later, through a two-flop synchronizer,
on assertion and on release. The domain's clock must run for a reset to act,
and each reset pin must stay low for at least 5 ns, so that both sides of a
lane FIFO see it. The core reset reaches the core logic two core cycles after the
AXI4-Lite engine has seen it, so the engine lowers its ready outputs before
the core enters reset, and no transfer is accepted while the core is in
reset. The core logic, ``pb_valid_o`` included, is in reset at most six core
cycles after ``rst_core_ni`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - Core
     - Clears the pipeline, the descriptor queues, the bank pointers, the
       registers and the drop counters, and loses every frame in the block.
       A frame that is part-way out on the stream ends there, without its
       last beat.
       ``pb_valid_o`` stays low, and the AXI4-Lite ready outputs stay low. A
       transaction that was accepted is answered with SLVERR and read data
       zero. Both lane FIFOs are held empty and drop every word. After
       release the clear engine writes every LLID table and counter entry to
       zero, which takes 256 cycles and a few more, with ``STATUS`` bit 0
       set. Every port is disabled and unaligned.
   * - Control
     - Clears the AXI4-Lite engine alone. A response that was owed is not
       given. An access that the core had begun ends there, so a
       read-and-clear still clears. ``irq_o`` is low while the reset acts
       and follows the interrupt bits again one control cycle after it
       ends. After release the ready outputs stay low
       until the core has ended that access. Frame traffic goes on.
   * - Lane 0 or 1
     - Holds the lane's FIFO empty, so words on the lane are dropped without
       being counted. The core drops the open frames of the lane's four ports
       as cut, and those ports are unaligned. The other lane goes on.

The first access after a reset ends sees the following. After a core reset,
registers read their reset values, and table and counter accesses wait for
the clear. After a control reset, the first transaction is accepted as soon
as the core is idle and is served normally. After a lane reset, the first
block with the codeword start bit aligns its port again.
