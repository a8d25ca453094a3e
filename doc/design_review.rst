Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and read only the requirements and the plan. Each row gives a case that
broke the plan as it then stood, its severity, the fix now in the design,
and the test or run that covers it. Rows S1 to S3 come from a second
reading of the plan. Rows G1 to G7 come from the review of the root clock
gates, which changed the architecture after the RTL freeze to meet the idle
power limit. Rows P1 and P2 come from working cases of the interface
specification through the RTL of release 1.0. Rows B1 to B5 come from the
review of the plan's section on the 1.5 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's memory models OR each write into the old word and start
       unknown, so a cleared valid bit stays set, a read-and-clear never
       clears and a reused bank word mixes two frames.
     - high
     - The project's own models of the three macros (write replaces, read
       data valid only after a read). ``ce_in`` is low while an address can
       be unknown.
     - Bench runs ``gaps`` (ring wrap of every bank, invalid LLID
       entry, read-and-clear then read) on RTL and netlists
   * - R2
     - ``pb_ready_i`` is registered at the pins, so three reads are in flight
       when it falls, and a one-entry skid buffer loses beats.
     - high
     - Four-entry output FIFO, and a bank read is issued only against a
       free entry.
     - Bench run ``backpressure``
   * - R3
     - FIFO storage and overflow paths were timed between unrelated clocks,
       and a pointer bound of one source period lets Gray bits overtake each
       other.
     - high
     - Every lane-to-core path bounded (0.709 ns, Gray pointers 0.5 ns)
       without clock groups; write pointer advances after its word is
       written.
     - Sign-off ``constrained`` and ``crossings``; bench run ``sustained``
   * - R4
     - A frame that finds its bank full rolls back in S3 while its later
       words are still in S1 and S2, which then write and commit a tail.
     - high
     - Per-port discard bit, set by a late rollback of a frame that is not
       yet closed, cleared by its closing event.
     - Bench run ``errors`` (bank full followed by a short frame); frame
       protocol model
   * - R5
     - A core reset alone leaves an accepted AXI write unanswered; a control
       reset alone lets a late completion answer the next read; a core flop
       on ``s_axil_*`` leaves 48 ps.
     - high
     - All ``s_axil_*`` outputs and ``irq_o`` from control flops; SLVERR
       during a core reset; ready held low after a control reset until the
       core is idle.
     - Bench runs ``reset_core`` and ``reset_ctrl``; sign-off ``slack``
   * - R6
     - Stream budgets counted from the clock pin leave about -119 ps before
       any logic.
     - high
     - Core and control budgets count from the mean clock arrival at the
       port registers; only the lane window counts from the pin.
     - Sign-off ``sdc`` and ``slack`` at SS and FF
   * - R7
     - A control request held for one control cycle is acted on twice by
       the core, so a read-and-clear clears twice.
     - medium
     - The core reads the control clock's phase and acts once; the response
       is held to the next control edge.
     - Bench run ``registers`` (read-and-clear on both phases during
       counting); counter pipeline model
   * - R8
     - At 8 descriptors, minimum frames on one port behind maximum frames on
       seven others drop good frames.
     - medium
     - Lossless depth stated for each maximum length in the plan; such
       drops counted; 24 descriptors in this build.
     - Bench run ``mix``
   * - R9
     - Ungated lane FIFO flops and SLVT leakage put idle power at about 17%
       of full load.
     - medium
     - One clock gate per FIFO entry; no SLVT on logic clocked in idle;
       ratio measured at TT and reported at SS.
     - Idle power script on the ``idle`` and ``sustained`` runs
   * - R10
     - Cell area was under-estimated, and a row of eight banks with 14 um
       channels did not fit the estimated core.
     - medium
     - Core sized from the synthesized area; channels of 14 um with rows or
       none.
     - First synthesis counts; floorplan check in CI; global route
   * - R11
     - The memories keep a 50 ps hold at FF, so thousands of hold buffers
       would land on long paths from the descriptor select.
     - medium
     - Memory inputs registered beside each macro group; hold cells in the
       cell budget.
     - FF hold after the clock tree; cell count after repair
   * - R12
     - A frame ending on a word boundary with a non-empty terminate writes
       its bank twice in a row, so a read waits two cycles.
     - low
     - Stated in the plan and in the drain's read scheduling.
     - Bench run ``backpressure``
   * - R13
     - After a reset, blocks before the first codeword start were decoded
       with a made-up index.
     - low
     - A port is unaligned until its next codeword start; earlier blocks
       are discarded and counted.
     - Bench runs ``reset_lane`` and ``errors``
   * - R14
     - The latency margin was stated as three cycles; the schedule gives
       nine of thirteen, so four remain.
     - low
     - Corrected in the plan.
     - Latency check in bench run ``sustained``
   * - S1
     - The core reset synchronizer released synchronously but asserted
       asynchronously, so the running AXI4-Lite engine could capture a core
       reset in some flops and not others, lose a pending response, and
       accept a transfer while the core was in reset.
     - high
     - Every reset synchronizer asserts and releases synchronously, so the
       engine sees the core reset as an ordinary signal in one cycle.
     - Bench run ``reset_core`` (reset in each AXI phase)
   * - S2
     - After a control reset alone, an access begun before it could be
       answered by a matching request tag, or block the next access.
     - high
     - No tags: after a control reset the engine keeps its ready outputs
       low until the core has ended the old access, and ignores its
       completion.
     - Bench run ``reset_ctrl`` (reset during a table access)
   * - S3
     - A terminate rolled back for a full queue in S4, with the next frame's
       start in S3 in the same cycle, set the discard bit and lost the good
       frame.
     - high
     - Only a rollback of a frame that is not yet closed sets the discard
       bit; a start in S3 opens its frame and sees the restored pointer.
     - Bench run ``errors``; frame protocol model
   * - G1
     - The clear engine was not a wake term of the drain gate, so after a
       reset with no traffic the gate closed a few entries into the clear,
       left chip enables high, and held the first frame back by about 250
       cycles.
     - high
     - The clear engine keeps the drain busy, and the drain's busy flag is a
       wake term.
     - Assertion ``drain_clocked``; every bench run waits for the clear and
       the ``idle`` and ``gaps`` runs check the first frame after it
   * - G2
     - A table request woke the drain in the cycle it was raised, one cycle
       late, so a request shorter than a cycle would be lost and hang the
       AXI4-Lite access.
     - medium
     - The register file's busy flag, set a cycle before the request, wakes
       the drain; the request is a level held until acknowledged.
     - Assertion ``drain_clocked``; bench run ``registers``
   * - G3
     - The reset forced the gates open through their enable flops, one edge
       late, so a one-cycle core reset missed every gated register.
     - medium
     - The gates are forced open from the early core reset, two cycles
       before the core's registers see the reset; lane resets act only on
       free-clocked registers.
     - Assertion ``open_in_reset``; bench run ``reset_core``
   * - G4
     - The insertion delay with a root gate in series was not derived, and
       the plan gave two latencies; paths between groups share only the
       trunk and carry more OCV.
     - medium
     - The plan derives insertion as trunk, root gate, group tree and leaf
       gate, with one figure, and the tree builder balances the groups;
       paths between groups are timed and repaired like any other.
     - Clock report and sign-off slack on the routed layout
   * - G5
     - The enable path's slack left out the 5% OCV.
     - low
     - The plan gives the derated figure.
     - Sign-off slack on the routed layout
   * - G6
     - The FIFO load as a wake term ran from the arbiter to the west band
       and back to the root in one cycle.
     - low
     - The pipe wakes from the FIFO read side's own flags (a new word not
       yet read out, or the output register full), which the pop does not
       reach.
     - Flow and sign-off slack
   * - G7
     - The decoder registers the MPCP time on every pipe edge, so a pipe
       clock that started only with the first S0 word would stamp it with
       a time from before the idle period.
     - low
     - The pipe wakes a cycle before the arbiter registers a word, so its
       clock runs the cycle before the first S0 word.
     - Assertion ``pipe_time_fresh``; arrival times checked against the
       reference model in every run
   * - P1
     - Port 2 is enabled and aligned and has sent a start block and five
       data blocks when ``PORT_ENABLE`` bit 2 is cleared and a start block
       arrives at a valid codeword index. The block decoder ranked the
       enable and codeword checks ahead of the cut, so it gave the open
       frame the start block's own state: ``DROP_DISABLED`` 2 and
       ``DROP_CUT`` 0, where the specification and the reference model give
       1 and 1. A start that begins an uncorrectable codeword, and an
       overrun block on a disabled port or with its own uncorrectable bit,
       miscounted the open frame in the same way.
     - medium
     - Cause order in the block decoder: a start, early codeword start or
       overrun block that cuts an open frame counts it as cut first, then
       come the enable, the uncorrectable codeword, a burst end and an
       error block. The specification states this order and which block
       belongs to the open frame.
     - The cut-frame cases of bench run ``errors``, which fail on the
       release 1.0 RTL (run 18)
   * - P2
     - The specification gave 9 cycles from the terminate's pop to the
       first beat under conditions that let the port's next frame write its
       bank in the drain's start cycle. When that frame's start block and
       first two data blocks are popped in the three cycles after the
       terminate, the drain waits a cycle (10 cycles), and a terminate with
       1 to 7 octets right after the two data blocks adds another (11).
     - low
     - Corrected in the specification, with the exact conditions; the limit
       of 13 cycles holds.
     - The latency statement of the specification. No bench check times
       the 10- and 11-cycle cases: the bench's latency check times the
       first beat from the terminate word at the lane pins, not from the
       pop.
   * - B1
     - The open-items list of the grade's limits lets the project list any
       item of either configuration, negative setup slack among them, and
       such a run still ends SIGNOFF OPEN with exit status 0.
     - high
     - None in the limits, which keep the bench and its runs as released.
       A listed item is not signed off, and the release run allows none.
     - The release run of the grade (``--release``) and every row of
       the open-items list, ``tb/pending``
   * - B2
     - The load figure counts lane words per core cycle, so it follows the
       bench's clock, not the design. A grade that kept the 0.709 ns design
       description would run every bench, gate-level and mutant run at
       0.709 ns and pass a lower bound of 82.7% with 88.6%.
     - medium
     - The load goal is bounded on both sides (82.7 to 83.8%), and the
       grade has its own design description with the 0.666 and 1.332 ns
       clocks, so no run carries a period of its own.
     - Bench, gate-level and mutant checks of ``signoff/ufr_1500.toml``
       and the clock line of each bench run's log
   * - B3
     - The cell ceiling (twice the planned 85,000 and the size check's
       1.5) would pass a synthesis that builds the LLID tables from
       flip-flops.
     - medium
     - None: the ceiling is the specification's in both grades. The grade
       keeps release 1.1's RTL, whose memories are the 24 macros, and an
       RTL change needs a report and a review row.
     - Sign-off macros and size checks of the grade
   * - B4
     - A die of 220.00 x 243.00 um passes the area goal but does not fit
       the chip's slot.
     - medium
     - Goals on the die's width and height beside the area goal; the pins
       and their order are held against release 1.1's layout.
     - Sign-off goals and the frozen check (ports, pins, pin order,
       outline) of the grade
   * - B5
     - The plan said that SLVT moves the idle ratio little, but at SS
       19,000 SLVT cells would take it from 9.5% to about 13.6%. The plan
       also gave the bench's pin-to-beat bound as 20 cycles where the
       bench has 21.
     - low
     - SLVT only where a path needs it, by a stated rule, with the ratio
       measured at TT and SS; the bound corrected.
     - The idle ratio at TT and SS and the SLVT share of the grade; the
       bench's latency check at 0.666 ns
