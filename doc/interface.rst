Interface of the time-surface accumulator tile
==============================================

The tile takes sensor events on a 32-bit valid/ready port, keeps the newest
timestamp of every pixel and polarity, and on each window-swap marker sends a
frame of 8-bit decay values on a 128-bit valid/ready port. This document gives
everything that can be seen at the ports and through the configuration ring,
with the outcome wherever two requests meet on one pixel, word, macro or
port. You can verify the tile from it alone.

Cycle numbers are core_clk cycles. Cycle A is the cycle in which a word is
accepted (``evt_valid`` and ``evt_ready`` both high at the rising edge that
ends cycle A). ``L`` is the number of decay lanes in each partition. It is
readable from the ``ID`` register and is 8 in this implementation.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - 1.1 GHz clock of the event path, store, sweep, frames and BIST
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``evt_valid``, ``evt_ready``
     - 1, 1
     - in, out
     - core_clk
     - event handshake
   * - ``evt_data``
     - 32
     - in
     - core_clk
     - event word
   * - ``frm_valid``, ``frm_ready``
     - 1, 1
     - out, in
     - core_clk
     - frame handshake
   * - ``frm_data``
     - 128
     - out
     - core_clk
     - one frame beat of 16 decay bytes
   * - ``frm_last``
     - 1
     - out
     - core_clk
     - high on the last beat of a frame
   * - ``ring_clk``
     - 1
     - in
     -
     - 100 MHz clock of the configuration ring
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``ring_din``, ``ring_dout``
     - 8, 8
     - in, out
     - ring_clk
     - configuration ring bytes
   * - ``scan_clk``
     - 1
     - in
     -
     - 200 MHz shift and capture clock
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - static, scan_clk
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 40, 40
     - in, out
     - scan_clk
     - one bit for each scan chain

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_clk`` may be stopped. ``scan_out`` is then undefined.

Event words
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - type: 0 event, 1 window-swap marker, 2 and 3 reserved
   * - 29:23
     - x, 0 to 127, column from the west edge
   * - 22:17
     - y, 0 to 63, row from the north edge
   * - 16
     - polarity: 1 on, 0 off
   * - 15:0
     - timestamp in ticks, counting modulo 2^16

A marker carries the new reference time ``Tref`` in bits 15:0. Its other bits
are ignored. Reserved words are accepted and dropped, and the top's
``DROP_COUNT`` register counts them.

The port accepts one word per cycle while ``evt_ready`` is high. Only a word
present at a rising edge of ``core_clk`` with ``evt_ready`` high is taken, so
the source may lower ``evt_valid`` or change ``evt_data`` before that.
``evt_ready`` comes straight from a register. Words to one partition keep
their order, and a marker is ordered against every word.

Frames
------

A frame is 1,024 beats, 16 for each of the 64 rows, row 0 first. Beat ``b``
of a row (``b`` = 0 to 15) holds pixels ``8b`` to ``8b + 7``. Pixel ``8b + p``
occupies ``frm_data[16p + 7 : 16p]`` for its off polarity and
``frm_data[16p + 15 : 16p + 8]`` for its on polarity. ``frm_last`` is high on
beat 1,023 only. ``frm_valid`` stays high and ``frm_data`` stays unchanged
while ``frm_ready`` is low.

Every byte of a frame is ``decay(age)`` for its pixel and polarity, where
``age = (Tref - ts) mod 2^16`` and ``ts`` is the timestamp the store holds for
that pixel and polarity when the sweep reads it (see Ordering).

Decay value
~~~~~~~~~~~

Each byte is computed exactly as follows from the settings ``TAU`` (k),
``TABLE[i]`` (``base[i]``, ``slope[i]``), all unsigned.

#. If the store holds no valid timestamps (see Priming), or the lane is
   expired (see Markers and sweeps), the byte is 0.
#. If ``age >= 61440`` (the timestamp is 1 to 4,096 ticks newer than
   ``Tref``), ``age`` is taken as 0.
#. ``p = age * k``. If ``p >= 2^24`` the byte is 0.
#. ``x = p >> 12``, ``i = x[11:8]``, ``f = x[7:0]``.
#. The byte is ``base[i] - ((slope[i] * f) >> 8)``, or 0 where that is
   negative.

