Design review of the time-surface accumulator tile
==================================================

The plan was reviewed before any design work, and the corrected plan was
reviewed again. Each finding below came with a concrete failing case, was
checked against the plan and the kit, and changed the plan as stated. No
requirement was eased. The last column names the testbench run
(``tb/tsa_tb.sv``, ``+test=NAME``), model run or sign-off step that covers the
finding. M1 was found later by the ordering model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 16 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State at release 1.0
   * - R1
     - A retire of word 203 and an event for word 131 meet on macro 3's single
       write port. The retire is lost and the pixel later aliases, or it waits
       and erases the newer event.
     - high
     - The retire write has the port in its cycle and the event waits one
       cycle in the write register. The retire drops lanes written since its
       read.
     - ``make model`` (pipeline); ``+test=ordering`` with a retire and an
       event for one macro in one cycle and an idle pixel checked after more
       than 2^16 ticks
     - closed: ``+test=ordering`` passes on the RTL and on both levels' netlists in the sign-off runs of R012; ``make model``, which is outside CI, passes with every seeded fault found (run for 1.0)
   * - R2
     - Event A for a pixel is deferred. Event B for the same pixel, newer
       still, lands as A is released, is written first and is then
       overwritten by A.
     - high
     - A newer event for a word with a deferred entry is deferred behind it,
       and entries for one word leave in arrival order.
     - ``make model`` (messages); ``+test=ordering`` with two events for one
       pixel, the first deferred
     - closed: ``+test=ordering`` passes in R012; ``make model`` passes, as for R1
   * - R3
     - An event with ``ts = Tref`` sits in the write register while the sweep
       reads its word. Forwarding covered only the write edge, so the frame
       misses it.
     - high
     - Each read is compared with the write register and the write edge, and
       every match is forwarded.
     - ``make model`` (pipeline, seeded fault); ``+test=ordering`` with events
       0 to 4 words ahead of the sweep
     - closed: ``+test=ordering`` passes in R012; ``make model`` passes, as for R1
   * - R4
     - With a time constant of 6,000 ticks a lane rewritten to age 2^14 reads
       17, not 0.
     - medium
     - ``RETIRE_AGE`` and ``REWRITE_AGE`` are ring settings, the table must
       read 0 from ``REWRITE_AGE``, and the bounds on the time constant and
       the marker interval are conditions of use.
     - ``+test=decay`` at the bound for the default ages and with a raised
       ``REWRITE_AGE``
     - closed: ``+test=decay`` passes in R012
   * - R5
     - At 8 lanes a goal of 1.02 x 1,024 cycles leaves 12, and the registers
       from marker to first beat take about 19.
     - medium
     - The goal is an allowance of 32 cycles over ``4096 / L + 512``, and
       every register from the marker to the last beat counts.
     - ``+test=workload`` (``FIGURE frame_cycles``), locked goal
       ``frame_overhead_cycles``
     - closed: ``FIGURE frame_cycles`` 1,046, which is 22 cycles over ``4096 / L + 512`` against an allowance of 32 (goal met in R012)
   * - R6
     - A registered ``scan_en`` stays 1 through a capture pulse and shifts
       pattern bits when it lies on a chain.
     - high
     - ``scan_en`` and ``test_mode`` reach the clock multiplexers, clock gate
       test enables and scan-enable pins through buffers only.
     - netlist scan simulation of shift and capture on staggered clocks;
       structure check in CI that no such net passes a register
     - closed: the netlist scan simulation of R012 shifts and captures on the staggered clocks of the routed layout
   * - R7
     - HB4 is about 1.9 times slower at SS, so tap t4 stays high until about
       5.6 ns, and a ``scan_en`` change at 5.0 ns gives groups 3 and 4 a
       false edge. FF timing and zero-delay simulation both pass.
     - high
     - ``scan_en`` changes only in the second half of a period without a
       pulse, with 4D plus half a period under 7.5 ns at SS.
     - stagger script on the routed tile at SS and FF; netlist scan
       simulation with SS delays
     - closed: the stagger check on the routed tile of R012 at SS and FF, and the netlist scan simulation with SS delays
   * - R8
     - ``scan_en`` was never timed to the scan-enable pins.
     - low
     - In capture the SDC leaves ``scan_en`` free and holds the group
       multiplexer selects at 0 by case analysis.
     - sign-off timing in capture, with the ``scan_en`` paths in its report
     - closed: sign-off times ``scan_en`` in capture from the scan_clk pin (slack check of R012)
   * - R9
     - Nothing cleared the store. After power-up or BIST a marker with
       ``Tref`` = 300 showed every pixel at exp(-300 / tau), and four-state
       simulation showed X.
     - medium
     - Events before the first marker after a core reset or BIST are dropped
       and counted, and that marker's sweep primes every lane and sends zeros.
     - ``+test=prime``, ``+test=bist``; sign-off gate simulation from random
       starts
     - closed: ``+test=prime`` and ``+test=bist`` pass, and sign-off's gate simulation from random starts passes, in R012
   * - R10
     - All 34 macros at active power give 1.66 W/mm^2, and the top's share is
       exceeded before the logic is counted.
     - high
     - Macros count active power only for their enabled share of the
       workload. M8 and M9 straps are wide, and the shares are 2.0% (top) and
       0.4% (partition) at the workload. The bump array stays one 50 um
       checkerboard.
     - sign-off ir at both levels; bump map check in CI
     - closed: sign-off ir at both levels in R012
   * - R11
     - The shift load was checked at 1.25 times against shares set for 1.0
       times.
     - low
     - Shift is checked at the same scale as the workload, against the same
       shares.
     - shift IR script
     - closed: the shift IR check at 1.25 times the load on the layouts of R012
   * - R12
     - An event that belongs to the frame was left out when a newer event for
       the same word was already deferred, since the plan deferred it
       whatever its timestamp.
     - high
     - An event not newer than ``Tref`` is written at once and cancels any
       deferred entry for its lane. Entries for the word's other lanes stay.
     - ``+test=ordering``; ``make model`` (both models, seeded fault)
     - closed: ``+test=ordering`` passes in R012; ``make model`` passes, as for R1
   * - R13
     - With capture on tap t2, the port hold in capture needed about 2D of
       delay on the event inputs, which their 292 ps cannot carry.
       ``scan_in`` had the same race in shift, and ``scan_out`` launched after
       2D could miss its 2.5 ns at SS.
     - high
     - Capture uses t0 in every group, ``scan_in`` passes a latch that is
       open while ``scan_clk`` is low, and 2D plus tap latency and the
       ``scan_out`` path stay within 2.47 ns at SS.
     - sign-off timing in shift and capture, with the scan pins timed from
       the ``scan_clk`` pin; the netlist scan simulation with ``scan_in``
       changing 0.1 ns and 2.4 ns after the edge, at SS and FF. The scan_out
       flops sit on tap t0 and the scan_in latches on their own buffer
       from the pin.
     - closed: the netlist scan simulation of R012 passes on all 40 chains with ``scan_in`` changing 0.1 ns and 2.4 ns after the edge, at SS and at FF, and sign-off times the scan pins from the ``scan_clk`` pin
   * - R14
     - ``scan_en`` may settle up to 9.8 ns into the empty period, later than
       sign-off checks it, and switch a group multiplexer near the next edge.
     - medium
     - One more full ``scan_clk`` period without a pulse follows the period in
       which ``scan_en`` changes, in both directions. The interface states it
       under Conditions of use.
     - netlist scan simulation, which applies ``scan_en`` this way
     - closed: the netlist scan simulation of R012 applies ``scan_en`` this way
   * - R15
     - The IR workload averaged in the drain and a stalled event port, which
       understated the sweep's load.
     - medium
     - Activity and store macro shares come from sweep cycles only, with
       events that need no deferral so that one is accepted every cycle. The
       frame buffers take their higher drain share.
     - sign-off ir with the workload window set to the sweep;
       ``+test=workload`` fails unless an event is accepted in every cycle of
       the window and none is deferred (``FIGURE sweep_event_rate``)
     - closed: ``FIGURE sweep_event_rate`` 1.000 in the bench, and sign-off ir on that window in R012
   * - R16
     - An event just ahead of a marker but newer than its ``Tref`` was erased
       by that sweep's retire.
     - high
     - Ages from 61,440 (1 to 4,096 ticks newer than ``Tref``) form a newer
       band that is never retired and reads as age 0. The marker interval
       limit becomes ``61440 - RETIRE_AGE``.
     - ``+test=ordering``; ``make model`` (messages, seeded fault)
     - closed: ``+test=ordering`` passes in R012; ``make model`` passes, as for R1
   * - R17
     - A BIST run started during a frame could hang the tile or corrupt the
       frame.
     - high
     - A partition starts BIST only between sweeps, with nothing deferred and
       no write in flight, and holds its input until the run ends. The top's
       engine waits for the frame's last beat and holds markers meanwhile.
     - ``+test=bist``
     - closed: ``+test=bist`` passes in R012
   * - M1
     - An event ``RETIRE_AGE`` or more ticks old, written after the sweep read
       its word, is not retired. A marker the full ``61440 - RETIRE_AGE``
       ticks later makes it read as newer, so the pixel shows 255, not 0.
     - medium
     - Condition of use: no event is 61,440 ticks or more older than the
       ``Tref`` of the marker that follows it. The RTL cannot tell such an
       event from one for the next window.
     - ``+test=ordering`` with an event at ``T - 49151`` after its word's
       read and the next marker at ``T + 12288``
     - closed as a condition of use: ``+test=ordering`` passes in R012

