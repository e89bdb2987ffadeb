Specification of the time-surface accumulator tile
==================================================

The tile turns a stream of sensor events into time-surface frames. Each event
writes its timestamp into a store that holds the newest timestamp of every
pixel and polarity. A window-swap marker carries a reference time ``Tref`` and
starts a sweep that reads the whole store, turns each age ``Tref - ts`` into an
8-bit decay value and sends the frame in raster order. The tile covers 128 x 64
pixels, runs at 1.1 GHz on ASAP7 and is built as two levels. What the tile
shows at its ports and registers is given in *Interface of the time-surface
accumulator tile*, and this document does not repeat it. It describes how the
tile is built, and derives the sizes and margins that the implementation must
meet.

Levels and instances
--------------------

The top level, ``tsa_tile``, holds the event router, the frame assembly with
its two frame buffers, the head and tail of the configuration ring, the test
clock generator, the reset synchronizers and four instances of the hardened
partition ``tsa_partition``. Pixel row 0 lies on the north side, so the north
partitions hold the upper half-tile.

.. list-table:: Partition instances
   :header-rows: 1

   * - Instance
     - Pixels (x, y)
     - Ring node
     - Shift group
     - Scan chains
     - Frame path
   * - ``u_part_nw``
     - 0..63, 0..31
     - 0
     - G0
     - 10 to 19
     - reorder FIFO, streamed
   * - ``u_part_ne``
     - 64..127, 0..31
     - 1
     - G3
     - 20 to 29
     - reorder FIFO, streamed
   * - ``u_part_sw``
     - 0..63, 32..63
     - 2
     - G1
     - 0 to 9
     - frame buffer 0
   * - ``u_part_se``
     - 64..127, 32..63
     - 3
     - G4
     - 30 to 39
     - frame buffer 1
   * - top logic
     -
     - 4
     - G2
     - all 40
     -

The four instances are identical. Each gets its ring address from its
``part_id`` pins, which the top ties. Everything that differs between them
(lockup latches, group clocks, frame path) sits at the top.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Clocks
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - west edge
     - event path, store, sweep, decay lanes, frames, BIST
   * - ``ring_clk``
     - 10 ns
     - south edge
     - ring nodes and their setting registers
   * - ``scan_clk``
     - 5 ns
     - south edge
     - shift and capture

The three clocks are asynchronous to each other. Settings cross from
``ring_clk`` to ``core_clk`` as held words, which the core side samples only
after their update pulse has passed a two-flop synchronizer (``tsa_sync2``).
BIST requests pass the same synchronizers. Each BIST engine's state crosses
back as a two-bit code (idle 00, running 01, done 11, and 10 for one cycle
when a request clears done) that changes one bit per ``core_clk`` edge, and
the fail bits are sampled once the ring side sees done. The store-valid flag
of ``DROP_COUNT`` bit 15 enters its synchronizer 3 ``core_clk`` cycles late,
so that it never arrives ahead of the drop count's last change.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at the registers of group Gk
   * - func
     - 0
     - 0
     - ``core_clk``, and ``ring_clk`` at the ring registers
   * - bist
     - 0
     - 0
     - as func, with the BIST select registers held at 1 by case analysis
   * - shift
     - 1
     - 1
     - tap ``tk`` of the delay line
   * - capture
     - 1
     - free
     - tap ``t0`` in every group

Each group clock is ``test_mode ? (scan_en ? tk : t0) : core_clk``, built from
``tsa_clock_mux`` cells at the top. The partition's ``ring_clk`` pin gets the
same test clock in the test modes. ``test_mode`` and ``scan_en`` reach the
clock multiplexers, the clock gates' test enables and the scan-enable pins
through buffers only, at both levels, because a registered ``scan_en`` would
itself shift pattern bits and could change only on a clock edge. In capture
the SDC leaves ``scan_en`` free, so it is timed to the scan-enable pins, and
holds the select pins of the group multiplexers at 0 by case analysis.

Port budgets
~~~~~~~~~~~~

Every data port of the top connects to a register of the top, and every data
port of a partition to a register inside the partition next to its pin, so each
port path is one register, a wire and at most a few buffers. The time left
inside the tile is the period less the external delay and the setup
uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - External delay
     - Left inside the tile
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - func, bist
     - 590 ps
     - 909 - 590 - 27 = 292 ps
   * - ``frm_*``
     - func, bist
     - 410 ps
     - 909 - 410 - 27 = 472 ps
   * - ``ring_din``, ``ring_dout``
     - func, bist
     - 5 ns
     - 10 - 5 - 0.027 = 4.97 ns
   * - ``scan_in``, ``scan_out``, and ``scan_en`` in capture
     - shift, capture
     - 2.5 ns from the ``scan_clk`` pin
     - 5 - 2.5 - 0.027 = 2.47 ns from the ``scan_clk`` edge
   * - every other pin
     - shift, capture
     - 2.5 ns
     - 5 - 2.5 - 0.027 = 2.47 ns

An input register gains its clock latency and an output register loses it.
You therefore hang the event port registers on the first branch of the
``core_clk`` tree at the west pin, so that the 292 ps covers clock latency,
clock-to-output delay and the wire to the pin of ``evt_ready``.

The tester strobes the scan pins against the ``scan_clk`` pin, so in shift
and capture their budgets count from that pin and not from the mean arrival,
which lies about 2D later. Each chain therefore ends on a scan-out flop of
group G0, which launches on tap t0, and each ``scan_in`` passes a latch that
closes on the undelayed ``scan_clk`` (see Test).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes a
two-flop synchronizer on its own clock at the top, and the synchronized level
is distributed as a synchronous reset through one register at the top and one
at each partition pin. ASAP7 has no scan flop with an asynchronous reset, so
every register of the tile uses a synchronous reset. What each reset does
alone is given in the section Resets of the interface.

The minimum length is 4 cycles of the reset's own clock, with that clock
running. A low level of 4 cycles is sampled low by at least 3 rising edges
whatever its phase, so the synchronizer's output stays low for at least 2
consecutive cycles even when the sample at either end resolves high. The
distribution registers only delay that level, and a synchronous reset clears
every
register, queue, pipeline stage and handshake flop in the cycle in which it
arrives. Nothing in the tile needs more than one reset cycle. The core side of
each crossing from ``ring_clk`` is cleared by the core reset. Its ring side is
not, so the first update after a core reset may load a held word again, which
changes nothing. A ring reset returns the held words to their defaults and
sends an update, which is how the core-domain copies return to their defaults
within 8 ``core_clk`` plus 3 ``ring_clk`` cycles.

Units and pipeline
------------------

Event path
~~~~~~~~~~