With the defaults (k = 1024, the default table) this follows
``255 * exp(-age / 2048)`` within 8 counts, because each segment is a straight
line between points of the curve, and is 0 from age 16,384 on.

Ordering
--------

Each partition holds a reference time ``Tref``, set by the last marker it
started, and a sweep pointer. Events for one partition are classified one at a
time, in order. An event is *newer* when ``(Tref - ts) mod 2^16 >= 61440``,
that is when its timestamp lies 1 to 4,096 ticks after ``Tref``. An event
*belongs* to the frame when it is not newer.

The word of a pixel is ``w = ly * 32 + lx / 2`` with the partition's local
coordinates (``lx`` = x mod 64, ``ly`` = y mod 32), and its lane within the
word is ``2 * (lx mod 2) + polarity``. A word is *swept* once the sweep has
read it, and every word counts as swept while no sweep runs.

.. list-table:: Outcome of one event
   :header-rows: 1

   * - Case
     - Outcome
   * - store not valid, no priming sweep running
     - dropped and counted in the partition's ``DROP_COUNT``
   * - priming sweep running, word not swept
     - deferred
   * - not newer
     - written at once, and any deferred entry for the same pixel and
       polarity is cancelled
   * - newer, and the word has a deferred entry
     - deferred behind that entry
   * - newer, word not swept
     - deferred
   * - newer, word swept, no entry for the word
     - written at once

A deferred event is written once the sweep has read its word. Entries for one
word are written in arrival order, so for every pixel and polarity the store
ends with the timestamp of the last event to arrive for it. Entries for
different words leave in any order. A new sweep starts only when no event is
deferred.

An event that belongs to the frame appears in it when it is classified before
the sweep reads its word, and is stored for the next frame otherwise. With
nothing waiting ahead of it, an event accepted in cycle A is classified in
cycle A + 3. The sweep of a marker accepted in cycle M reads word ``w`` in
cycle ``M + 4 + floor(4w / L)`` while ``frm_ready`` is high and nothing
stalls. An event classified in the same cycle as its word's read may appear
or not, and the order is free. A newer event never appears in the frame of
the ``Tref`` that it is newer than.

Full deferral buffer
~~~~~~~~~~~~~~~~~~~~

Each partition defers up to 16 events. An event that must be deferred while
16 are held waits, and every later word for that partition waits behind it.
The partition then stops returning credits, the router stops at the first
word for that partition, and ``evt_ready`` falls when the two-entry input
buffer is full. Words for other partitions behind that word wait too.

Markers and sweeps
------------------

A marker is held at the router until the previous frame's last beat has been
accepted. Each partition then starts its sweep when it has no deferred event
and no BIST run. Words behind a held marker wait with it, so
``evt_ready`` falls two words after a held marker.

A sweep reads the 1,024 words of its partition in raster order, one word every
``4 / L`` cycles. It takes ``REWRITE_AGE`` and ``Tref`` once, when it starts,
and uses those values for every word. A ``REWRITE_AGE`` write therefore takes
effect at the start of the first sweep after it reaches the core domain.

A lane is *expired* at a sweep when its age is below 61,440 and either at or
above the sweep's ``REWRITE_AGE``, or at or above the previous sweep's
``REWRITE_AGE`` plus ``(Tref - previous Tref) mod 2^16``, where that sum is
below 61,440. An expired lane reads 0 in the sweep's frame, whatever the other
settings are. The sweep retires old lanes: a lane whose age lies between
``RETIRE_AGE`` and 61,439, and an expired lane whose age is below the sweep's
``REWRITE_AGE``, are rewritten with the timestamp ``(Tref - REWRITE_AGE) mod
2^16``, unless an event for that lane has been written or is in flight since
the sweep read the word. Ages of newer timestamps are never retired. While
``REWRITE_AGE`` does not change, the second kind of retire never occurs.

A primed or retired lane therefore has, at the next sweep, an age at or above
the previous sweep's ``REWRITE_AGE`` plus the step between the two ``Tref``
values, and so stays expired at every later sweep until an event is written
to it. It reads 0 in every frame, across any settings writes and ring resets,
while the markers keep to the conditions of use. An event whose age at a
sweep's ``Tref`` was below that sweep's ``REWRITE_AGE``, or that is newer than
that ``Tref``, is not expired at the next sweep unless its age there is at or
above that sweep's own ``REWRITE_AGE``: it reads its decay value under the
settings in force, also in the first frame after a change that raises
``REWRITE_AGE``.

