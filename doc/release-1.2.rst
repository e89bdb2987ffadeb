Release 1.2 of the time-surface accumulator tile
================================================

Release 1.2 prepares the tile for metal-only fixes. It places groups of spare
cells on both levels: 20 groups of 16 cells in the partition, the same in all
four copies, and 29 in the top. Every register of a level lies within 20 um
of a group, and the ordering unit, the store's write path, the router, the
ring head and tail, node 4 and the frame control each have a group more.
Every spare input is tied low, every output is free, and the spare flops hang
on the clock leaves of the logic beside them, so that a later fix needs new
metal masks only. Function, ports, outline, pins, the power grid and every
cell of release 1.1 stay as they are. The specification's section Release
1.2: spare cells derives the groups, and the integration guide's section
Metal-only fixes says how a fix uses them.

The change is made by scripted stages on the released routed databases: the
partition's on release 1.0's routed partition, and the tile's on release
1.1's routed tile with the 1.2 partition's views. ``make`` still builds and
signs off releases 1.0 and 1.1 as they were.

State
-----

Release 1.2 is commit ``e0bf78c``. Run R022 cloned it (from ``8d551fa``,
whose build inputs are the same) into an empty build folder and ran
``make signoff``, which built releases 1.0, 1.1 and 1.2 and gave SIGNOFF PASS
for all five configurations, with every project check, netlist simulation,
three-tile bench run and the spare coverage check passing; the release runs
of ``signoff/tsa_partition_spare.toml`` and ``signoff/tsa_tile_spare.toml``
on that build gave SIGNOFF PASS too. Run R021 had first built both stages on
release 1.1's build, with the same figures, and wrote 1.2's hand-off views.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Placement of the groups
     - ``scripts/spare_place.py``, which writes each level's edits, its spare
       inventory and a report
   * - Stages
     - ``flow/spare/spares.tcl`` (the groups added with every cell locked,
       and only the spares' nets routed), then 1.0's finishing and view
       scripts and GDS merge, driven by ``flow/spare.mk``
   * - Sign-off
     - ``signoff/tsa_partition_spare.toml`` and ``signoff/tsa_tile_spare.toml``,
       each with its level's locked limits, a frozen table that starts from
       the release's routed database, and the stage's goals
   * - Checks
     - ``scripts/spare_coverage.py`` (coverage, mix, ties and free outputs),
       and the project's checks and netlist simulations on 1.2's layouts
   * - Views
     - ``build/spare/handoff`` from ``make handoff``: both levels' GDS, LEF,
       Liberty at SS, TT and FF (the tile's also in shift and capture),
       netlists, SPEF, each mode's SDC, the sign-off configurations and the
       spare inventories ``tsa_partition_spares.csv`` and
       ``tsa_tile_spares.csv``

Figures
-------

Figures come from run R022 on a clean build of commit ``e0bf78c`` and equal
those of run R021; the hand-off figure is R021's. Power and IR drop, and
every timing figure at a macro pin, are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition 1.2
     - Tile 1.2
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks, also with ``--release``)
     - SIGNOFF PASS (31 checks, also with ``--release``)
   * - cells added, removed, moved
     - planned to planned + 20, 0, 0
     - 320, 0, 0
     - 464, 0, 0
   * - nets rerouted
     - three per changed net
     - 84 of at most 123
     - 93 of at most 171
   * - die area
     - the release's
     - 11,172.25 um2
     - 66,644.36 um2
   * - worst setup slack, every mode, SS
     - 0 or more
     - +34.3 ps
     - 0 ps at the scan_in latches, +7.5 ps on flop paths
   * - worst hold slack, every mode, SS, TT and FF
     - 0 or more
     - +9.7 ps
     - +2.9 ps
   * - static IR drop at the workload
     - 0.4%, 2.0%
     - 0.309%
     - 1.666%
   * - power at the workload, sign-off (IR load)
     -
     - 66.62 mW
     - 287.60 mW
   * - power at the workload, specification's macro model (estimate)
     -
     - 18.23 mW
     - 87.80 mW
   * - spare coverage
     - every register within 20 um
     - worst 19.11 um
     - worst 19.40 um
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100%; 90%, 100%
     - 100%; 90%, 90% (the design's bench alone)
   * - hand-off views against flat timing, SS
     - within 8 ps
     - +6.91 ps
     - +7.21 ps functional, +4.16 ps shift, +2.64 ps capture
