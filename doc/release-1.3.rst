Release 1.3 of the time-surface accumulator tile
================================================

Release 1.3 is a new layout of both levels, every layer included. Its
sources carry tile selection, which release 1.1 added as an ECO, the drop
counts and revision of the plan's release 1.3, and three mends of behaviour
that every earlier release shows:

* A lane that was primed or retired reads 0 in every frame until its next
  event, across every settings write and ring reset that the interface
  allows, while an event that was never expired keeps its decay value under
  the settings in force. Earlier releases could show such a lane as a recent
  event once ``REWRITE_AGE`` rose. Each sweep now takes ``REWRITE_AGE`` and
  ``Tref`` at its start and expires a lane at or above its own
  ``REWRITE_AGE``, or at or above the previous sweep's plus the step between
  the two ``Tref`` values (interface, section Markers and sweeps).
* ``BIST_STATUS`` reads 0x0000 until the run starts, 0x4000 while it runs or
  while a further requested run waits, and done from the end of the last
  requested run, at both levels and at every phase of the two clocks
  (interface, section BIST).
* ``DROP_COUNT`` bit 15 never reaches the ring ahead of the last dropped
  event's count, so the first read with bit 15 set gives every event lost in
  the period (interface, section Drop counts and revision).

Every ``DROP_COUNT`` stops at 255, a partition's count is also cleared at
the start of its BIST run, ``DROP_COUNT`` bit 15 shows that a partition's
store is valid, and ``ID`` bits 15:12 read 1. The spare groups of release
1.2 are placed again by the same stages on the new layout. Ports, pins, the
outline of both levels and the floorplan are those of release 1.2.

A metal-only form of the drop counts was built on release 1.2's spare cells
and signed off on a development build (run R023), but it is not released:
the sweep's and the BIST status's mends need logic that no spare group can
build. Its stages, and release 1.1's ECO, stay in the tree outside the build
and run at commit ``cda0e69``.

State
-----

Release 1.3 is not yet made. Run R027 built it from a clean checkout of
``5aa2311``, whose sweep carries the corrected expiry rule. Every project
check passes on the final layouts (stagger at FF 414.9 ps against 400 ps,
flat timing in all four modes at SS and FF, worst hold +9.4 ps); the final
partition is proved equal to the RTL; the netlist simulations, the
three-tile bench and the four-state reset check pass; and ``tsa_partition``,
``tsa_partition_spare`` (also its release run) and the final tile
``tsa_tile_spare`` gave SIGNOFF PASS. The final tile's release run and the
run of the tile without spares had not ended when this note was written.
Release 1.2 stays the current release until they pass.

Deviation in the hand-off: the tile's shift and capture views at SS differ
from flat timing by more than the 8 ps that the hand-off's comparison
allows on the clock tree path of ``scan_clk`` (+25 to +40 ps) and, in
capture, on ``scan_en`` falling setup (+18.72 ps). Each view is the more
pessimistic, so a chip that meets it meets the tile. The functional views of
both levels lie within 8 ps on every arc (``signoff/pending``,
``handoff_arcs``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - RTL
     - ``rtl/``, with tile selection in ``tsa_top_regs``, the drop counts in
       ``tsa_part_regs`` and ``tsa_evt_router``, the sweep's expiry rule in
       ``tsa_sweep`` and the coded BIST state in ``tsa_part_regs`` and
       ``tsa_top_regs``
   * - Bench and reference model
     - ``tb/tsa_tb.sv`` and ``tb/tsa_ref_model.sv``, with the tests
       ``rewrite`` (after ``prime``), ``bistphase`` (after ``bist``) and
       ``dropmark`` (after ``drops``); ``tb/tsa_ring_tb.sv``, the three-tile
       bench
   * - Layout
     - the layout flow of both levels, then the spare stages
       (``flow/spare/``) on each routed level
   * - Sign-off
     - ``signoff/tsa_partition.toml`` and ``signoff/tsa_tile.toml`` for the
       layouts without spares, ``signoff/tsa_partition_spare.toml`` and
       ``signoff/tsa_tile_spare.toml`` for the final layouts
   * - Views
     - ``build/spare/handoff`` from ``make handoff``

Figures
-------

Figures come from run R027. Timing is sign-off's where the row says so,
else the layout flow's own at the finishing stage. Power and IR drop are
sign-off's estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition 1.3
     - Tile 1.3
   * - die area
     - at most 11,200 um2 (partition)
     - 11,172.25 um2, as 1.2
     - 66,644.36 um2, as 1.2
   * - spare groups, cells added by the spare stages
     - planned to planned + 20
     - 20 groups, 320 cells
     - 30 groups, 480 cells
   * - worst setup slack, every mode, SS
     - 0 or more
     - +36.6 ps (sign-off)
     - 0 ps at the scan_in latches, which borrow time (sign-off)
   * - worst hold slack, every mode, FF
     - 0 or more
     - +8.9 ps (sign-off)
     - +12.1 ps (sign-off)
   * - hold buffers, SLVT
     - under 8% and 10%, at most 32%
     - 4.05%, 1.30%
     - 5.19%, 0.02%
   * - chain lengths
     - within 10%
     - 579 to 581 flops, 0.3%
     -
   * - stagger at SS and FF
     - 400 ps
     -
     - 870.7 ps; 414.9 ps
   * - shift IR drop at 1.25 times the load
     - 0.5%, 2.5%
     - 0.106%
     - 0.333%
   * - flat timing between registers, four modes, SS and FF
     - 0 or more
     -
     - all eight pass, worst hold +9.4 ps at FF
   * - spare coverage
     - every register within 20 um
     - worst 18.64 um
     - worst 19.11 um, 49 channel registers listed
   * - equivalence of the final partition with the RTL
     - proved
     - EQUIVALENT
     -
   * - netlist scan, BIST, three-tile bench, four-state reset
     - pass
     -
     - 40 of 40 chains at SS and FF, 34 of 34 macros, 9 of 9 ring tests,
       3 seeds
   * - views against flat timing at SS
     - within 8 ps
     - 564 arcs within 8 ps
     - functional view 1,060 arcs within 8 ps; shift and capture views miss
       on the pessimistic side, the deviation above
   * - IR drop and power (sign-off, SS, workload)
     - 0.4% partition, 2.0% top
     - 0.239%; 66.36 mW, 66.41 mW with spares
     - 1.661%; 287.02 mW
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100%; 86.7%, 95.0% (sign-off)
     - 100%; 96.7%, 100% (sign-off)
   * - sign-off
     - SIGNOFF PASS
     - ``tsa_partition``, ``tsa_partition_spare`` and its release run
     - ``tsa_tile_spare``; its release run and ``tsa_tile`` not ended