Frame time: with ``frm_ready`` high, the last beat of a frame is sent at most
``4096 / L + 512 + 32`` cycles after the marker is accepted, provided the
previous frame has ended, no event is deferred when the marker arrives, and
no BIST run is requested or running.

Priming
~~~~~~~

After a core reset, and after a BIST run of a partition, the store holds no
valid timestamp. Events for that partition are dropped and counted until the
next marker. That marker's sweep writes every lane with
``(Tref - REWRITE_AGE) mod 2^16``, with the ``REWRITE_AGE`` that the sweep
took at its start, except lanes written or in flight since the read, and its
frame shows 0 for every pixel of the partition. While this priming sweep runs
every event for a word not yet swept is deferred. A primed lane is expired
from the next sweep on (see Markers and sweeps).

frm_ready held low
~~~~~~~~~~~~~~~~~~

The sweeps of the north partitions stop within a few cycles and resume when
``frm_ready`` rises. The south partitions sweep on into the frame buffers. No
byte is lost or repeated. Events continue to be accepted until a deferral
buffer or input queue fills.

Configuration ring
------------------

The ring carries one byte per ``ring_clk`` cycle from ``ring_din`` through the
top and the four partitions back to ``ring_dout``, 11 cycles later. A byte
with bit 7 low outside a packet is idle. A packet is four bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0, header
     - bit 7 = 1, bits 6:4 node, bit 3 = 1 for a write and 0 for a read, bits 2:0 = 0
   * - 1
     - register address
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

Nodes 0 to 3 are the partitions u_part_nw, u_part_ne, u_part_sw and u_part_se,
node 4 is the top and node 7 writes every partition. Every byte is forwarded.
A byte passes the nodes in the order of the table below. It reaches each node
the given number of ``ring_clk`` cycles after the cycle in which it is at
``ring_din``, and is taken at the rising edge that ends that cycle.

.. list-table::
   :header-rows: 1

   * - Node
     - 4
     - 2
     - 0
     - 1
     - 3
     - ``ring_dout``
   * - Cycles after ``ring_din``
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11

A node samples a read's data in the cycle in which byte 2 reaches it.
The node addressed by a read replaces bytes 2 and 3 with the register's value,
so the packet returns on ``ring_dout`` with the data. A write takes effect in
the ring domain when byte 3 reaches its node, and in the core domain at most
8 ``core_clk`` cycles plus 3 ``ring_clk`` cycles later. Reads of unused
addresses return 0, and writes to them are ignored. ``BIST_CTRL`` reads 0,
writes to the read-only registers are ignored, and bits that the tables do
not name read 0. A read sent to node 7
returns its bytes unchanged. On a ring of several tiles of release 1.1, a
tile acts on a packet only as given in Tiles on one ring.

.. list-table:: Partition registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00 to 0x0F
     - ``TABLE[i]``
     - read, write
     - default table
     - bits 15:8 ``base[i]``, bits 7:0 ``slope[i]``
   * - 0x10
     - ``TAU``
     - read, write
     - 1024
     - scale k of the age
   * - 0x11
     - ``RETIRE_AGE``
     - read, write
     - 49152
     - age from which a lane is rewritten
   * - 0x12
     - ``REWRITE_AGE``
     - read, write
     - 16384
     - age that a retired lane is given
   * - 0x18
     - ``BIST_CTRL``
     - write
     -
     - writing 1 to bit 0 requests a BIST run
   * - 0x19
     - ``BIST_STATUS``
     - read
     - 0
     - bit 15 done, bit 14 running, bits 7:0 failing macros
   * - 0x1A
     - ``DROP_COUNT``
     - read
     - 0
     - bits 7:0: events dropped without a valid store, modulo 256; from
       release 1.3 they stop at 255, and bit 15 shows that the store is valid
       (see Drop counts and revision)
   * - 0x1B
     - ``ID``
     - read
     -
     - bits 11:8 L, bits 1:0 the partition's node number; from release 1.3
       bits 15:12 give the revision, 1