The router registers ``evt_data`` into a two-entry skid buffer, so that
``evt_ready`` comes from a register. It decodes the partition from x[6] and
y[5], copies markers to all four partitions, and holds a marker until the
previous frame's last beat has been accepted. Words to one partition keep
their order. The router holds 8 credits for each partition's input queue. The
credit round trip is 4 cycles, or 6 with a repeater register on the spine, so 8
credits sustain one word per cycle.

.. list-table:: Event path without contention
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - top input register (skid buffer)
   * - 2
     - router register and partition decode
   * - 3
     - partition input register and ordering check
   * - 4
     - macro write register
   * - 5
     - macro write edge

An event reaches its macro in 5 of the 7 cycles allowed. If the route to the
east partitions needs a repeater register on the spine, all four partitions
get it, and the reach becomes 6 cycles. A retire write takes the macro's
write port in its cycle, and an event for the same macro then waits one cycle
in the write register. That wait is contention and is not counted in the
7 cycles. The testbench checks the reach with an assertion in every run.

Ordering unit
~~~~~~~~~~~~~

The ordering unit classifies each event in the cycle it leaves the partition
input register, against the sweep pointer and the 16-entry deferral buffer.
The outcomes are those of the table Outcome of one event in the interface.
The unit realizes them as follows.

* An event that is not newer than ``Tref`` is written at once, and every
  deferred entry for the same pixel and polarity is cancelled. Entries for the
  word's other lanes stay.
* A newer event for a word that has an entry in the buffer is deferred behind
  it. Entries for one word leave in arrival order.
* A newer event for a word not yet swept is deferred. Any other newer event is
  written at once.
* The word that the sweep reads in a cycle counts as swept for the event
  classified in that cycle. Such an event is therefore never forwarded into
  that read.
* The oldest deferred entry whose word is swept, and which has no older entry
  for its word, is released into the write register. A release has priority
  over a new event, so that a steady stream of events cannot hold back
  releases and with them the next marker.
* An event that waits in the input register, because the write register is
  busy or the buffer is full, is classified again in the next cycle.
* When the buffer holds 16 entries and an event must be deferred, the input
  queue stops returning credits.

Sweep and retire
~~~~~~~~~~~~~~~~

The sweep reads the store in raster order, one word every ``4 / L`` cycles.
The read address is compared in its own cycle with the write register and the
write edge, and the lanes of every matching write are forwarded into the read
data, the write register's over the write edge's. That covers every write
that the macro's read-during-write (old data) would miss.

.. list-table:: Sweep pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - R
     - read address at the macro, compared with the write register and the
       write edge
   * - R + 1
     - read data register with forwarded lanes, ages and retire decision
   * - R + 2
     - retire write on the macro's write port, decay lane stage 1
   * - R + 3
     - decay lane stage 2
   * - R + 4
     - decay lane stage 3
   * - R + 5
     - partition output register

A lane is retired when its age lies between ``RETIRE_AGE`` and 61,439. It is
rewritten with ``Tref - REWRITE_AGE``. The sweep takes ``REWRITE_AGE`` into
``rewrite_now_q`` and ``Tref`` into ``tref_now_q`` one cycle after its start.
On the same edge ``expired_before_q`` takes the previous sweep's
``rewrite_now_q`` plus ``Tref - tref_now_q`` (mod 2^16), and
``expired_before_ok_q`` whether that sum, taken as a 17-bit integer, is below
61,440. A lane outside the newer band is expired when its age is at or above
``rewrite_now_q``, or at or above ``expired_before_q`` with
``expired_before_ok_q`` set: its decay lane is forced to 0, and where its age
is below ``rewrite_now_q`` it is retired too. A primed or retired lane thus
has, at the next sweep, an age at or above the previous ``REWRITE_AGE`` plus
the step between the two ``Tref`` values and reads 0 after any change of the
settings, which the table alone could not ensure once ``REWRITE_AGE`` rises,
while an event younger than that bound keeps its decay value. While
``REWRITE_AGE`` stays the same no extra retire occurs. A new sweep starts only
when the previous one has left the pipeline, so the latched values never mix
two sweeps' tokens. Ages from 61,440 up are the newer band
(timestamps 1 to 4,096 ticks after ``Tref``). They are never retired and read
as age 0. The retire write drops every lane written by an event or release
classified in the read's own cycle or later. Writes that were forwarded into the read
are not dropped, because their value took part in the retire decision. With
the timing above, every write that enters the write register after the read
reaches the port after the retire write, so the drop never changes the result,
and the pipeline model passes without it. It stays as a guard against a later
change of the pipeline.

A lane rewritten at ``REWRITE_AGE`` is retired again about every 2^15 ticks,
not every frame. No stored age can pass into the newer band as long as
markers come at least every ``61440 - RETIRE_AGE`` ticks and no event is
61,440 ticks or more older than the ``Tref`` of the marker that follows it.
The second condition was found by the message model (see What the models
found).

A new sweep starts only when no event is deferred. A partition starts a BIST
run only between sweeps, with nothing deferred and no write in flight, and
classifies no event until the run ends.

Decay lanes
~~~~~~~~~~~

Each of the ``L`` lanes takes one age per cycle and gives one byte. ``L`` is
the parameter ``LANES`` of ``tsa_partition``, with no override at the top. It
was planned at 4 and may lie from 2 to 8. The first synthesis gave 14,676
partition cells at 4 lanes and 20,495 at 8, so it is 8, which brings the
partition nearest 22,000 cells.

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Estimate
     - Limit
     - First synthesis, 8 lanes
   * - partition
     - 22,000
     - 44,000
     - 20,495
   * - top
     - 12,000
     - 24,000
     - 20,411

Frame assembly
~~~~~~~~~~~~~~

The north partitions' bytes pass through reorder FIFOs of at least one
row-half (8 beats) plus the credit round trip, so that each row leaves as its
west half and then its east half. The south partitions' bytes are packed into
128-bit words and written into frame buffer 0 (``u_part_sw``) and frame buffer
1 (``u_part_se``). After the sweep the buffers drain row by row, 8 beats from
each buffer per row.

Configuration ring and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring runs from ``ring_din`` through the top's node, ``u_part_sw``,
``u_part_nw``, ``u_part_ne`` and ``u_part_se`` and back through the top to
``ring_dout``. Each node registers and forwards every byte. One BIST engine
per partition covers its eight macros, and one at the top covers both frame
buffers. The top's engine waits for the last beat of any frame in progress
and holds markers at the router until its run ends.

Memories and word layout
------------------------

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Size
     - Use
   * - ``fakeregfile_128x64`` (masked 1R1W, 128 x 64 bits)
     - 8 per partition
     - 8.36 x 33.6 um
     - timestamp store
   * - ``fakeram_256x128`` (single port, 256 x 128 bits)
     - 2 at the top
     - 16.72 x 84 um
     - frame buffers 0 and 1

