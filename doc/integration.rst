Integration guide for the time-surface accumulator tile
=======================================================

The tile is a hard block that keeps the newest timestamp of every pixel and
polarity of a 128 x 64 pixel region and turns them into time-surface frames.
Your chip carries 40 of them under the 640 x 512 sensor. Each tile takes event
words on a 32-bit valid/ready port on its west edge and sends frames on a
128-bit valid/ready port on its east edge. The configuration ring and the test
pins lie on the south edge. Inside, the top level holds the event router, the
frame assembly, the ring head and the test clocks around four copies of the
hardened partition. The tile routes signals on M1 to M7, uses M8 and M9 for
power only, and is fed from bumps on M9.

The ports, registers and ordering rules are given in *Interface of the
time-surface accumulator tile*, and the construction in *Specification of the
time-surface accumulator tile*. Event words carry coordinates within the tile
(x from 0 to 127, y from 0 to 63), so your event distribution sends each tile
only its own events, with the tile's origin taken off, and a copy of every
window-swap marker. Measured figures below name the run that made them, as
listed in *Runs*. Figures without a run are fixed by the design. The views
you receive are those of release 1.0 (commit ``2a9eb19``), whose run R014
rebuilt both levels from a clean checkout and gave every figure of R012
again.

Outline and pins
----------------

The die of run R012 is 344.7 x 193.3 um (66,644 um2). All 268 signal pins lie on
the west, east and south edges, and the north edge has none. Each pin is
0.024 um wide and reaches 0.084 um into the die from its edge.

.. list-table:: Signal pins (um from the south-west corner of the die)
   :header-rows: 1
   :widths: 8 7 6 9 50 20

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Order
     - Pin centres
   * - west
     - M4
     - 36
     - 0.96 um
     - south to north: ``evt_data[0]`` to ``evt_data[31]``, ``evt_valid``,
       ``evt_ready``, ``core_rst_n``, ``core_clk``
     - y = 85.884 to 119.484 um
   * - east
     - M4
     - 131
     - 0.96 um
     - south to north: ``frm_ready``, ``frm_valid``, ``frm_data[0]`` to
       ``frm_data[127]``, ``frm_last``
     - y = 40.284 to 165.084 um
   * - south
     - M5
     - 101
     - 2.688 um
     - west to east: ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so
       on to ``scan_out[19]``, then ``ring_clk``, ``ring_rst_n``,
       ``ring_din[0]`` to ``ring_din[7]``, ``ring_dout[0]`` to
       ``ring_dout[7]``, ``scan_clk``, ``test_mode``, ``scan_en``, then
       ``scan_in[20]``, ``scan_out[20]`` and so on to ``scan_out[39]``
     - x = 13.452 to 282.252 um

The west and east rows are centred on the spine between the south and north
partitions, where the router and the frame output registers sit. The south row
spans the width of the partitions. The supply pins ``VDD`` and ``VSS`` are the
tile's M9 straps (see Power and bumps). The abstract blocks every layer that
the tile uses, M1 to M9, over the whole die, so no chip wire may cross the
tile.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Pin edge
     - Used in
     - Clocks
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - west
     - func, bist
     - event path, store, sweep, decay lanes, frames, BIST
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - south
     - func, bist
     - ring nodes and their setting registers
   * - ``scan_clk``
     - 5 ns (200 MHz)
     - south
     - shift, capture
     - every register, through five group clocks, and the ``scan_in``
       latches in every mode

The three clocks are asynchronous to each other, and the tile needs no phase
relation between them. Settings, BIST requests and BIST status cross between
``ring_clk`` and ``core_clk`` through two-flop synchronizers inside the tile.
In shift and capture every register runs on ``scan_clk``, and ``core_clk`` and
``ring_clk`` are not used. In functional use ``scan_clk`` may be stopped.

The timing of every clock assumes an uncertainty of 27 ps for setup and 8 ps
for hold, with 5% on-chip variation, so the jitter of your clock sources must
fit within those figures. The group clock multiplexers have no glitch
protection. Change ``test_mode`` only while ``core_clk``, ``ring_clk`` and
``scan_clk`` are all stopped low.

The latency below is the mean arrival of a clock at its registers, counted
from its pin, midway between the early and the late arrival with 5% on-chip
variation. The port skew is the largest distance of a register on a port path
from that mean, and sign-off allows at most 5% of the period. In shift the
five groups are clocked apart on purpose, so only the mean is given there.