The default table has ``base`` = 255, 155, 94, 57, 35, 21, 13, 8, 5, 3, 2, 1,
1, 0, 0, 0 and ``slope[i] = base[i] - base[i + 1]`` (``base[16]`` = 0).

.. list-table:: Top registers (node 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x18
     - ``BIST_CTRL``
     - write
     -
     - writing 1 to bit 0 requests a BIST run of both frame buffers
   * - 0x19
     - ``BIST_STATUS``
     - read
     - 0
     - bit 15 done, bit 14 running, bits 1:0 failing frame buffers (with
       done)
   * - 0x1A
     - ``DROP_COUNT``
     - read
     - 0
     - bits 7:0: reserved words dropped, modulo 256; from release 1.3 they
       stop at 255
   * - 0x1C
     - ``TILE``
     - read, write
     - 0x0000
     - release 1.1 only. Bits 7:0 the tile's number, bit 15 set once the
       tile has been numbered since its last ring reset
   * - 0x1D
     - ``SELECT``
     - read, write
     - 0x8000
     - release 1.1 only. Bit 15 selects every tile, and with bit 15 clear
       bits 7:0 name the one selected tile. Only bits 7:0 name the tile.

Each setting changes at one word of a partition's sweep: words read before
it use the old value and the rest the new. Settings written together may
change at different words. ``REWRITE_AGE`` changes only at the first word of
a sweep (see Markers and sweeps). Write them between frames.

Tiles on one ring
~~~~~~~~~~~~~~~~~

Release 1.1 lets you reach one tile on a ring of several. The tiles form a
chain, in which each tile's ``ring_dout`` drives the next tile's ``ring_din``.
A byte takes 11 ``ring_clk`` cycles through each tile, so a packet returns
from a ring of N tiles 11N cycles after its header entered the first (440
cycles, or 4.4 us, for 40 tiles). The registers ``TILE`` and ``SELECT`` of
node 4 are new in release 1.1. A tile of release 1.0 reads 0 at their
addresses, ignores writes to them and acts on every packet, so a ring on
which you select tiles must hold tiles of release 1.1 only.

A write to ``TILE`` with data n sets the tile's number to n (data bits 7:0),
marks the tile as numbered and leaves the tile with n + 1, modulo 256, in
byte 3. The header and bytes 1 and 2 leave unchanged. A ``TILE`` write of 0
sent into the first tile therefore numbers the tiles 0, 1, 2 and so on along
the chain, and returns with the number of tiles in byte 3. A ring holds at
most 256 tiles. A 257th tile would be numbered 0 like the first and alias it,
and the reply would wrap.

A tile is selected when ``SELECT`` bit 15 is set or when ``SELECT`` bits 7:0
equal its number. Every tile takes writes to ``TILE`` and ``SELECT`` whether
it is selected or not. Such a write takes effect in a tile when byte 3
reaches its node 4, and applies to every later packet, including one that
follows without an idle byte. An enumeration leaves ``SELECT`` as it is, so
renumbering can change the tile that ``SELECT`` names.

.. list-table:: Packets in a tile of release 1.1
   :header-rows: 1

   * - Packet
     - Tile selected
     - Tile not selected
   * - write to ``TILE`` or ``SELECT``
     - taken, and a ``TILE`` write leaves with n + 1 in byte 3
     - taken, and a ``TILE`` write leaves with n + 1 in byte 3
   * - write to ``BIST_CTRL`` of node 4
     - taken
     - forwarded unchanged, and no run is requested
   * - read of node 4, any address
     - answered
     - forwarded unchanged
   * - read or write for nodes 0 to 3, write to node 7
     - as in release 1.0
     - forwarded unchanged
   * - any other packet (other writes to node 4, reads of node 7, nodes 5
       and 6)
     - forwarded unchanged
     - forwarded unchanged

A read is therefore answered by the selected tiles only. When several are
selected, each replaces the data bytes in turn and the packet returns with
the value of the last of them on the chain, as in release 1.0. When none is,
the packet returns as it was sent.

A tile may clear bits 2:0 of a header, which must be 0 as sent. It clears
them in every header for node 5 and in the headers for nodes 0 to 3 and 7
that it passes while not selected. It never turns a byte into a header for
another node. A data byte that a tile takes as a header for node 5, as can
happen when it leaves a reset in the middle of a packet, therefore leaves
with bits 2:0 cleared (0xDF leaves as 0xD8).

A ring reset sets the tile's number to 0 and marks it not numbered
(``TILE`` reads 0x0000), and sets ``SELECT`` to all (0x8000), so every tile
is selected. A selected tile behaves exactly as a tile of
release 1.0 apart from the two new registers. Until you write ``SELECT``,
software written for release 1.0 therefore works unchanged on a tile alone
and on a chain on which it only broadcasts writes. The only write that
changes a byte in passing is a ``TILE`` write, to address 0x1C of node 4,
which software for release 1.0 does not send. A core reset leaves ``TILE``
and ``SELECT`` as they are.

Every tile of a ring shares one ``ring_rst_n``. It is asserted only while
the ring is idle, after the last packet has returned, for at least the
minimum length given in Resets, and the ring is enumerated after it. The
first packet may start as given in Resets, with its header at the first
tile's ``ring_din`` at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, or later, and idle bytes (0) before it. A ring reset
asserted while a packet is on the ring loses the packet in every tile.
Every tile returns to its reset values and the ring holds only idle bytes
when the reset ends. A BIST run that a tile was asked for before the reset
reached it still runs.

A tile whose ``ring_rst_n`` is asserted alone while the ring is idle
returns to its reset values, and the other tiles keep theirs. Its number is
0, it is not numbered and its ``SELECT`` says all, so it acts on every packet
like a tile of release 1.0 until ``SELECT`` is written. After a ``SELECT``
write that names one tile it is selected when that tile is 0, together with
the tile numbered 0. Its settings return to their defaults as well. After an
enumeration from 0 the tile numbered 0 is the first on the ring, so a reset
tile is that tile or lies after it. With ``SELECT`` naming 0 a ``TILE`` read
therefore returns 0x8000 when no tile has been reset alone since the
enumeration and 0x0000 when one has. A new enumeration renumbers every tile.

If a tile is reset alone while a packet passes it, the packet is cut. The
tiles after it take the rest of the packet as bytes of 0, so a write whose
header had passed writes 0 there (to address 0 if its address byte was cut
too). The reset tile frames the bytes that reach it after the reset
afresh, and takes any byte with bit 7 set as a header.

Drop counts and revision
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the ``DROP_COUNT`` registers and the partitions' ``ID``
as follows. Every other register and the ring's timing stay as in release
1.2. The expiry rule of Markers and sweeps and the ``BIST_STATUS`` rules of
BIST hold from release 1.3 on. Earlier releases can show a primed or retired
lane as a recent event once ``REWRITE_AGE`` rises, and can return a
``BIST_STATUS`` read of 0x0000 between running and done or of done between
two requested runs.

.. list-table::
   :header-rows: 1

   * - Register
     - Node
     - Releases 1.0 to 1.2
     - Release 1.3
   * - ``DROP_COUNT`` bits 7:0
     - 0 to 3
     - count modulo 256, cleared by a core reset
     - events dropped since the last core reset or the start of the
       partition's last BIST run, stopping at 255, so that 255 reads
       "255 or more"
   * - ``DROP_COUNT`` bits 7:0
     - 4
     - count modulo 256, cleared by a core reset
     - reserved words dropped since the last core reset, stopping at 255
   * - ``DROP_COUNT`` bit 15
     - 0 to 3
     - 0
     - 1 while the partition's store is valid. The marker that starts the
       priming sweep sets it, and a core reset and the start of a BIST run
       clear it. The ring domain sees a change within 3 ``ring_clk`` cycles.
       A rise crosses 3 ``core_clk`` cycles after the flag is set, later
       than the count's last change, so bit 15 never reads 1 with an older
       count.
   * - ``ID`` bits 15:12
     - 0 to 3
     - 0
     - revision, 1

Events are dropped only while a partition's store is not valid (see
Priming), so bit 15 marks the end of each period of drops. After a core
reset or a BIST run, poll the partition's ``DROP_COUNT`` until bit 15 is
set. Bits 7:0 of that read give the events lost in the period. The count
then stays as it is until the next core reset or BIST start.