.. list-table:: Timestamp store addressing (local coordinates lx, ly)
   :header-rows: 1

   * - Quantity
     - Value
   * - word
     - ``w = ly * 32 + lx / 2``, 0 to 1,023
   * - macro
     - ``w mod 8``
   * - macro row
     - ``w / 8``
   * - lane within the word
     - ``2 * (lx mod 2) + polarity``
   * - lane bits
     - ``[16 * lane + 15 : 16 * lane]``

A raster sweep visits the eight macros in turn, so at 8 lanes two macros are
read in the same cycle. Every write is one 16-bit value replicated to all four
lanes, with a mask of the lanes it writes. Each macro therefore sees about 36
distinct input nets (two 7-bit addresses, 16 data bits, 4 lane masks, enables
and clock), which keeps the hold buffers for its 50 ps input hold small.
Frame buffer word ``(ly * 8) + b`` holds beat ``b`` of local row ``ly`` of its
south partition.

The kit's models of these macros have the wrong ports or OR their writes, so
the project has its own behavioural models, with read-during-write returning
the old word. The macros have typical timing views only, so every timing
figure that involves them is an estimate and carries a 10% derate. Each macro
sits behind a wrapper that holds its enables off in shift, gives capture a
defined bypass value and multiplexes its BIST engine in. The macro clock pins
hang on the register tree slightly ahead of the registers that drive them, so
their 50 ps input hold is met by skew before any hold buffer is added.

Decay arithmetic
----------------

The exact computation is in the section Decay value of the interface. Each
lane multiplies the 16-bit age by the 16-bit ``TAU`` setting ``k`` and keeps
24 bits, with a flag when the product reaches 2^24. Bits 23:20 of the product
select one of 16 table segments, and bits 19:12 are the fraction ``f``. An
8 x 8 multiplier forms ``slope * f``, and the byte is ``base`` less the upper
8 bits of that product, clamped at 0.

With the defaults (``k`` = 1,024) a segment spans 1,024 ticks and the time
constant is ``tau = 2^21 / k`` = 2,048 ticks. An exponential table reaches 0
(below half a count) at ``tau * ln 510``, about 6.23 tau. Because the table
must read 0 from ``REWRITE_AGE`` on, ``tau`` is at most 16,384 / 6.23, about
2,630 ticks, at the default ``REWRITE_AGE``. A larger ``tau`` needs a larger
``REWRITE_AGE``, and with it a larger ``RETIRE_AGE`` and a shorter maximum
marker interval.

Frame time
----------

A frame is the north half streamed during the sweep and the south half drained
from the frame buffers after it. A partition sweeps 1,024 words in
``4096 / L`` cycles, and the drain sends 512 beats at one per cycle, so the
ideal frame is ``4096 / L + 512`` cycles. The interface allows 32 cycles above
it, and every register from the marker's acceptance to the last beat counts.

.. list-table:: Frame latency plan
   :header-rows: 1

   * - Step
     - Cycles
   * - marker through skid buffer, router and input register to the first read
     - 4
   * - read data register
     - 1
   * - decay lanes
     - 3
   * - partition output register and spine
     - 2
   * - top receive FIFO and packing
     - 2
   * - frame buffer read and output register
     - 2
   * - last east row-half (8 lanes only)
     - 8

.. list-table:: Frame time
   :header-rows: 1

   * - ``L``
     - Ideal (cycles)
     - Planned
     - Limit
   * - 2
     - 2,560
     - 2,574
     - 2,592
   * - 4
     - 1,536
     - 1,550
     - 1,568
   * - 8
     - 1,024
     - 1,046
     - 1,056

At 8 lanes the sweep fills the frame port exactly, so the east half of the last
north row leaves 8 cycles after the west half. At 2 and 4 lanes the port has
room during the sweep and that wait is hidden. The workload run of the
testbench prints ``FIGURE frame_cycles N``, counted from the cycle in which a
marker is accepted to the cycle in which ``frm_last`` is sent with
``frm_ready`` held high, and ``FIGURE lanes N``. It offers each marker only
after the previous frame's last beat. For the power window it also prints
``FIGURE sweep_start_ns`` and ``FIGURE sweep_end_ns``, 4 cycles after the
marker of its second loaded frame is accepted and ``4096 / L`` cycles after
that, and ``FIGURE sweep_event_rate``, the events accepted per cycle between
the two (see Power).

Test
----

Every flop is a scan flop, and every clock gate is an ICG whose test enable is
``test_mode``. There are 40 chains. Each partition holds ten equal segments.
Chain ``i`` enters at ``scan_in[i]`` through a latch that is open while
``scan_clk`` is low, runs through one fortieth of the top's flops and one
partition segment, and leaves through a top register and a scan-out flop to
``scan_out[i]``. The chains are then equal to within a few flops. The
scan-out flop is an SDFHx1 beside the pin whose D and SI both take the chain,
clocked by group G0, so it shifts in capture as well and ``scan_out`` settles
within the t0 tree's latency of the ``scan_clk`` edge.

The RTL has no chains. In it, each partition's ``scan_in`` takes the tile's
``scan_in`` bits of its ten chains through an AND gate with ``scan_en``, so
that a partition's netlist under the tile's RTL shifts fresh bits in shift
and sees zeros elsewhere. The scan stitch moves each of these pins onto a
gate of its own that takes the chain from the top's share, and removes the
RTL's gate; outside shift both give zeros, which is what equivalence
compares.

In shift the five groups shift on taps t0 to t4 of a delay line of four equal
steps ``D`` at the top (``tsa_delay_cell``, built from HB4xp67 cells). Group G0
shifts first and G4 last. A chain that passes from an earlier group into a
later one passes a lockup latch (DLLx1, ``tsa_lockup_latch``) clocked by the
earlier group's clock. These are top-level cells, because the partitions are
identical and only some of them shift before the top.

.. list-table:: Lockup latches at the top
   :header-rows: 1

   * - Chains
     - Crossing
     - Latch clock
   * - 0 to 9
     - ``u_part_sw`` (G1) to top (G2)
     - t1
   * - 10 to 19
     - ``u_part_nw`` (G0) to top (G2)
     - t0
   * - 20 to 29
     - top (G2) to ``u_part_ne`` (G3)
     - t2
   * - 30 to 39
     - top (G2) to ``u_part_se`` (G4)
     - t2

A crossing from a later group into an earlier one needs no latch, because the
data leaves after the earlier group's edge and has the rest of the period.

Capture uses tap t0 in every group, so the functional paths between the levels
and the ports carry no offset, and the port hold in capture costs no delay on
the event port. The latch at ``scan_in`` holds the pin's value from the rising
edge of ``scan_clk`` through the first half of the period. The latches hang on
one buffer at the ``scan_clk`` pin, apart from the delay line, so they close
within that buffer's tree latency of the pin edge, and the hold repair pads
each ``scan_in`` path until a change 0 ns after the edge holds at FF. A chain's
first flop (G0, G1 or G2) captures at most 2D and its tree latency after the
edge, which at SS falls past the latch's opening at half the period, so the
hold repair also pads the latch-to-first-flop paths of the chains that start
at the top.