The budget review recomputed and found closing the partition and tile areas at
53%, the pin counts on the partition's long edge, the spine's capacity for the
widest bundle, the port budgets with registers at the pins, the five-cycle
event reach and the stagger step. It could not show that hold buffers exceed
their shares, but found that the macros' 50 ps input hold uses most of them,
so the macros are clocked slightly ahead of their registers.

Release 1.1: tile selection on the ring
---------------------------------------

The plan for release 1.1 was reviewed in the same way, against the
requirements and the plan alone, for faults in ordinary operation, at resets
and limits, and against the budgets and the form of an ECO. Each finding
below changed the plan as stated. The ordinary sequence (enumerate three tiles,
select one, read its status, broadcast, select all again) was worked through
and found correct, and so were the latency, timing, scan and ECO form. The
tests named are runs of the three-tile bench ``tb/tsa_ring_tb.sv``
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 16 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State at release 1.1
   * - E1
     - Software for release 1.0 sends ``D8 20 12 34`` to the unused node 5
       with ``SELECT`` at its reset value. The tail restored the node from
       bits 2:0 and sent ``88 20 12 34``, a write to node 0 of the next tile.
       After a tile left reset in mid-packet, a data byte ``DF`` taken as a
       header became ``F8``, a write to every partition.
     - medium
     - The head renames an arriving header for node 5 too, keeping 5 in bits
       2:0. The tail counts bytes from each header and rewrites only headers.
     - ``+test=node5``, with a packet for node 5 and a data byte that looks
       like a header for node 5, also while tile 1 or tile 2 leaves a reset
       of its own in mid-packet (``DF`` returns as ``D8 00 00 00``)
     - closed: passes on the patched RTL in the ECO's sign-off and on the
       ECO's routed netlist (run R016)
   * - E2
     - Three tiles with ``SELECT`` naming tile 2, and tile 1 reset alone. It
       selects all and is numbered 0, so it takes tile 2's writes and answers
       reads meant for tile 0. A reset in the middle of a packet that selects
       all deselects tile 2 downstream, and the controller cannot see it.
     - medium
     - Every tile of a ring shares one ``ring_rst_n``, asserted while the
       ring is idle and followed by enumeration. ``TILE`` reads carry a
       numbered bit, so a tile reset alone is visible, and the interface
       states its outcome.
     - ``+test=ring_reset``, a reset of all tiles in mid-packet and in
       mid-enumeration; ``+test=lone_reset``, one tile reset alone with its
       stated outcome checked
     - closed: passes on the patched RTL in the ECO's sign-off and on the
       ECO's routed netlist (run R016)
   * - E3
     - The bench offered ``88 10 9C 40`` in the first ``ring_clk`` cycle
       after ``ring_rst_n`` rose. The synchronized reset dropped ``88`` and
       ``10``, and ``9C`` became a header for node 1.
     - medium
     - The bench sends idle bytes until the first cycle that the interface
       allows, with the header at the third rising edge of ``ring_clk``
       after ``ring_rst_n`` rises.
     - ``+test=ring_reset`` and ``+test=lone_reset``, a packet in that cycle
       after each reset
     - closed: passes on the patched RTL in the ECO's sign-off and on the
       ECO's routed netlist (run R016)
   * - E4
     - In a tile that is not selected, node 4 must drop ``BIST_CTRL``
       writes but take ``SELECT`` writes, and the two differ only in the
       address byte, which the head has not seen when it renames a header.
       Renaming every header for node 4 there lost a write that selects all,
       for good.
     - low
     - The head renames only headers for nodes 0 to 3 and 7. Node 4 decides
       its own packets from the header and the address.
     - ``+test=reselect``, selecting all again from one selected tile
     - closed: passes on the patched RTL in the ECO's sign-off and on the
       ECO's routed netlist (run R016)
   * - E5
     - A 257th tile on a ring is numbered 0 and aliases tile 0, and the
       enumeration reply looks like that of one tile.
     - low
     - The interface limits a ring to 256 tiles. The chip has 40.
     - interface, section Tiles on one ring; ``+test=enumerate`` checks that
       numbering wraps at 256
     - closed: the limit is stated in the interface