A count crosses from ``core_clk`` to ``ring_clk`` in Gray code, one bit at a
time as it counts up. A clear changes several bits at once (254 is 0x81 in
Gray code), so a read that samples a count while a core reset or a BIST
start clears it may return any value. A read whose data byte is sampled 3
``ring_clk`` cycles or more after the clear returns 0 in bits 7:0.

Software written for releases 1.0 to 1.2 that reads only ``DROP_COUNT`` bits
7:0 sees the same values on release 1.3 until a count reaches 255, or until
a BIST run starts. Software that compares a whole ``DROP_COUNT`` or ``ID``
word with a value of an earlier release sees bit 15 and bits 15:12 set. Read
``ID`` bits 15:12 to tell a tile of release 1.3 (1) from an earlier one (0).

BIST
----

A BIST run tests every word and bit of its macros with a March C- sequence at
``core_clk``. A partition starts a requested run only between sweeps, with no
event deferred and no write in flight, and classifies no event until the run
has ended. Events then queue, and the event port stalls once that
partition's queue is full. After the run its store is not valid (see
Priming). The top starts a requested run only after the last beat of any
frame in progress, and holds markers until the run has ended. A run takes
at most 2,000 cycles after it starts. From release 1.3 the start of a
partition's run clears its ``DROP_COUNT`` and bit 15.