In capture ``scan_en`` also counts from the ``scan_clk`` pin and may change
0 ns after the edge, which reaches the registers only through tap t0 and the
trees. The tile therefore delays ``scan_en`` at its root by a chain of delay
cells, added after the clock tree until capture holds at FF with a margin of
30 ps, so that thousands of scan-enable pins need no hold buffers of their
own.

Shift times the SI pin of every scan flop for setup and hold across the
stagger. The scan flops' D pins are left out of shift by a false path: with
``scan_en`` at 1 a scan flop's next state does not depend on D, but ASAP7's
scan flop checks D without condition beside its checks under ``!SE``, and a D
path between staggered groups would otherwise take up to 2D of hold buffers
for data that is never loaded. The timer's setting that drops unconditioned
check arcs is not used for this, because in OpenSTA it also drops every SI
check of these cells, which left shift timing without a single SI path.

In shift and capture one tap reaches a partition's ``core_clk`` and
``ring_clk`` pins through two trees of the top, and registers of the
partition's two trees exchange data (the ring's synchronizers, BIST status,
the drop count and the chains). The tile's clock tree step levels each
partition's two pins to within 8 ps behind their multiplexers, and the
partition's layout repairs its paths between the two trees for 35 ps of
difference either way round (0 to 35 ps of source latency on each pin in the
test modes, in the layout stages only; the partition's sign-off constraints
do not carry it). The allowance was 15 ps until run R024, whose flat timing
read hold -8.6 ps at FF on five such paths in the east partitions, the pins
coming about 33 ps apart with the derates on both pin paths. At 35 ps the
repair leaves hold -11.3 ps against the allowance itself in the partition's
own report, which the real pins never reach, and flat timing passes (runs
R025 and R026). Flat timing of the routed tile judges the two levels together in all
four modes.

Stagger step
~~~~~~~~~~~~

Two adjacent groups are at least 400 ps apart when the earliest register
edge of the later group follows the latest edge of the earlier one by that
much, at SS and FF, with 5% OCV. Both edges come down the delay line to tap
k of the earlier group, so the stagger script gives back the derates' spread
at that tap, as common path pessimism removal does: those cells carry both
edges, and no silicon variation can set one edge early and the other late on
them. The script also prints each distance without that credit.

The distance is the step less the derates on the step's own cells and on both
groups' trees, less each group's spread. A partition group's spread is its
pins' arrival plus its own latency, 93 to 139 ps at FF from its view. The
top's group G2 has about 5,900 registers. The clock tree step therefore levels
the five groups behind their multiplexers, a partition's own latency
included, and gives a group that comes out early buffers behind both of its
multiplexers. Leveled, the four distances at FF still averaged 398 ps at
twelve cells a step, so no further leveling could reach 400 ps, and the step
is thirteen cells.

.. list-table:: Derivation of D
   :header-rows: 1

   * - Rule
     - Fast corner
     - Slow corner
   * - adjacent shift edges at least 400 ps apart with 5% OCV, after the
       derates on the step and the trees and each group's spread
     - D of about 550 ps
     - D = 2.07 x 550 = about 1.14 ns
   * - each chain's first flop within 2D of the scan_in latch's edge, 2D
       under half the period
     - 1.1 ns
     - 2.4 ns < 2.5 ns
   * - last tap falls before the second half of the next period, 4D plus half
       a period under 7.5 ns
     -
     - 4.9 + 2.5 = 7.4 ns < 7.5 ns

HB4xp67 is about 2.07 times slower at SS than at FF, so the step is set at FF
and checked at SS. It is thirteen cells. The stagger script measures the edges
on the routed tile at both corners, and its figures are in the runs.

``scan_en`` may change only in the second half of a ``scan_clk`` period
without a pulse, and the following period must have no pulse either. In the
second half every tap is low (4D plus half a period is under 7.5 ns). The
extra empty period covers a ``scan_en`` that settles as late as 9.8 ns into
the period, after the point that sign-off checks, so that no group
multiplexer switches near the next edge of t0. The netlist scan simulation
applies ``scan_en`` this way.

Floorplan
---------

The tile is about 330 x 190 um. The four partitions stand in a 2x2 array with a
horizontal channel (the spine) and a vertical channel between them, each 10 um
wide. Channels hold routing, repeaters and clock buffers only.

.. list-table:: Tile plan (x from the west edge, y from the south edge)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west strip
     - 0 to 20
     - 0 to 190
     - event port registers, skid buffer, router, ``core_clk`` entry
   * - south strip
     - 20 to 290
     - 0 to 20
     - ring head and tail, test clock generator, scan port registers and
       latches, reset synchronizers
   * - south partitions
     - 20 to 150, 160 to 290
     - 20 to 100
     - ``u_part_sw``, ``u_part_se``, placed R0
   * - spine
     - 20 to 290
     - 100 to 110
     - event and frame bundles, repeaters
   * - vertical channel
     - 150 to 160
     - 20 to 100, 110 to 190
     - ring, scan and reset nets of the east partitions, clock buffers
   * - north partitions
     - 20 to 150, 160 to 290
     - 110 to 190
     - ``u_part_nw``, ``u_part_ne``, placed MX
   * - east strip
     - 290 to 330
     - 0 to 190
     - frame buffers, reorder FIFOs, packing, frame port registers

Events flow east along the spine from the router, and frame bytes flow east
along the spine to the assembly. The event port lies on the west edge, the
frame port on the east edge, and the ring and test pins on the south edge.

Partition
~~~~~~~~~

The partition area follows from 53% utilization of cells and macros. The
average cell area is an estimate of 0.15 um^2, taken from a mix of about one
scan flop (SDFHx1, 0.36 um^2) in five cells and simple gates around 0.09 um^2.

.. list-table:: Partition area (estimate)
   :header-rows: 1

   * - Item
     - Area
   * - 22,000 cells at 0.15 um^2
     - 3,300 um^2
   * - 8 macros at 8.36 x 33.6 um
     - 2,247 um^2
   * - total at 53%
     - 5,547 / 0.53 = 10,470 um^2
   * - chosen rectangle, 130 x 80 um (1.63:1)
     - 10,400 um^2, 53.3%

The outline was fixed at RTL freeze, with a core of 130.464 x 82.080 um and a
die of 132.624 x 84.240 um (11,172.25 um^2), and the tile is floorplanned
around it. Later RTL changes the utilization instead: release 1.3's cells,
taps and macros fill 53.3% of the core. The floorplan stops above 55.4% of
cells and macros, which with the taps would pass the floorplan check's 56%.

