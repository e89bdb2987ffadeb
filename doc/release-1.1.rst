Release 1.1 of the time-surface accumulator tile
================================================

Release 1.1 lets a chip reach one tile of the 40 on its configuration ring.
Node 4 of each tile gains ``TILE`` and ``SELECT``: a write to ``TILE`` numbers
the tiles in ring order, and ``SELECT`` names the tile that acts on the
packets for the partitions and the top, or all of them. Until ``SELECT`` is
written a tile behaves as in release 1.0, so 1.0's software runs unchanged.
The interface's section Tiles on one ring gives the rules, and the
integration guide's section Configuration ring shows them on a ring of 40.

The change is a functional ECO on release 1.0's routed tile. The partitions,
their views and the tile's pins, outline, power grid and every unchanged cell
are 1.0's. 1.0's RTL and scripts are unchanged, so ``make`` still builds
release 1.0, and the patches in ``eco/`` and the stage in ``flow/eco/`` build
1.1 from it.

State
-----

Release 1.1 is commit ``65639ca``. Run R020 cloned it into an empty build
folder and ran ``make signoff``, which built release 1.0 and the ECO and
gave SIGNOFF PASS for the partition, the tile and the ECO's configuration
``signoff/tsa_tile_ring_eco.toml``, with every project check, netlist
simulation and three-tile bench run passing on both releases; the release
run ``signoff run signoff/tsa_tile_ring_eco.toml --release`` on that build
gave SIGNOFF PASS too.

Before that, the ECO was built on release 1.0's build and signed off there
(run R016, commit ``28eb90a``), also under the release bars (run R018,
commit ``dd148b1``). Run R019 then built both releases from a clean checkout of
commit ``648d1b8`` with ``make signoff``: release 1.0 gave every figure of
R014 again, and on the ECO's layout every project check, netlist simulation
and three-tile bench run passed. The ECO's sign-off run in that command
started before the partition's own run had ended, and failed two checks that
read that run (levels, and the partition's power in the record); the same
configuration, run again on the same build, gave SIGNOFF PASS, and so did its
release run ``signoff run signoff/tsa_tile_ring_eco.toml --release``. Commit
``c0f723a`` makes ``make signoff`` wait for the partition's run before it
signs the ECO off, and R020 is the first clean run in that order.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Patches
     - ``eco/01_ring_select_rtl.patch`` (the top's ring head, node 4 and
       tail in ``tsa_top_regs``), ``eco/02_ring_select_bench.patch`` (the
       three-tile bench and the model of a chain of tiles) and
       ``eco/03_ring_select_single_tile.patch`` (the single-tile select test),
       applied by ``make eco-src`` to a copy of the sources
   * - ECO stage
     - ``scripts/eco_cones.py`` and ``eco/ring_select.points`` (the changed
       cones), ``flow/eco/ring_select.tcl`` (placement and routing of the new
       cells on 1.0's routed tile), then 1.0's finishing script and GDS merge
   * - Sign-off
     - ``signoff/tsa_tile_ring_eco.toml`` with the tile's limits, a frozen
       table that starts from 1.0's routed tile, and the ECO's goals
   * - Views
     - ``build/eco/handoff`` from ``make handoff``: the tile's GDS, LEF,
       Liberty of the functional, shift and capture modes at SS, TT and FF,
       netlists, SPEF, each mode's SDC and the sign-off configuration, with
       1.0's partition

Figures
-------

Figures come from run R020 on a clean build of commit ``65639ca``, and
equal those of runs R016 on 1.0's build and R019 on a clean build of
``648d1b8``; the bench figures are those of the release run in R020 (and
R018, R019).
Power and IR drop, and every timing figure at a macro pin, are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile 1.1
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (31 checks, inside ``make signoff`` and also with
       ``--release``)
   * - cells added and removed by the ECO
     - at most 400 and 100
     - 313 and 98, none moved or resized
   * - die area
     - 1.0's
     - 66,644.36 um2
   * - worst setup slack, every mode, SS
     - 0 or more
     - 0 ps at the scan_in latches (time borrowed), +7.4 ps on flop paths
   * - worst hold slack, every mode, SS, TT and FF
     - 0 or more
     - +3.0 ps
   * - static IR drop at the workload
     - 2.0%
     - 1.664%
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100%; 93.3%, 90% (the design's bench alone: 90%, 90%)
   * - chains
     - within 10%
     - 574 to 587 flops, 2.3%
   * - hand-off views against flat timing, SS
     - within 8 ps
     - +7.21 ps functional, +4.24 ps shift, +2.71 ps capture