.. list-table:: Clock latency and port skew, run R012
   :header-rows: 1

   * - Clock
     - Modes
     - Latency SS
     - Latency TT
     - Latency FF
     - Port skew SS
     - Port skew TT
     - Port skew FF
   * - ``core_clk``
     - func, bist
     - 516.6 ps
     - 392.1 ps
     - 320.7 ps
     - 8.4 ps
     - 9.3 ps
     - 9.6 ps
   * - ``ring_clk``
     - func, bist
     - 452.4 ps
     - 335.9 ps
     - 268.6 ps
     - 5.4 ps
     - 5.0 ps
     - 4.5 ps
   * - ``scan_clk``
     - capture
     - 446.0 ps
     - 327.8 ps
     - 260.9 ps
     - 23.3 ps
     - 17.2 ps
     - 12.4 ps
   * - ``scan_clk``
     - shift
     - 2,592.2 ps
     - 1,762.6 ps
     - 1,306.9 ps
     -
     -
     -

The port budgets of the event, frame and ring ports count from this mean
arrival, not from the pin. In your clock tree, give each tile's ``core_clk``
and ``ring_clk`` pins an insertion delay equal to their latency at each
corner. The registers that face the tile in the sensor interface, the NPU and
the ring controller are then balanced with the tile's port registers, and only
the port skew remains.

Port budgets
------------

Every data port meets a register next to its pin, so each port path inside
the tile is one register, a wire and at most a few buffers. The time left
inside is the period less the delay outside and the setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - Counted from
     - Outside
     - Inside
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - func, bist
     - mean ``core_clk`` arrival
     - 590 ps
     - 292 ps
   * - ``frm_valid``, ``frm_data``, ``frm_last``, ``frm_ready``
     - func, bist
     - mean ``core_clk`` arrival
     - 410 ps
     - 472 ps
   * - ``ring_din``, ``ring_dout``
     - func, bist
     - mean ``ring_clk`` arrival
     - 5 ns
     - 4.97 ns
   * - ``scan_in``, ``scan_out``
     - shift, capture
     - ``scan_clk`` pin
     - 2.5 ns
     - 2.47 ns
   * - ``scan_en``
     - capture
     - ``scan_clk`` pin
     - 2.5 ns
     - 2.47 ns
   * - every other pin
     - shift, capture
     - mean ``scan_clk`` arrival
     - 2.5 ns
     - 2.47 ns

Every minimum delay is 0. An input may change at the point it counts from, and
an output does not change before it. The constraints drive each input with a
``BUFx2_ASAP7_75t_R`` and load each output with 10 fF. Drive the inputs at
least as strongly and keep the output loads near 10 fF, or time the ports with
the tile's views.

``core_rst_n`` and ``ring_rst_n`` are asynchronous. The tile bounds each to one
period of its clock up to its synchronizer. In functional use ``scan_in`` may
take any value, and ``scan_out`` follows the last register of its chain at the
``core_clk`` rate and carries nothing of use, so your test logic must ignore
it.

The ring budgets split the 10 ns evenly between the tile and the outside. If
``ring_dout`` of one tile drives ``ring_din`` of the next, the budgets alone
leave nothing for the wire and the skew between the two tiles, so time that
connection with the tiles' timing views, which carry the real delays.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each passes a two-flop
synchronizer on its own clock at the top and then acts as a synchronous reset,
so a reset that is shorter than its minimum, or given while its clock is
stopped, may be missed. Either may be asserted alone, and a longer reset is
always allowed.
On a ring of several tiles, assert ``ring_rst_n`` in every tile together
(see Configuration ring).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (3.64 ns), with ``core_clk`` running
     - Clears the event path, every queue and deferral buffer, the sweeps,
       the frame assembly, both BIST engines with their status and both drop
       counts. Words in flight and the frame in progress are lost. The stores
       become not valid, and the settings keep their values.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns), with ``ring_clk`` running
     - Returns every setting to its default and loses any packet in flight.
       Events and frames run on.

No port accepts a transfer while the logic behind it is in reset. The section
Resets of the interface gives the cycles in which ``evt_ready`` and
``frm_valid`` fall and ``evt_ready`` rises around a core reset, the cycles in
which ``ring_dout`` is 0 and the core-side copies of the settings reach their
defaults around a ring reset, and the first ring packet that is taken after a
ring reset.

Bring a tile up as follows:

#. Hold ``test_mode`` and ``scan_en`` at 0.
#. Start ``core_clk`` and ``ring_clk``, and hold both resets low for at least
   their minimum time.