``BIST_STATUS`` reads 0x0000 until the run starts, 0x4000 while it runs,
and done (0x8000 with the bits of any failing macro) from its end until the
next request or a core reset. A request while a run is running starts
another run when that run ends, and ``BIST_STATUS`` reads running until the
last requested run has ended. A read never gives 0x0000 between running and
done, never done between two requested runs, and never done and running
together (0xC000). Each engine's state crosses into ``ring_clk`` as a code
that changes one bit per ``core_clk`` edge, so these rules also hold while
the clocks drift against each other. A request that reaches the core domain
after the run has ended is a request after done, so a read may give 0x0000
before the new run starts.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is
synchronized to its own clock at the top and acts synchronously. Each must be
held low for at least 4 cycles of its own clock while that clock runs.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core
     - Clears the event path, every queue and deferral buffer, the sweeps, the
       frame assembly, both BIST engines and ``BIST_STATUS``, and both
       ``DROP_COUNT`` registers. The stores become not valid. Words in flight
       and the frame in progress are lost. Settings keep their values.
       ``evt_ready`` and ``frm_valid`` are low from the third rising edge of
       ``core_clk`` after ``core_rst_n`` falls, or the fourth when the first
       edge still samples it high, and ``evt_ready`` rises within 8 cycles
       after it rises.
   * - ring
     - Returns every setting to its default, in the ring and the core domain,
       returns ``TILE`` and ``SELECT`` to their reset values (release 1.1),
       and loses any packet in flight. ``ring_dout`` is 0 from the third
       rising edge of ``ring_clk`` after ``ring_rst_n`` falls (the fourth
       when the first edge still samples it high) until the ring leaves
       reset. The event path and frames run on, with settings changing as
       for a write. The core-domain copies are at their defaults at most 4
       ``ring_clk`` plus 4 ``core_clk`` cycles after ``ring_rst_n`` falls.

The first word after ``evt_ready`` rises is handled normally, and so is a
ring packet whose header reaches ``ring_din`` at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises, or later.

Conditions of use
-----------------

* Markers arrive at least every ``61440 - RETIRE_AGE`` ticks (12,288 ticks
  with the defaults), so that no stored age passes into the newer band.
* No event is more than 4,096 ticks newer than the ``Tref`` of the marker that
  follows it, nor than the ``Tref`` of a sweep that is running when it
  arrives.
* No event is 61,440 ticks or more older than the ``Tref`` of the marker that
  follows it. Such an event, written after the sweep has read its word, would
  reach the newer band at the next marker.
* ``RETIRE_AGE`` lies above ``REWRITE_AGE`` and below 61,440. The table is
  non-increasing and reads 0 from ``REWRITE_AGE`` on, which bounds the time
  constant (about 2,600 ticks at the default ages).
* ``scan_en`` changes only in the second half of a ``scan_clk`` period without
  a pulse, and the next period also has no pulse.
* ``scan_in`` may change from 0 ns after the rising edge of ``scan_clk`` and
  has the next bit by 2.5 ns after it. ``scan_out`` has its new bit within
  2.5 ns of the edge and holds it until the next edge. In capture ``scan_en``
  may change from 0 ns after the edge, within the rule above.
