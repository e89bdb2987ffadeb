Release 1.3 of the time-surface accumulator tile
================================================

Release 1.3 is a new layout of both levels, every layer included. Its
sources carry tile selection, which release 1.1 added as an ECO, the drop
counts and revision of the plan's release 1.3, and three mends of behaviour
that every earlier release shows:

* A lane that was primed or retired reads 0 in every frame until its next
  event, across every settings write and ring reset that the interface
  allows. Earlier releases could show such a lane as a recent event once
  ``REWRITE_AGE`` rose. Each sweep now takes ``REWRITE_AGE`` at its start
  (interface, section Markers and sweeps).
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

Release 1.3 is not yet made. Run R024, one ``make signoff`` from a clean
checkout of ``1e3d86b`` fast-forwarded to ``046a404`` before its first
sign-off run, built both levels and their spare stages, proved the final
partition equal to the RTL, and passed the netlist simulations, the
three-tile bench and the four-state reset check on the final layouts. Two of
the project's checks fail on the final tile and stand in
``signoff/pending``: the stagger at FF (388.8 ps between G3 and G4 against
400 ps) and flat timing in shift and capture at FF (hold -8.6 ps on five
paths from a partition's ``core_clk`` registers into its ``ring_clk``
registers). Both partition configurations gave SIGNOFF PASS; the tile's two
runs were still running when this note was written, and the run record gives
their state. Commit ``783f2bc`` raises the partition's allowance for its two
clock pins from 15 to 35 ps; on a development build both checks pass (run
R025), and a clean run of it is still to be made. Release 1.2 stays the
current release.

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

Figures come from run R024. Timing is the layout flow's own at the finishing
stage unless a row names sign-off. Power and IR drop are sign-off's
estimates.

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
     - 29 groups, 464 cells
   * - worst setup slack, every mode, SS (layout flow)
     - 0 or more
     - +18.5 ps
     - 0 ps at the scan_in latches, which borrow time
   * - worst hold slack, every mode, FF (layout flow)
     - 0 or more
     - +9.7 ps
     - +13.5 ps
   * - hold buffers, SLVT
     - under 8% and 10%, at most 32%
     - 2.42%, 1.34%
     - 5.00%, 0.01%
   * - chain lengths
     - within 10%
     - 578 to 580 flops, 0.3%
     -
   * - stagger at SS and FF
     - 400 ps
     -
     - 812.3 ps; 388.8 ps, a miss
   * - shift IR drop at 1.25 times the load
     - 0.5%, 2.5%
     - 0.134%
     - 0.330%
   * - flat timing between registers, four modes, SS and FF
     - 0 or more
     -
     - func and bist pass; shift and capture at FF hold -8.6 ps, a miss
   * - spare coverage
     - every register within 20 um
     - worst 18.83 um
     - worst 19.32 um, 56 channel registers listed
   * - equivalence of the final partition with the RTL
     - proved
     - EQUIVALENT
     -
   * - netlist scan, BIST, three-tile bench, four-state reset
     - pass
     -
     - 40 of 40 chains at SS and FF with ``scan_in`` at 0.1 and 2.4 ns, 34
       of 34 macros (``ID`` 0x1800 to 0x1803), 9 of 9 ring tests, 3 seeds
   * - coverage, mutants (all, control) of the tile's bench
     - 90%; 85%, 70%
     -
     - 100%; 96.7%, 100% (the design's bench alone 96.7%, 95.0%), in CI's
       run on ``046a404``