All signal pins lie on the long edge that faces the spine. The south partitions
are placed R0 and the north ones MX, so every pin edge faces the spine. A
partition has 2 clocks, 2 resets, 2 ``part_id`` pins, 32 event pins (valid, 30
data, credit), ``8L + 3`` pixel pins, 16 ring pins, 2 test controls and 20
scan pins, which is 111 at 4 lanes and 143 at 8. At one pin per 8 tracks of M5
(0.384 um) the 130 um edge has 338 slots, so the pins use 33% of it at 4 lanes
and 42% at 8.

The eight macros form one row along the outer long edge, as four back-to-back
pairs. Each macro has all its signal pins on M4 along one long side, so the
two macros of a pair abut on their other long sides and turn their pins
outward. The four pairs take 66.9 um of the 130 um, and the
remaining 63.1 um form five pin channels of about 12.6 um (three between pairs
and one at each end). Each channel holds the input and output registers of
the macros that face it. The macro row with its halo is about 35 um deep,
which leaves about 45 um by 130 um for the logic. The ordering unit sits by
the pins, and the sweep and decay lanes lie between it and the macros.
Partitions route signals on M1 to M6.

Spine
~~~~~

The widest bundle crosses the spine at the vertical channel, where the west
partitions' pixel bundles and the east partitions' event bundles both pass
east. That is ``2 x (8L + 3) + 2 x 32`` signals, 134 at 4 lanes and 198 at 8.
The 10 um spine has 208 M4 tracks and 156 M6 tracks. Keeping a fifth of M6 for
supply straps leaves about 330 tracks, so the bundle uses 41% at 4 lanes and
60% at 8. The top routes on M1 to M7, and
M8 and M9 carry power only.

Power
-----

The partition grid has M1 and M2 rails along the rows and M5 and M6 straps,
with its supply pins on M6. The top adds M7 straps of 0.544 um, each net every
2.7 um, then M8 and M9 straps of 2 um (the most M8 allows), each net every
6 um, and is fed from bumps on M9. The bumps form one 50 um array over the
whole tile, with VDD and VSS alternating in a checkerboard, so each rail has
one bump per 5,000 um^2. Over 330 x 190 um that is 7 x 4 sites, 14 for each
rail. Sign-off models each bump as source points on the M9 straps under its
16 um pad, every 1.6 um along the pad.

The four partitions draw most of the tile's current through the top's grid:
each partition's own run gives about 67 mW at the workload, against about
21 mW for the top, so the top's grid carries about 290 mW. With M7 every
10.8 um, M8 and M9 of 1.6 um every 8 um and one feed point under each strap,
the top's drop read 8.0%; feeding the pads along their length brought it to
4.6%, and the denser M7 with the wider M8 and M9 to 1.67% in an IR-only trial
of the same routed tile.

Static drop scales with load, so the 3% allowed at 1.25 times the workload is
3 / 1.25 = 2.4% at the workload. The drops of the two levels add, so the
partition gets 0.4% and the top 2.0%. At the SS supply of 0.63 V these are
2.5 mV and 12.6 mV.

The ir check runs the workload at SS over the sweep cycles only. The power
table of each level's sign-off configuration gives ``sweep_start_ns`` and
``sweep_end_ns`` as its ``from_ns`` and ``to_ns``, so the window comes from
the FIGURE lines of the workload run itself. The workload offers an event in
every cycle, and none of them needs deferral. Most are not newer than
``Tref`` and at most 40,000 ticks older, so none is retired in the next three
sweeps. About 3% are newer, and these go only to words that the sweep read at
least 32 cycles earlier. The run fails unless an event is accepted in every
cycle of the window and the reference model defers none of them. It prints
the rate as ``FIGURE sweep_event_rate``, which is 1.000 at 8 lanes (511 events
in the 511 cycles from 2,805 ns to 3,270 ns). Each macro
counts 3.0 mW (1R1W) or 4.0 mW (frame buffer) in the cycles in which it is
enabled and 0.1 mW in the rest. The sweep interleaves words across the macros,
so every macro of a kind has the same share, and one ``power.macro_mw``
figure per kind serves. At 8 lanes the sweep reads two words a cycle, which
lie in two of the eight register files, so each register file is read in one
cycle of four. In general the read share is ``L / 32``.

.. list-table:: Macro power over the sweep cycles at 8 lanes
   :header-rows: 1

   * - Macro
     - Accesses per sweep cycle
     - Enabled share, bound
     - Enabled share, workload run
     - Power each
   * - ``fakeregfile_128x64``
     - reads 2/8, retire writes at most as many, event writes 1/32 (one
       event a cycle over 32 register files)
     - 17/32 (0.53)
     - 0.27, at most 0.28 (reads 0.25, writes 0.03)
     - 3.0 x 17/32 + 0.1 x 15/32 = 1.64 mW
   * - ``fakeram_256x128``
     - writes 1/2 (its south partition's 8 bytes a cycle fill a 16-byte
       beat every second cycle)
     - 1/2
     - 0.49, at most 0.50
     - 4.0 x 1/2 + 0.1 x 1/2 = 2.05 mW

The workload column counts every enabled cycle of each macro in the three
sweeps of the workload run on the RTL. It has almost no retire writes,
because its priming sweep leaves every age at ``REWRITE_AGE`` and three
markers 3,000 ticks apart take none to ``RETIRE_AGE``. The configurations
therefore take the retire writes at their bound, as in a priming sweep in
which every word is rewritten, and use the bound figures of the last column.
At 4 lanes the bound is 9/32, or 0.92 mW. The drain after the sweep reads each
frame buffer in half of its 512 cycles as well, but it lies outside the
window.

Sign-off's power check adds these figures to the power that each stand-in
macro's own Liberty view states, and that view charges the macro's clock pins
in every ``core_clk`` cycle: about 5.9 mW a register file and 3.0 mW a frame
buffer. Sign-off's figures (66.57 mW a partition, 287.3 mW the tile)
therefore hold about 200 mW that the macro model of the requirements does not
count. The IR drop is judged at sign-off's figures, as a conservative load.
The tile's power estimate under the macro model above is sign-off's total less
the stand-ins' own Liberty power, which ``make power-model`` computes from
sign-off's power table: 18.18 mW a partition and 87.51 mW the tile of release
1.1 (run R021).

The shift load is checked by the project's own script at the same 1.25 scale
against the same shares. Every scan flop toggles in every ``scan_clk`` cycle,
the clock tree toggles with it, and every macro is idle at 0.1 mW, because
the wrappers hold the enables off in shift. The top draws each partition's
own shift power through the partition's supply pins.