#. Release the resets and wait for ``evt_ready``.
#. Write the settings through the ring where the defaults do not serve.
#. Send a window-swap marker before the first events. Events before it are
   dropped and counted in ``DROP_COUNT``, and its frame shows 0 for every
   pixel.

After test mode every register holds scan data. Before functional use, assert
both resets for their minimum time as at start-up.

Power and bumps
---------------

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply
pins on M6. The top repeats that grid in its own area, adds M7 straps over the
whole tile that pick up the partitions' M6 pins, and then M8 and M9 straps
1.6 um wide, one of each net every 8 um. The M9 straps run north to south over
the full height of the die, and they are the tile's ``VDD`` and ``VSS`` pins.

The tile is fed from bumps on M9 in one 50 um checkerboard. There are 7 x 4
sites, at x = 25 + 50c and y = 25 + 50r um from the south-west corner of the
die, with ``VDD`` where c + r is even. That gives 14 bumps for each rail. Each
16 um pad lies over two M9 straps of its net. Your bump map must place a bump
of the right net on every site of every tile. If you step the tiles by a
multiple of 50 um in both directions, their arrays join into one 50 um grid.

.. list-table:: Bump sites (um from the south-west corner of the die)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Power
~~~~~

The macros' power is not taken from their views. Each macro counts a fixed
figure in the cycles in which it is enabled, 3.0 mW for a register file and
4.0 mW for a frame buffer, and 0.1 mW in every other cycle. The enabled share
is the bound over the sweep cycles that the section Power of the
specification derives. The workload run of the testbench stays below it, at
0.27 for the register files and 0.49 for the frame buffers. In shift the
wrappers hold every macro's enables off, so each macro counts 0.1 mW.

.. list-table:: Power of each macro
   :header-rows: 1

   * - Macro
     - Per tile
     - Enabled share, sweep
     - Functional
     - Shift
   * - ``fakeregfile_128x64`` (timestamp store)
     - 32
     - 17/32
     - 1.64 mW
     - 0.1 mW
   * - ``fakeram_256x128`` (frame buffers)
     - 2
     - 1/2
     - 2.05 mW
     - 0.1 mW

The macros of one tile therefore count 56.6 mW in the sweep and 3.4 mW in
shift. The functional figures below are the power over the sweep cycles of the
workload, at SS, with one event accepted in every cycle. The shift figures
have every scan flop toggling in every ``scan_clk`` cycle.

.. list-table:: Power at SS (estimates, see Estimates)
   :header-rows: 1

   * - Level
     - Functional
     - Shift
     - Run
   * - partition, each
     - 66.57 mW
     - 9.68 mW
     - R012
   * - top, own cells and frame buffers
     - 21.0 mW
     - 7.75 mW
     - R012
   * - tile, top and four partitions
     - 287.3 mW
     - 46.47 mW
     - R012

Sign-off's power check counts each stand-in macro twice over: once with the
fixed figure of the table above, and once with the power that the macro's own
Liberty view states, which charges its clock pins in every ``core_clk``
cycle (about 5.9 mW a register file and 3.0 mW a frame buffer). The
requirements' macro model counts the fixed figure only. The figures above are
sign-off's, and the IR drop is judged at them, so they are a conservative
load. For the tile's power at the workload, take the figure under the
specification's macro model instead. ``make power-model`` computes it from
sign-off's own power table: sign-off's total, less each stand-in's Liberty
power (internal and leakage), with each partition counted at its own model
figure.

.. list-table:: Power at SS over the sweep cycles, in both accountings
   :header-rows: 1

   * - Level
     - Sign-off (IR load)
     - Specification's macro model (estimate)
     - Runs
   * - partition, each (1.0, 1.1)
     - 66.57 mW
     - 18.18 mW
     - R021, from R020's sign-off runs
   * - tile, release 1.1
     - 287.31 mW
     - 87.51 mW
     - R021, from R020's sign-off runs
   * - partition, each, release 1.2
     - 66.62 mW
     - 18.23 mW
     - R022
   * - tile, release 1.2
     - 287.60 mW
     - 87.80 mW
     - R022
   * - partition, each, release 1.3
     - 66.68 mW
     - 18.29 mW
     - R026
   * - tile, release 1.3 (not released)
     - 287.94 mW
     - 88.14 mW
     - R026, from a partial sign-off run of the tile

Static IR drop
~~~~~~~~~~~~~~