Release 1.2: spare cells
------------------------

The plan for release 1.2 was reviewed against the requirements and the plan
alone, for faults in ordinary operation, at limits and mode changes, and
against the budgets and the form of the stage. Each finding below changed the
plan as stated. The group's area, the counts at 1% of each level's cell area,
the grid that gives a 20 um reach and the die areas were recomputed and found
sound. The group finally built takes the kit's x1 sizes, since the design bars
the ``xp`` sizes, and is 1.954 um^2 instead of 1.69 um^2, which the
specification's counts follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 16 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The ring head, tail and node 4 registers sit in the south strip, at
       most 15 um tall, whose rows there are about 80% full, and 1.1's ECO
       cells landed up to 43.5 um away. With every cell locked, no site for
       a group's spare flops would exist within 20 um of them, so the
       coverage check would fail where a fix is most likely.
     - high
     - A group's cells may spread over free sites within 5 um of its
       centre. Where none exists, the stage may move unchanged logic cells
       by at most 2 um along their row, each listed under the placement
       ``except``, and a goal bounds ``cells_moved``.
     - the spare coverage check on the tile; the tile's sign-off with its
       frozen table and goals
     - closed: every group found free sites within 5 um, nine of them in
       the south strip, no cell moved, and the coverage check passes on the
       tile (run R021)
   * - S2
     - With tied clock pins every spare flop is an unclocked register,
       which the constrained check fails in every mode, and the partition's
       failure also fails the tile's levels check.
     - medium
     - Spare flops hang on the nearest ungated leaf of the tree of the logic
       they serve and are listed under the ``clock_tree`` except. The
       coverage check exempts their clock pins from being tied and requires
       them on a register's leaf.
     - both levels' sign-off (constrained, clocks, frozen)
     - closed: both levels' sign-off passes constrained, clocks and frozen,
       with 40 and 58 spare flops as added sinks (run R021)
   * - S3
     - The router moves neighbouring nets and clock trunks on any reroute,
       and the goals allowed no repair cell. A shift of 3 ps fails the
       tile's hold at FF (+3.0 ps) with no legal remedy.
     - medium
     - Only the spares' nets are routed while every other net keeps its
       wires, but for neighbours that the router shifts to clear a spacing
       fault. Goals bound ``nets_rerouted`` and allow up to 20 repair cells
       a level, each named in the run record.
     - both levels' sign-off (slack, frozen, goals); the event port's paths
       before and after the tile's stage
     - closed: 84 and 93 nets rerouted against bounds of 123 and 171, no
       repair cell, and the event port's worst paths unchanged (run R021)
   * - S4
     - The floorplan check holds the partition to 53% at floorplan, while
       the routed layout reads about 56.3% without spares and more with
       them, so routed utilization with and without spares decides nothing.
     - low
     - Utilization stays judged at floorplan, where 1.2 equals 1.0. The
       routed figures with and without spares are reported for information.
     - the floorplan check in CI; the 1.2 run record
     - closed: 56.26% and 56.63% of the partition's routed core (run R021)