Budgets and checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Where it is judged
   * - 909 ps, 10 ns and 5 ns periods, uncertainty 27 ps setup and 8 ps hold,
       5% OCV
     - locked limits, both levels
   * - event 590 ps, frame 410 ps, ring 5 ns (func, bist), every pin 2.5 ns
       (shift, capture)
     - locked limits, tile
   * - cells at most twice the estimate
     - locked limits, both levels
   * - signal layers (M6 partition, M7 tile), IR drop 0.4% and 2.0% at the
       workload
     - locked limits; sign-off ir with the workload window set to the sweep
   * - frame time within 32 cycles of ``4096 / L + 512``
     - locked goal ``frame_overhead_cycles`` from ``+test=workload``
   * - adjacent shift edges at least 400 ps apart at SS and FF
     - stagger script on the routed tile
   * - ``scan_in``, ``scan_out`` and, in capture, ``scan_en`` within 2.5 ns
       of the ``scan_clk`` pin
     - sign-off timing in shift and capture, netlist scan simulation with
       ``scan_in`` changing 0.1 and 2.4 ns after the edge at SS and FF
   * - hold buffers under 8% (partition) and 10% (top) of cell area
     - project script
   * - SLVT at most 32% of cells per level
     - project script
   * - chain lengths within 10%
     - project script
   * - utilization 53%, aspect, channel widths, pin sides, macro orientation,
       routing layers
     - floorplan script in CI
   * - flat timing across the hierarchy, shift IR
     - project scripts
   * - event reach in 7 cycles
     - testbench assertion
   * - ordering rules
     - ``make model`` and ``+test=ordering``
   * - every register within 20 um of a spare group, groups whole within
       5 um, spare inputs tied, spare outputs free
     - spare coverage script on both final levels
   * - cells added, removed and moved, nets rerouted, die area of the spare
       stages
     - goals of the spare configurations, derived in the section Spare
       groups

Mutants
-------

Sign-off draws mutants over the RTL of each level and runs every testbench
run on each. The whole sign-off runs R008 (partition) and R009 (tile) left the
six survivors below. Two of them led to new checks in the testbench. The other
four change nothing that the ports can show, for the reasons given. Each new
check was seen to catch its mutant in a copy of the RTL changed by hand, and
every run passes on copies with each of the other four.

.. list-table:: Survivors of R008 and R009
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Change
     - Outcome
   * - partition 5 (all)
     - read slot 1's compare for macro 3 stuck at 1 (``tsa_store``)
     - Equivalent. Macro 3 is read at every launch of the sweep, at the row of
       the pair being launched. The read that a pair in macro 3 needs still
       happens in its own cycle with the same row, and the read data register
       takes a macro's output only in the cycle after that macro's own read,
       so the extra reads reach no register.
   * - partition 13 (all)
     - the update toggle enters its core-domain synchronizer inverted
       (``tsa_part_regs``)
     - Equivalent. Every toggle still gives exactly one load of the core
       settings. The mutant adds one load within three ``core_clk`` cycles of
       the ring reset's end in the core domain, when the ring words still hold
       the defaults that the core copies were reset to. No ring write can take
       effect that early, because a packet's last byte reaches its node at
       least 3 ``ring_clk`` cycles after the node leaves reset.
   * - partition 20 (all)
     - deferral entry 14 drops its wait on entry 8 (``tsa_deferral``)
     - Equivalent in every stored value. A release takes the lowest-numbered
       eligible entry, and entry 8, older and for the same word, waits only on
       entries that entry 14 also waits on, so it leaves first. In the cycle
       after entry 8 is cancelled, whose column clears a cycle late, entry 14
       may leave a cycle early. It then holds another lane of the word,
       because a cancel removes every entry of its pixel, and the interface
       leaves the cycle of a release free.
   * - partition 102 (control)
     - BIST stops issuing at its first read step (``tsa_bist_regfile``)
     - Caught. The run ends after the w0 element and one read, in about 130
       cycles, and reports no failure. ``+test=bist`` and ``+test=prime`` now
       fail when a partition reads done sooner than 640 ``core_clk`` cycles
       after its request. March C- reads each of the 128 words five times
       through one read port, so no run can be shorter.
   * - tile 14 (all)
     - bit 2 of the output FIFO's write pointer in ``u_part_se`` stuck at 1
       (``tsa_px_out``)
     - Equivalent in the tile. The top takes every transfer of a south
       partition as it arrives, and its credit is back in use five cycles
       after the send, so at most five of the eight credits are out and a
       south partition never writes its output FIFO. A probe in a copy of the
       RTL saw no write in any run.
   * - tile 92 (control)
     - read slot 1's compare for macro 5 of ``u_part_se`` inverted
       (``tsa_store``)
     - Caught. Macro 5 is read at the launch before its own, with the same
       row, so an event written at the edge just before the read is lost.
       ``+test=ordering`` now has a frame with one event for every macro of
       every partition, classified 1, 2 and 3 cycles before its word's read,
       which the read takes from the write register, the write edge and the
       array. The third kind shows the loss.

With these checks, the lock, design, bench, coverage and mutants checks of
sign-off pass at both levels. The partition catches 90% of the mutants drawn
over all modules (27 of 30, with partition 5, 13 and 20 left) and 100% of
those in control logic (20 of 20, from 95%). The tile catches 96.7% (29 of 30,
with tile 14 left) and 100% (20 of 20, from 95%), or 96.7% and 90% by the
eleven runs of the testbench alone, without the BIST fault-injection run.
Coverage stays at 100% of lines and branches at both levels.

Protocol models
---------------

The ordering rules were model-checked in Murphi before the RTL. Two models
check that each frame shows exactly the events its ``Tref`` admits, that the
last event to arrive for a lane is the one stored, that no event is lost and
that nothing deadlocks. ``make model`` runs ``model/run_models.sh``, which
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs
it with 4 threads and a limit of five minutes. The times below include
generating and compiling, on a shared machine. A model that fails, or does not
finish, fails the run. The script then seeds five known faults into copies of
the models and fails unless each is found.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Covers
     - States
     - Time
   * - ``ordering_messages.m``
     - events, markers, sweep progress, deferral, cancel, release, retire
       writes, priming after reset and BIST, with the router holding markers
     - 2,964,529
     - 54 s
   * - ``ordering_pipeline.m``
     - the partition cycle by cycle: input register, write register, write
       edge, read with forwarding, retire decision and write with priority on
       the port, releases, frame stalls
     - 4,531,677
     - 188 s

.. list-table:: Seeded faults, each found
   :header-rows: 1

   * - Fault
     - Model
     - Found as
   * - an event with an entry for its word is deferred whatever its timestamp
     - both
     - frame shows the wrong timestamp
   * - the newer band is retired
     - messages
     - last event not stored
   * - reads are forwarded from the write edge only
     - pipeline
     - frame shows the wrong timestamp
   * - an event write takes the port ahead of a retire write
     - pipeline
     - last event not stored

Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~

Time is kept as ages (``Tref - ts``) without wrapping, at a small scale with
the same structure as the real one. A marker adds its step to every stored
age. The checker reports an error when a stored age would pass into the newer
band, which is exactly where the modulo arithmetic of the store would alias.

