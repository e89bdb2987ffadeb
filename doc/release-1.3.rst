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

Release 1.3 is not yet made. Run R026 built it from a clean checkout of
``b52c05f``, whose partition allows 35 ps between its two clock pins. Both
partition configurations gave SIGNOFF PASS, and the spare partition passed
its release run; every project check passes on the final layouts, among
them the stagger at FF (406.2 ps against 400 ps) and flat timing in all four
modes at SS and FF (worst hold +10.9 ps), which the first clean run of 1.3
(R024) missed; the final partition is proved equal to the RTL; and the
netlist simulations, the three-tile bench and the four-state reset check
pass. The final tile's release run passed 29 checks and failed levels and
record, because it started before the partition's runs had ended and so
read no partition run; its full run, after the partition's, is still to be
made. Release 1.2 stays the current release until it passes.

Deviation in the hand-off: the tile's functional timing view at SS asks
392.22 ps of hold at ``evt_valid`` (falling) after ``core_clk``, where flat
timing of the final layouts gives 382.79 ps, 9.43 ps apart against the 8 ps
that the hand-off's comparison allows. The view is the more pessimistic, so
a chip that meets it meets the tile. The other 3,563 arcs of the four views
at SS lie within 8 ps (``signoff/pending``, ``handoff_arcs``).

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

Figures come from run R026. Timing is sign-off's where the row says so,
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
     - 28 groups, 448 cells
   * - worst setup slack, every mode, SS
     - 0 or more
     - +22.7 ps (sign-off)
     - 0 ps at the scan_in latches, which borrow time (layout flow)
   * - worst hold slack, every mode, FF
     - 0 or more
     - +10.8 ps (sign-off)
     - +3.8 ps (layout flow)
   * - hold buffers, SLVT
     - under 8% and 10%, at most 32%
     - 3.86%, 1.46%
     - 6.04%, 0.01%
   * - chain lengths
     - within 10%
     - 578 to 580 flops, 0.3%
     -
   * - stagger at SS and FF
     - 400 ps
     -
     - 841.4 ps; 406.2 ps
   * - shift IR drop at 1.25 times the load
     - 0.5%, 2.5%
     - 0.126%
     - 0.331%
   * - flat timing between registers, four modes, SS and FF
     - 0 or more
     -
     - all eight pass, worst hold +10.9 ps at FF
   * - spare coverage
     - every register within 20 um
     - worst 18.92 um
     - worst 19.36 um, 52 channel registers listed
   * - equivalence of the final partition with the RTL
     - proved
     - EQUIVALENT
     -
   * - netlist scan, BIST, three-tile bench, four-state reset
     - pass
     -
     - 40 of 40 chains at SS and FF, 34 of 34 macros (``ID`` 0x1800 to
       0x1803), 9 of 9 ring tests, 3 seeds
   * - views against flat timing at SS
     - within 8 ps
     - 564 arcs within 8 ps
     - shift and capture views within 8 ps; functional view one hold arc
       at ``evt_valid`` +9.43 ps, the deviation above
   * - IR drop and power of the partition (sign-off, SS, workload)
     - 0.4%
     - 0.292%; 66.63 mW, 66.68 mW with spares
     -
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100%; 90.0%, 100% (sign-off)
     - 100%; 96.7%, 100% (CI on ``b52c05f``)