Release 1.3: a metal-only fix of the drop counts
------------------------------------------------

The plan for release 1.3 was reviewed against the requirements, the plan and
the design as built, for faults in ordinary operation, at resets, limits and
mode changes, and against the budgets and the fix's metal-only form. Each
finding below changed the plan as stated. The saturation's cost, a read of a
count at 254 with two drops in one ring sample, the synchronizer's delay of 3
``ring_clk`` cycles, the chain lengths with two flops stitched in and the
seven masks of M1 to M4 with V1 to V3 were recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 16 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - M1
     - 1.2's stages routed "only the spares' nets" with the router's
       incremental detailed route, which still moved 43 and 36 neighbouring
       nets, one a gated clock leaf, and moved the event port's hold from
       +3.0 to +2.9 ps. The same step on 1.3 would move neighbours on V4 to
       M6, which the held layers fail, and could move the wires beside
       ``slot_data_q`` at +2.9 ps of hold. A goal that lets nets be rerouted
       within a bound contradicts "every other net held".
     - high
     - The changed nets are routed in a scratch session from 1.2's final
       DEF with every unchanged net made special, keep their existing wiring,
       gain new segments on M1 to M4 and V1 to V3 only, and are spliced back.
       ``nets_rerouted`` is at most the listed changed nets.
     - both levels' sign-off (frozen with layers, goals, slack); the event
       port's paths before and after
     - closed for the metal-only form, which is not released: both levels passed frozen with V4 to M9 held and their goals with 41 and 9 rerouted nets, and their GDS differed from 1.2 on M1 to M4 and V1 to V3 only (run R023, commit ``cda0e69``). Release 1.3 is a new layout of every layer, to which the case does not apply
   * - M2
     - A clean ``make signoff`` of seven configurations takes about 5 to 5.5
       hours on top of a development build, which leaves no time in one
       session to write the fix or repeat a failed run.
     - medium
     - The fix is developed on an existing 1.2 build. The 1.3 stages depend
       only on 1.2's final databases, and 1.3's checks and sign-off run as
       soon as their inputs exist, ahead of the re-checks of 1.0 to 1.2.
     - the clean run's record, with its start and end times
     - open: run R027 ran the targets of ``make signoff`` in lines on a clean checkout: layouts and spare stages in 42 minutes, checks and netlist simulations within 2 hours, the spare partition's recorded run in 2 hours 15 minutes and the final tile's, started after it, in 3 hours 17 minutes, so the final configurations were signed off 5 hours 53 minutes after the start; the final tile's release run and the tile without spares did not end within that time. Each level's sign-off builds the folded testbench several times (15 to 30 minutes a build)
   * - M3
     - After a core reset each partition passes 255 drops in about 1 us. A
       later BIST run of one partition makes it drop events until the next
       marker, and ``DROP_COUNT`` reads 255 before and after, so those drops
       are never seen.
     - medium
     - A partition's count is also cleared at the start of its BIST run, so
       each period without a valid store is counted from 0.
     - testbench: a BIST run that clears the count, with drops after it
       counted from 0
     - closed: the bench's ``drops`` test clears one partition's count with a BIST run and counts the drops after it from 0 (runs R023 and R024)
   * - M4
     - The 1.2 tile's configuration runs 1.0's testbench unchanged on the
       patched RTL. Its stall test drops 450 reserved words and checks the
       top's ``DROP_COUNT`` against 194, which reads 255 on 1.3.
     - medium
     - 1.0's testbench runs on 1.3 with the patched reference model.
     - the 1.3 tile's sign-off (bench)
     - closed: the reference model follows the interface, and the tile's sign-off runs the bench, whose stall test reads 255 (runs R023 and R024)
   * - M5
     - A count of 254 is 0x81 in Gray code. A core reset clears bits 7 and 0
       in one cycle, so a ring read sampling at that edge can return 254,
       255, 1 or 0. The bench's check "count before or 0" passed only because
       the simulation changes every bit at once.
     - low
     - The interface states that a read sampling a count while it is cleared
       may return any value, and that a read 3 ``ring_clk`` cycles or more
       after the clear returns 0. The bench checks that rule across a core
       reset and a BIST start.
     - testbench: reads across a core reset and a BIST start
     - closed: the ``drops`` and ``resets`` tests hold every read across a core reset and a BIST start to the stated rule (runs R023 and R024)

The plan's first reason also gave a read's length on one tile as 44
``ring_clk`` cycles. It is 15, and the reason now rests on the rate at which a
host would have to poll.