.. list-table:: Model scale
   :header-rows: 1

   * - Quantity
     - Tile
     - Message model
     - Pipeline model
   * - newer band
     - 4,096
     - 1
     - 1
   * - first aliasing age
     - 61,440
     - 4
     - 3
   * - ``RETIRE_AGE``
     - 49,152
     - 2
     - 2
   * - ``REWRITE_AGE``
     - 16,384
     - 1
     - 1
   * - marker steps
     - up to 12,288
     - 1, 2
     - 1
   * - oldest event after the last marker
     - ``RETIRE_AGE - 1`` (see What the models found)
     - 1
     - 1
   * - words, lanes, deferral entries
     - 1,024, 4, 16
     - 2, 2, 2
     - 2, 2, 2

The sensor sends events at most one newer band after the last marker while
that marker's frame runs, and up to the next marker's step plus one band after
it between frames. An event of the second kind is not in the newer band of
the current ``Tref`` and is written at once, as in the tile.

The reference that the models check against is computed from the interface's
rules alone, never from the unit's own decisions. A first version that took
the retire decision from the unit could not see the faults in the table above.

Other decisions:

* Both words of the pipeline model lie in one macro, so that a retire write and
  an event meet on its single write port.
* The word read in a cycle counts as swept for the event classified in that
  cycle, so the interface's free order for that case is resolved one way.
* An event is classified in the cycle it leaves the input register.
* Releases leave oldest first and take the write register ahead of a new event.
  The message model lets entries for different words leave in any order.
* The frame ends when the last read's retire decision is made. The router then
  accepts the next marker.
* Whether the sweep reads in a cycle is left free, which covers every stall of
  ``frm_ready`` and every lane count.
* The two lanes are a scalarset in the pipeline model, so symmetric states are
  counted once.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models cover one partition. The message model makes each read and write
one step and has an input queue one word deep, because a deeper queue adds
states without new orders at the partition. The pipeline model did not finish
in five minutes with marker steps of 1 and 2 or with a liveness property, so
it has a single marker step and checks deadlock as a state that no cycle
changes. It also leaves BIST runs to the message model. That check is complete in this model, because
every part other than the input register changes only finitely often while
an event waits there, so a wait without end ends in such a state. The message
model checks that the partition can always drain (a liveness property) and
covers BIST. Neither model has the spine repeater, the credit loop or the
decay arithmetic, which ``+test=ordering``, ``+test=stalls`` and
``+test=decay`` cover.

What the models found
~~~~~~~~~~~~~~~~~~~~~

With the fixes of the design review in place, both models pass. The message
model also found a gap in the conditions of use when its sensor was allowed
one tick older events than the table above. An event whose age is
``RETIRE_AGE`` or more, written after the sweep has read its word, is not
retired in that sweep. If the next marker then comes the full
``61440 - RETIRE_AGE`` ticks later, the age passes 61,439 and reads as newer
than ``Tref``. In the tile this is a pixel that reads 255 instead of 0. Nothing
in the RTL can tell such an event from one for the next window, so the fix is
a condition of use: no event is 61,440 ticks or more older than the ``Tref``
of the marker that follows it.

The counterexample became a case of ``+test=ordering``. After a marker with
``Tref = T``, once the sweep has passed pixel (0, 0), the case sends an event
for it with timestamp ``T - 49151`` (the oldest allowed with the default ages
and a marker interval of 12,288), and then a marker with ``Tref = T + 12288``.
That frame must show 0 for the pixel, and the sweep must retire it, so that the
following frame also shows 0.

RTL freeze
----------

The RTL was frozen at commit ``f1b0b9e``, after the first whole sign-off runs
of both levels and with coverage at 100% of lines and branches. From then on an
RTL change needs a reason from a sign-off report, a review or a failing test,
and its commit names it.

Two changes followed, each for the reason its commit names:

* ``8d24c38``: thirteen delay cells a stagger step, from the stagger report
  of the leveled clock tree (365 to 412 ps between adjacent groups at FF, 398
  ps on average, against 400 ps at twelve cells).
* ``25e316c``: each partition's ``scan_in`` gated with ``scan_en`` from the
  tile's ``scan_in`` bits in place of a tie to 0, from the failing shift-mode
  ring test on the partition's netlist under the tile's RTL.
* ``00bc66b``: the patches of tile selection (release 1.1) and of the drop
  counts folded into the sources, for the new layout of release 1.3.
* ``4a787f8``: the sweep's expiry rule, from failing cases of a settings
  write and a ring reset that raise ``REWRITE_AGE`` (``+test=rewrite``).
* ``5aa2311``: the expiry bound of the previous sweep taken as its
  ``REWRITE_AGE`` plus the step between the two ``Tref`` values, from
  failing cases D and E of ``+test=rewrite``, in which events newer than the
  previous marker read 0 after ``REWRITE_AGE`` rose.
* ``9e38790``, ``2d31a84`` and ``1135e1a``: each engine's state crossed as a
  code that changes one bit per ``core_clk`` edge, also through a core
  reset, from ``BIST_STATUS`` reads between the documented states
  (``+test=bistphase``) and the assertion on the crossing code.
* ``47e3644``: the store-valid flag three ``core_clk`` cycles late into its
  synchronizer, from the assertion on bit 15 against the Gray count
  (``+test=dropmark``).

Tile selection
--------------

Tile selection lets the chip reach one tile on a ring of several tiles. It
adds the registers ``TILE`` and ``SELECT`` to node 4, as given in the section
Tiles on one ring of the interface.

The change lies in ``tsa_top_regs``, the ring head, node 4 and tail in the
south strip. Node 4 holds the tile's number and selection, takes ``TILE`` and
``SELECT`` writes in every tile, and passes its reads and drops ``BIST_CTRL``
writes while the tile is not selected. The head keeps a copy of each byte
that node 4 was given, aligned with the node's output, and frames packets
from it. While the tile is not selected it renames headers for nodes 0 to 3
and 7, and in every tile it renames headers for node 5, to node 5 with the
original node in bits 2:0. No partition answers node 5, so the partitions
forward such a packet. Headers for node 4 are never renamed, because the head
cannot tell a ``SELECT`` write from a ``BIST_CTRL`` write before the address
byte. Node 4 decides those packets itself. The head also sends byte 3 of a
``TILE`` write plus one. The tail frames the returning bytes as the nodes do
and rewrites only headers for node 5, putting the node back and clearing
bits 2:0. Both rewrites sit between existing registers, so the latency stays
11 ``ring_clk`` cycles. The head's multiplexer now drives the ``ring_din``
pins of ``u_part_sw``, which adds a few gates to the path from the top's
registers to the partition's input register, in a 10 ns period.

The registers are scan flops on the ``ring_clk`` tree of group G2, and the
layout stitches them into the chains with every other flop. The three-tile
bench ``tsa_ring_tb`` puts three tiles on one ring and compares every byte on
each tile's ``ring_dout`` with the reference model's chain of tiles, and the
tile bench's ``+test=select`` checks everything that a single tile shows of
``TILE`` and ``SELECT``.

