Release 1.3 of the time-surface accumulator tile
================================================

Release 1.3 is the first metal-only fix of the tile, made on the spare cells
of release 1.2. Every ``DROP_COUNT`` stops at 255 instead of wrapping, a
partition's count is cleared at the start of its BIST run, ``DROP_COUNT`` bit
15 shows that a partition's store is valid, and ``ID`` bits 15:12 give the
metal revision 1. The interface's section Drop counts and revision gives the
behaviour, and what software written for releases 1.0 to 1.2 sees. Ports,
outline, pins, the power grid and every cell of release 1.2, fill included,
stay as they are, so the fix needs new masks for M1 to M4 and V1 to V3 only.
The specification's section Release 1.3 gives the logic of each level's fix
by spare cell, and the integration guide's section Metal-only fixes uses it
as its worked example.

The RTL change is a patch in ``eco/drop_count/``, applied after release
1.1's patches to a copy of the sources. Each level's fix is a scripted stage
on release 1.2's final, filled database: the pins that ``flow/drop/*.fix``
lists are moved onto their nets, and the changed nets are routed in a
scratch session with every other net held. ``make`` still builds and signs
off releases 1.0, 1.1 and 1.2 as they were.

State
-----

Release 1.3 is not yet made. Run R023 built both fixes on the development
build of release 1.2 and gave SIGNOFF PASS for
``signoff/tsa_partition_drop_eco.toml`` and ``signoff/tsa_tile_drop_eco.toml``, with every project check and netlist
simulation passing on 1.3's layouts. One
``make signoff`` from a clean checkout, which builds releases 1.0 to 1.3 and
signs off all seven configurations, and the release runs of both 1.3
configurations have not run; they name the release commit. ``make handoff``
wrote 1.3's views in R023, with every SS model within 8 ps of flat timing.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - RTL, bench and reference model
     - ``eco/drop_count/01_drop_count_rtl.patch`` and
       ``eco/drop_count/02_drop_count_bench.patch``, applied by
       ``make drop-src`` into ``build/drop/src``
   * - The fix of each level
     - ``flow/drop/tsa_partition.fix`` and ``flow/drop/tsa_tile.fix``;
       ``scripts/metal_fix.py`` (the pins moved, dead wiring cut, the
       scratch session planned and its wiring joined to the changed nets);
       ``flow/drop/route.tcl`` (the scratch session) and
       ``flow/drop/finish.tcl``, driven by ``flow/drop.mk``
   * - Sign-off
     - ``signoff/tsa_partition_drop_eco.toml`` and
       ``signoff/tsa_tile_drop_eco.toml``, each with its level's locked
       limits, a frozen table that starts from release 1.2's final database
       and holds V4 to M9, and goals that allow no cell change
   * - Checks
     - the project's checks, the spare coverage check with the used spares
       listed, both mask lists (``scripts/mask_list.py``) and the fix's own
       checks on their bad inputs (``make checks-drop``); the netlist
       simulations, the three-tile bench and the four-state reset check on
       1.3's netlists
   * - Views
     - ``build/drop/handoff`` from ``make handoff``, as for release 1.2, with
       the spare inventories marked by the cells that the fix uses and each
       level's mask list

Masks
-----

Each level's GDS differs from release 1.2's on these layers only, by the
layer-by-layer comparison of ``scripts/mask_list.py`` (run R023). A metal
order for release 1.3 takes these seven masks:

.. list-table::
   :header-rows: 1

   * - Level
     - Layers that differ
     - Layers held
   * - partition
     - M1, M2, M3, M4, V1, V2, V3 (7 of 34 layers in the GDS)
     - every base layer, V4 to M6, labels and pins
   * - tile, with the four partitions
     - M1, M2, M3, M4, V1, V2, V3 (7 of 46 layers in the GDS)
     - every base layer, V4 to M9, labels and pins

Figures
-------

Figures come from run R023 on the development build of release 1.2, with
the scripts of commit ``f957372``. Power and IR drop, and every timing figure
at a macro pin, are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition 1.3
     - Tile 1.3
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most the listed changed nets
     - 41 of 41
     - 9 of 9
   * - die area
     - release 1.2's
     - 11,172.25 um2
     - 66,644.36 um2
   * - worst setup slack, every mode, SS
     - 0 or more
     - +34.3 ps
     - 0 ps at the scan_in latches, +8.0 ps on flop paths
   * - worst hold slack, every mode, SS, TT and FF
     - 0 or more
     - +9.7 ps
     - +3.0 ps
   * - worst setup of a new path, SS
     - 0 or more
     - +125.4 ps
     - +137.7 ps
   * - static IR drop at the workload
     - 0.4%, 2.0%
     - 0.309%
     - 1.666%
   * - power at the workload, sign-off (IR load)
     -
     - 66.62 mW
     - 287.59 mW
   * - power at the workload, specification's macro model (estimate)
     -
     - 18.23 mW
     - 87.79 mW
   * - chains
     - within 10%
     - 574 to 587 flops, 2.3%
     - 
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100%; 90%, 90%
     - 100%; 93.3%, 85% (the design's bench alone: 93.3%, 80%)
   * - hand-off views against flat timing, SS
     - within 8 ps
     - +6.42 ps
     - +7.21 ps functional, +4.19 ps shift, +2.68 ps capture