The drop is static, at SS with a supply of 0.63 V, and is held to 3% of the
supply per rail at 1.25 times the load. The partition is measured from its own
M6 supply pins and the top from the 28 bump sites, so the drops of the two
levels add. The 3% is shared as 0.5% for the partition and 2.5% for the top.
The drop in the bumps and the package is not part of it, so your package
budget comes on top. Sign-off measures the functional drop at the workload
itself, and the figures below are scaled by 1.25, since static drop is linear
in the load. The shift check runs at 1.25 times directly and draws the four
partitions' shift load through the top's grid.

.. list-table:: Static IR drop at 1.25 times the load, worse rail (estimates)
   :header-rows: 1

   * - Level
     - Limit
     - Functional
     - Shift
     - Run
   * - partition
     - 0.5%
     - 0.386%
     - 0.100%
     - R012
   * - top
     - 2.5%
     - 2.081%
     - 0.334%
     - R012
   * - both together, per rail
     - 3.0%
     - 2.467%
     - 0.434%
     - R012

Shift current
~~~~~~~~~~~~~

Without a stagger every scan flop of the tile would switch on the same edge of
``scan_clk``. The tile splits each shift edge into five steps, one for each
register group, at least 400 ps apart at both corners. Each step carries about
the share of the shift load that its group's registers draw.

.. list-table:: Shift groups, run R012
   :header-rows: 1

   * - Group
     - Tap
     - Registers
     - Count
   * - G0
     - t0
     - ``u_part_nw``, and the top's scan-out flops
     - 4,260 and 40
   * - G1
     - t1
     - ``u_part_sw``
     - 4,260
   * - G2
     - t2
     - the rest of the top
     - 5,883
   * - G3
     - t3
     - ``u_part_ne``
     - 4,260
   * - G4
     - t4
     - ``u_part_se``
     - 4,260

.. list-table:: Stagger of the shift edges, run R012
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - closest adjacent groups, 5% OCV
     - at least 400 ps
     - 888.9 ps (G1 to G2)
     - 426.9 ps (G1 to G2)
   * - tap step D
     -
     - up to 1,221.7 ps
     - up to 591.1 ps
   * - last tap, 4D plus half a period
     - under 7.5 ns
     - 7.39 ns
     -

The stagger is inside each tile only. Tiles whose ``scan_clk`` pins are fed
from one tree switch their groups together, so the chip sees 40 times each
group's step, five times in every period. Capture pulses reach every group on
tap t0 at the same time, so a capture edge is not spread.

Scan test
---------

Every register is a scan flop, and every clock gate is an ICG whose test enable
is ``test_mode``. The tile has 40 chains, one for each bit of ``scan_in`` and
``scan_out``. Chain ``i`` enters at ``scan_in[i]`` through a latch, passes one
fortieth of the top's registers and one of the ten equal segments of a
partition, and leaves through a scan-out flop of group G0 beside its pin.
Lockup latches sit at the top wherever a chain passes into a later group.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Partition segment
     - Group of the segment
   * - 0 to 9
     - ``u_part_sw``, segments 0 to 9
     - G1
   * - 10 to 19
     - ``u_part_nw``, segments 0 to 9
     - G0
   * - 20 to 29
     - ``u_part_ne``, segments 0 to 9
     - G3
   * - 30 to 39
     - ``u_part_se``, segments 0 to 9
     - G4

In run R012 the chains hold 574 to 575 flops each, within
0.2% of each other (limit 10%). A bit needs one shift pulse for
each flop of its chain. Some chains deliver their bits inverted at
``scan_out``, and your pattern generator must take each chain's parity from
the routed netlist. In run R012 these are chains
16, 29 and 36.

Shift clock
~~~~~~~~~~~

In shift the tile delays ``scan_clk`` through a line of four equal steps ``D``
at the top, each of thirteen ``HB4xp67_ASAP7_75t_R`` cells, and clocks group
Gk from tap tk. G0 shifts first and G4 last. The tester applies a plain
``scan_clk``. In capture every group takes tap t0.

Tester timing
~~~~~~~~~~~~~

All scan pin timing counts from the rising edge of ``scan_clk`` at its pin.

.. list-table:: Scan pins
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Timing
   * - ``scan_in``
     - May change from 0 ns after a rising edge and must be stable from
       2.5 ns after it until the next rising edge. A latch at each pin, clocked
       behind one buffer from the ``scan_clk`` pin, takes the value that stands
       at that next edge.
   * - ``scan_out``
     - Comes from a scan-out flop on tap t0. It does not change before the
       rising edge and settles within 2.47 ns after it, so strobe it in the
       second half of the period. In run R012 it settled
       0.66 ns after the edge at SS (sign-off's scan_out setup slack of
       1.81 ns), and changed no earlier than 0.31 ns after it at FF (the
       tile's hand-off netlist, SPEF and shift constraints of R012 in
       OpenSTA).
   * - ``scan_en``
     - Changes only in the second half of a ``scan_clk`` period without a
       pulse, and the next period has no pulse either. In capture it is timed
       from the ``scan_clk`` pin like ``scan_in``.
   * - ``test_mode``
     - 1 through shift and capture, changed only while every clock is stopped
       low.