Spare groups
------------

Groups of unused cells sit on both levels, near the logic that a late fix is
most likely to touch, so that such a fix costs metal masks only. A stage on
each level's routed layout places them before fill (``flow/spare/``), with
every cell of the layout locked, and routes only their nets. The tile's stage
takes the spare partition's views, and the same placement serves all four
partition instances.

Cells of a group
~~~~~~~~~~~~~~~~

Every group holds the same 16 cells. The design's synthesis and placement bar
the kit's ``xp`` sizes, so the group takes the smallest sizes that the design
itself uses.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 30 40 10 20

   * - Kind
     - Cell
     - Count
     - Row length (um)
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 2.700
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 4
     - 0.864
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 0.540
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.648
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.648
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.540
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.540
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 0.594
   * - tie-low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.162
   * - group
     -
     - 16
     - 7.236, or 1.954 um^2

Every data, scan and enable input of a group is tied low through the group's
own tie cell, and every output is left open, so a spare draws leakage only.
The clock pin of each spare flop is connected to the clock leaf of the nearest
register of its level that sits on an ungated leaf. That is a ``core_clk``
leaf in most places and a ``ring_clk`` leaf beside the ring logic. A tied
clock pin would make the flop an unclocked register, which the constrained
check fails in every mode, and a later fix then needs no clock connection.
The top's scan-in latches and scan-out flops are clocked apart from the mean
arrival on purpose, so no spare flop hangs on their leaves. The spare flops
are on no scan chain. A fix that puts one to use stitches it into a chain by
metal, next to a flop of the same leaf.

Count and placement
~~~~~~~~~~~~~~~~~~~

The count of each level starts from 1% of its standard-cell area in the
routed database that the stage starts from, taps left out. Groups are then
placed in two passes by ``scripts/spare_place.py``. The first pass covers the
registers: it takes, each time, the candidate centre on a 2 um grid that
reaches the most registers still more than 20 um from every group, until
every register is within 20 um of one. The second pass places one more group
beside each unit of the logic that a fix is most likely to touch, and then
more in those units up to the count. A level therefore gets the larger of the
1% count and the covering groups plus one group per named unit.

.. list-table:: Spare groups of each level
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - standard-cell area of the start
     - 3,820.8 um^2
     - 4,837.7 um^2
   * - 1% of it, in groups of 1.954 um^2
     - 19.6, so 20
     - 24.8, so 25
   * - groups that cover every register
     - 16
     - 26
   * - named units
     - ordering unit, store write path
     - router, ring head and tail, node 4, frame control
   * - groups
     - 20
     - 30
   * - spare cells
     - 320
     - 480
   * - spare area, share of the cell area
     - 39.1 um^2, 1.02%
     - 58.6 um^2, 1.21%

The same placement serves all four partition instances. The top's count is
above 1% because its registers lie in three strips around the partitions, so
covering them takes more groups than its area does.

Groups never go in the channels (the spine, the vertical channel and the gap
west of the frame buffers, each with the partitions' halos), in a macro halo,
or in the fence of the test clock generator. The channels hold 49 registers
of the top: the 40 lockup latches at the partitions' scan outputs and 9
flops that the placer put in the channels, 3 bits of the north ordering
count ``count_q`` and 6 of the north receive FIFO and data registers. They cannot
have a group within 20 um, so the placement and the coverage check list them
and do not judge them. A fix to one of them would reach the nearest group
over a longer metal route.

A group's cells need not touch. Each may sit on any free site whose centre is
within 5 um of the group's centre, which is the mean of its cells' centres.
Where a group finds no such site, the stage may move unchanged logic cells by
at most 2 um along their row to open one. Registers, clock cells and cells on
a clock net never move. Each moved cell would be listed in the placement
report and under the placement ``except`` of the level's sign-off. Every
group finds free sites within 5 um, so no cell moves.

Bounds of the stages
~~~~~~~~~~~~~~~~~~~~

The stages add the placed groups and route only the nets that the groups
create or change: one tie net per group, and each clock leaf that gains a
spare flop. Every other net keeps its wires, but the router may shift
neighbouring wires to clear a spacing fault next to a new wire. The goals of
each level's sign-off are derived from the placement report, not measured.

.. list-table:: Goals of the spare stages
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Derivation
   * - ``cells_added``
     - 320 to 340
     - 480 to 500
     - 16 cells a group, and at most 20 repair cells for a path that the
       spares' wires would push past its limit
   * - ``cells_removed``
     - 0
     - 0
     - the stage removes nothing
   * - ``cells_moved``
     - 0
     - 0
     - the moves that the placement report lists, none
   * - ``nets_rerouted``
     - at most 129
     - at most 183
     - three for each new or changed net: 20 tie nets and 23 leaves in the
       partition's placement of R026, whose bound the partition keeps, and
       30 tie nets and 31 leaves at the top, each with up to two neighbours
       shifted. The partition's placement of R027 has 21 leaves, which
       would give 123
   * - ``die_area_um2``
     - 11,172.24576
     - 66,644.36352
     - the die of the layout without spares, to the square nanometre

The utilization of the partition is judged at floorplan, before the spares.
Over the routed partition the placed cells and macros fill 57.20% of the
core without spares and 57.56% with them, and these figures are reported for
information only.

Drop counts and revision
------------------------

The interface gives the behaviour in its section Drop counts and revision.
Each partition counts dropped events in ``tsa_part_regs``: a binary count
with its Gray copy, held at 255 by an AND of all eight bits on the increment,
and cleared by a core reset and by the BIST start that the ordering unit
gives the engine. The top's router holds its count of reserved words at 255
the same way. The Gray copy crosses into ``ring_clk`` through
``u_drop_sync``. The store-valid flag of the ordering unit crosses through
``u_valid_sync`` to ``DROP_COUNT`` bit 15 and ``ID`` bits 15:12 read the
constant ``tsa_pkg::METAL_REVISION``, 1.

Releases
--------

Release 1.0 was laid out from the sources of its commit. Release 1.1 added
tile selection as a functional ECO on 1.0's routed tile, and release 1.2
added the spare groups by the stages above on the released databases. The
drop counts were first built as a metal-only fix on 1.2's spare cells (run
R023) and were not released in that form. Release 1.3 is a new layout of
both levels from sources that carry tile selection, the drop counts and the
mends named in the section RTL freeze, with the spare groups added by the
same stages. The patches of ``eco/``, the ECO stage (``flow/eco/``), the
metal-fix stage (``flow/drop/``, ``scripts/metal_fix.py``,
``scripts/mask_list.py``) and their sign-off configurations stay in the
tree and run at commit ``cda0e69``, where ``make signoff`` builds them. The
release notes describe each release.