In the second half of a period every tap is low, because 4D plus half a
period ends before 7.5 ns at SS. The empty period after a ``scan_en`` change
covers a ``scan_en`` that settles late in the period, so that no group
multiplexer switches near an edge of tap t0.

.. list-table:: Scan sequence
   :header-rows: 1

   * - Step
     - ``scan_en``
     - ``scan_clk``
   * - shift
     - 1
     - one pulse per period
   * - period after the last shift pulse
     - falls in the second half
     - no pulse
   * - next period
     - 0
     - no pulse
   * - capture
     - 0
     - one pulse per period
   * - period after the last capture pulse
     - rises in the second half
     - no pulse
   * - next period
     - 1
     - no pulse, then shift resumes

In run R012 the netlist scan simulation, which applies this
sequence with the layout's delays, gave a pass on all 40 chains (flush and unload) with the SS and with the FF delays, each with scan_in changing 0.1 ns and 2.4 ns after the edge, with no timing check violation.

Memory BIST
-----------

Each partition has one BIST engine for its eight register files, and the top
has one for both frame buffers. An engine runs March C- over every word and bit
at ``core_clk`` in functional mode, with ``test_mode`` at 0. You start it and
read its result through the ring.

.. list-table:: BIST through the ring
   :header-rows: 1

   * - Action
     - Ring packet (header, address, data high, data low)
   * - start every partition
     - ``0xF8``, ``0x18``, ``0x00``, ``0x01``
   * - start the frame buffers
     - ``0xC8``, ``0x18``, ``0x00``, ``0x01``
   * - start partition n (0 to 3) alone
     - ``0x88 + 16n``, ``0x18``, ``0x00``, ``0x01``
   * - read the status of node n (0 to 4)
     - ``0x80 + 16n``, ``0x19``, ``0x00``, ``0x00``

Nodes 0 to 3 are ``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and
``u_part_se``, and node 4 is the top. A read returns the status in its data
bytes on ``ring_dout``, 11 ``ring_clk`` cycles after the header entered.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Partition (nodes 0 to 3)
     - Top (node 4)
   * - 15
     - done
     - done
   * - 14
     - running
     - running
   * - 7:0
     - bit k set: register file ``u_store.g_macro[k]`` failed
     - bits 1:0, bit b set: frame buffer
       ``u_assembly.u_buffers.g_buffer[b]`` failed

A run takes at most 2,000 ``core_clk`` cycles after it starts, and a
partition's run never takes less than 640. Poll ``BIST_STATUS`` until done is
set. A passing engine reads ``0x8000``. A failing macro sets its bit next to
done, so a partition whose register file 2 failed reads ``0x8004``, and the
top reads ``0x8003`` when both frame buffers failed. Done stays set until the
next request or a core reset. A request while a run is running starts another
run when that run ends, and ``BIST_STATUS`` reads running until the last
requested run has ended (the interface's BIST section gives the full rule for
status reads). The tile's sign-off runs the testbench with macro
models that read one bit wrong, and there every partition reads ``0x80FF`` and
the top ``0x8003``. In run R012 the netlist BIST simulation gave
0x8000 on every node, with all 34 macros written and read in every word.

A partition starts its run only between sweeps, with nothing deferred, and
takes no event until the run ends, so the event port stalls once that
partition's queue is full. After the run its store is not valid, and the next
marker's frame shows 0 for the partition, as after a core reset. The top starts
only after the last beat of a frame in progress and holds markers until its
run ends.

On a ring of several tiles the packets of the table above act in every
selected tile (see Configuration ring).

Configuration ring
------------------

On your chip the tiles form one ring. The ring controller drives
``ring_din`` of the first tile, each tile's ``ring_dout`` drives ``ring_din``
of the next, and the last tile's ``ring_dout`` returns to the controller.
Every tile shares ``ring_clk`` and ``ring_rst_n``. A byte takes 11
``ring_clk`` cycles through a tile, so on a ring of 40 tiles each packet
returns 440 cycles (4.4 us) after its header was sent.

Release 1.1 adds tile selection, which this section describes. A tile of
release 1.0 has no tile address. A write reaches the same node in every tile,
and a read returns the value of the last tile, since each tile replaces the
data bytes in turn. A tile of release 1.1 behaves in the same way until you
write ``SELECT``, so software written for release 1.0 runs unchanged on a
ring of one tile and on a ring on which it only broadcasts writes. A tile of
release 1.0 acts on every packet, so do not mix the releases on a ring on
which you select tiles. The section Tiles on one ring of the interface gives
the exact rules. Release 1.1 made the change as an ECO on release 1.0's
routed tile, with the ring latency of 11 cycles kept, and release 1.3 lays it
out with the rest of the tile.

.. list-table:: Ring registers of node 4 (release 1.1)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x1C
     - ``TILE``
     - 0x0000
     - bits 7:0 the tile's number, bit 15 set once the tile has been numbered
       since its last ring reset
   * - 0x1D
     - ``SELECT``
     - 0x8000
     - bit 15 selects every tile, and with bit 15 clear bits 7:0 name the
       one selected tile

After each ring reset you number the tiles with one write of 0 to ``TILE``.
Each tile takes the number in byte 3 and passes it on plus one, so the tiles
are numbered 0 to 39 from the controller onwards and the packet returns with
40 in byte 3. A ring holds at most 256 tiles.

Every tile takes writes to ``TILE`` and ``SELECT``. Every other packet
reaches a tile only while the tile is selected, which it is when ``SELECT``
has bit 15 set or names its number. A tile that is not selected forwards the
packet unchanged, so a read returns the value of the selected tile. A
``SELECT`` write applies to every packet behind it, even one sent in the next
cycle.

Assert ``ring_rst_n`` for all tiles together, for at least 4 ``ring_clk``
cycles and only while the ring is idle, that is once the last packet has
returned. Send idle bytes (0) until the first packet, which numbers the
tiles. Its header may reach the first tile at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises, or later.

A tile reset alone returns to number 0, reads as not numbered, and has
``SELECT`` at all and its settings at their defaults. It then acts on every
packet, and after a ``SELECT`` write it is selected whenever tile 0 is. To
find out whether a tile has been reset alone since the numbering, write
``SELECT`` naming 0 and read ``TILE``. Tile 0 answers 0x8000, and a tile
reset alone lies at or after it on the ring and answers 0x0000 in its place.
After such a reply, number the tiles again and reload the settings.

The example below reads the frame buffers' BIST result of tile 17 on a ring
of 40 tiles. Each packet is four bytes in consecutive cycles (header,
address, data bits 15:8, data bits 7:0), and each returns from the last
tile 440 cycles after its header was sent.

.. list-table:: Reading the BIST status of tile 17
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Sent
     - Returned
     - Effect
   * - number the tiles (write 0 to ``TILE``)
     - ``C8 1C 00 00``
     - ``C8 1C 00 28``
     - tiles numbered 0 to 39, and 0x28 is 40 tiles
   * - select tile 17 (write 0x0011 to ``SELECT``)
     - ``C8 1D 00 11``
     - ``C8 1D 00 11``
     - only tile 17 is selected
   * - start the run (write 1 to ``BIST_CTRL``)
     - ``C8 18 00 01``
     - ``C8 18 00 01``
     - tile 17 alone starts BIST of its frame buffers
   * - read ``BIST_STATUS``
     - ``C0 19 00 00``
     - ``C0 19 80 00``
     - done, no frame buffer failed, as answered by tile 17
   * - select every tile (write 0x8000 to ``SELECT``)
     - ``C8 1D 80 00``
     - ``C8 1D 80 00``
     - every tile selected, as after a ring reset

Send the first status read once the ``BIST_CTRL`` write has returned, so that
it cannot see the result of an earlier run, and repeat it until bit 15 is
set. The run starts after the last beat of any frame in progress and takes
at most 2,000 ``core_clk`` cycles. Until then the read returns
``C0 19 00 00``, while it runs ``C0 19 40 00``, and a failing frame buffer
sets bit 0 or 1 of byte 3 once done is set. A second ``BIST_CTRL`` write while
the run is running keeps the read at ``C0 19 40 00`` until the second run has
ended (see the interface's BIST section). With tile 17 selected, ``F8 18 00 01`` starts the four partitions of that tile
alone, and ``80 19 00 00`` to ``B0 19 00 00`` read their status. The last
write selects every tile again, so that writes such as the decay settings
reach all 40 tiles.

Hold buffers and SLVT
---------------------

.. list-table:: Cell mix
   :header-rows: 1

   * - Figure
     - Limit
     - Partition
     - Top
   * - hold buffers, share of standard-cell area
     - under 8% (partition), under 10% (top)
     - 3.16%
     - 5.75%
   * - SLVT cells, share of standard cells
     - at most 32%
     - 1.15%
     - 0.05%
   * - run
     -
     - R012
     - R012

Each level counts its own cells only, so the top's figures leave out the
partitions and the macros.

Estimates
---------

The register files and the frame buffers have typical timing views only,
which every corner shares. Everything that rests on them is an estimate:

* The timing of every path that starts or ends at a macro pin, at both levels
  and both corners. These paths carry a derate of 10% instead of the cells'
  5% to cover the missing corners.
* Hold at the macros' inputs, which is met by clocking each macro slightly
  ahead of its registers.
* The macros' clock pin loads on the trees, and with them, to a small degree,
  the clock latencies above.
* BIST at ``core_clk``, which runs through the macros' read and write timing.

No port path passes a macro, so the port budgets rest on the cells alone.

The power and IR drop figures are estimates in their macro share, because each
macro counts the fixed figure of the table above and not a figure from its
view. The top's functional drop counts each partition with the power of the
partition's own sign-off run (66.57 mW), drawn through the top's M7 to M9
straps to the partitions' M6 pins; the shift check draws the partitions'
shift load the same way.

The top sees each partition through the partition's timing view. The flat
timing check times both levels together from their netlists and parasitics in
every mode at SS and FF, and in run R012 it gave no path between registers below zero in any mode at either corner (worst hold +5.0 ps, in capture at FF); the event port's input paths read -13.2 ps of setup at SS in func and bist against a mean that also counts the partitions' registers, and pass in the tile's sign-off, which judges the ports.

The netlist simulations of BIST and scan use the project's behavioural models
of the macros, in which a read during a write returns the old word.

Metal-only fixes
----------------

Both levels carry spare cells, so that a logic fix found after the base
masks are made needs new metal masks only. Each level carries
groups of 16 cells, 20 groups in a partition (the same in all four copies)
and 28 in the top, placed so that every register of the level lies within
20 um of a group, with more groups in the ordering unit and the store's write
path, and in the router, the ring head and tail, node 4 and the frame
control. The specification derives the counts and the placement in its
section Spare groups.

Spare inventory
~~~~~~~~~~~~~~~

The hand-off carries ``tsa_partition_spares.csv`` and
``tsa_tile_spares.csv``, one row per spare cell:

.. list-table:: Columns of a spare inventory
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - instance name in the level's netlist and database
   * - ``group``
     - group name, ``g00`` upwards from south-west to north-east
   * - ``cell``
     - cell master
   * - ``kind``
     - ``flop``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi22``,
       ``oai22``, ``xor2`` or ``tie``
   * - ``x_um``, ``y_um``
     - centre of the placed cell, in the level's coordinates

Every spare input is on the net ``spare_gNN_low`` of its group's tie cell,
except the flops' clock pins, which sit on the clock leaf of the nearest
register. Every spare output is open. The spare flops are on no scan chain.

What one group can build
~~~~~~~~~~~~~~~~~~~~~~~~

One group holds two scan flops, four inverters, two buffers, two NAND2, two
NOR2, one AOI22, one OAI22, one XOR2 and the tie cell. That is enough for any
one of these, with cells to spare:

* two more register bits with a load enable (each flop with an AOI22 or
  OAI22 and an inverter as the hold multiplexer)
* a two-input multiplexer in a data path (AOI22 and inverter)
* a decode or a qualifier of up to four inputs (NAND2 and NOR2)
* one bit of a compare or a parity (XOR2)
* an inverted or buffered copy of a signal, or a delay of up to four stages
  for a hold repair

A fix that needs more takes cells from the next group, at the cost of a
longer route.

Making a fix
~~~~~~~~~~~~

A metal-only fix starts from the level's final, filled database of the
release it changes, because the base masks were made from it and
``base_layers`` counts the fill cells too:

1. Change the RTL and its testbench as patches, and prove the patched RTL in
   the testbench.
2. Choose spares near the changed logic from the inventory, and write the
   fix as a list of pins, each moved onto a net (``flow/drop/*.fix`` are
   the examples). A new register takes a spare flop. Move its clock pin
   onto the leaf of the registers that it joins, and stitch it into the
   chain of a flop on that leaf.
3. Cut the wiring that led to moved pins, route the changed nets in a
   scratch session with every unchanged net held as fixed wiring, and join
   the new wiring to the changed nets. A changed net keeps its wiring and
   gains new segments only, and no unchanged net moves.
4. Hold every layer above the ones that the fix needs. New wires and cuts
   on M1 to M4 with V1 to V3 need seven new masks, and V4 and everything
   above stay as they are. List the masks by comparing each level's GDS
   layer by layer with the release's (``make masks-drop-partition
   masks-drop-tile``).
5. Sign the fix off with a configuration that includes the level's locked
   limits and has a ``[frozen]`` table that starts from the release's final
   database, keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
   ``base_layers`` and ``clock_tree``, and holds V4 to M9 in ``layers``.
   Its goals allow no cell to be added, removed, moved or resized, and no
   more rerouted nets than the changed nets that the fix lists.
6. Prove the routed netlist equal to the patched RTL and run the netlist
   simulations, as for the release.

Worked example
~~~~~~~~~~~~~~

The drop counts of release 1.3 were first built in this way on the spare
cells of release 1.2, with 15 spares in the partition and 3 at the top and
new masks for M1 to M4 and V1 to V3 only (run R023). That fix is not
released, because release 1.3 also mends logic that no spare group can
rebuild, and is a new layout of every layer. Its lists of moved pins
(``flow/drop/*.fix``), its stage and its mask comparison run at commit
``cda0e69``.

A fix in the partition changes all four copies, and the tile then takes the
fixed partition's views, as the tile's spare stage takes the spare
partition's.

Hand-off views
--------------

``make handoff`` writes the views of both final levels, with their spare
groups, into ``build/spare/handoff``, with both spare inventories and the
sign-off configurations, and lists each file with its size and checksum in
``MANIFEST``.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - Contents
   * - ``.gds``
     - layout, the tile with its four partitions merged
   * - ``.lef``
     - abstract with the pins and every used layer blocked over the die
   * - ``.odb``
     - routed database
   * - ``.v``, ``_power.v``
     - routed netlist with the scan chains, and the same with supply pins
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the functional mode, without the port drivers, so
       that your own drivers count
   * - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, the same in all three, since the kit has one set of
       extraction rules
   * - ``_func.sdc``, ``_bist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode, with each port budget tied to the register
       at its clock's mean arrival
   * - ``.toml``, ``.limits.toml``
     - sign-off configuration and its limits
   * - ``arcs_*_SS.rpt``
     - each timing view compared arc by arc with flat timing at SS

The tile also has a timing view of each test mode at SS, TT and FF, so that
you can time the scan of your tiles from views. Each view holds one mode and
times the tile's pins against ``scan_clk`` at its pin, as the mode's
constraints do. No view has an arc on ``test_mode``, and the shift views have
none on ``scan_en``, so hold these pins at their values of the mode, as
``tsa_tile_shift.sdc`` and ``tsa_tile_capture.sdc`` do.

.. list-table:: Test-mode views of the tile
   :header-rows: 1
   :widths: 30 70

   * - View
     - Arcs against ``scan_clk``
   * - ``tsa_tile_shift_SS.lib``, ``tsa_tile_shift_TT.lib``,
       ``tsa_tile_shift_FF.lib``
     - Setup and hold of ``scan_in`` at its latch, clock to ``scan_out`` and
       to every other output, and the clock tree over all five groups, from
       the ``scan_in`` latches to the latest register of G4. The event, frame,
       ring and reset inputs have no arcs, because every register loads its
       scan input in shift.
   * - ``tsa_tile_capture_SS.lib``, ``tsa_tile_capture_TT.lib``,
       ``tsa_tile_capture_FF.lib``
     - Setup and hold of ``scan_in`` at its latch, of ``scan_en`` at the scan
       enables and of the event, frame, ring and reset inputs at their
       registers, clock to every output, and the clock tree on tap t0.

``scan_in`` is checked against the rising edge on which its latch closes. A
timing view cannot carry time borrowing, so the path from the latch to the
first flop of the chain is judged inside the tile. The partitions appear in
these views through their functional views, as in the tile's sign-off.

``make handoff`` compares the SS view of each test mode with flat timing of
both levels in that mode, as it does for the functional views, and fails if
an arc is missing on either side or differs by more than 8 ps. In run R015,
on release 1.0's routed tile, every arc of both test-mode views was within
4.1 ps of flat timing. The largest differences, 4.0 ps in shift and 2.6 ps in
capture, are in the latest arrival of the clock tree.
