Runs
====

Each row is one run that decided something. Timing is in ps from the layout
flow's own analysis (SS for setup, FF for hold, 5% OCV, uncertainty 27 ps setup
and 8 ps hold) unless the record says sign-off. Hold is the worst hold slack
over the four modes. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R001
     - both
     - synthesis
     - +9 (partition), -70 (tile, flat estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,038 partition, 3,147 top
     - `R001 <R001_synthesis.rst>`_
   * - R002
     - partition
     - placement
     - 0 (worst +32.9)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,348 at floorplan
     - `R002 <R002_partition_place.rst>`_
   * - R003
     - tile
     - placement
     - 0 (worst +10.7)
     - 0
     - n/a
     - 12 tracks (trial global route)
     - n/a
     - see record
     - `R003 <R003_tile_place.rst>`_
   * - R004
     - partition
     - GDS
     - +29.0
     - 0
     - +1.5
     - 0
     - 0
     - 3,653
     - `R004 <R004_partition_route.rst>`_
   * - R005
     - partition
     - sign-off
     - -41 (sign-off, func SS)
     - -0.041
     - see record
     - 0
     - 0
     - 3,607
     - `R005 <R005_partition_signoff_first.rst>`_
   * - R006
     - partition
     - sign-off
     - +165 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 3,653
     - `R006 <R006_partition_signoff_second.rst>`_
   * - R007
     - tile
     - GDS
     - +3.1
     - 0
     - +11.3
     - 0
     - 0
     - see record
     - `R007 <R007_tile_closure.rst>`_
   * - R008
     - partition
     - sign-off, PASS
     - +39 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 3,681
     - `R008 <R008_partition_signoff_pass.rst>`_
   * - R009
     - tile
     - sign-off
     - -345 (sign-off, SI paths)
     - -3.162
     - -3,018 (sign-off, shift)
     - 0
     - 0
     - 4,296
     - `R009 <R009_tile_signoff_first.rst>`_
   * - R010
     - tile
     - GDS, partial sign-off
     - see record
     - see record
     - see record
     - 0
     - 0
     - see record
     - `R010 <R010_tile_scan_stagger.rst>`_
   * - R011
     - tile
     - sign-off ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R011 <R011_tile_grid_ir.rst>`_
   * - R012
     - both
     - sign-off, PASS at both levels
     - +34.3 (partition), 0 at latches and +7.0 on flops (tile), sign-off
     - 0
     - +9.7 (partition), +3.1 (tile), sign-off
     - 0
     - 0
     - 3,717 partition, 4,638 top
     - `R012 <R012_signoff_both_levels.rst>`_
   * - R013
     - both
     - release runs, PASS at both levels
     - as R012
     - 0
     - as R012
     - 0
     - 0
     - as R012
     - `R013 <R013_release_runs.rst>`_
   * - R014
     - both
     - release 1.0: make signoff from a clean checkout, release runs, PASS
       at both levels
     - +34.3 (partition), 0 at latches and +7.0 on flops (tile), sign-off
     - 0
     - +9.7 (partition), +3.1 (tile), sign-off
     - 0
     - 0
     - 3,717 partition, 4,638 top
     - `R014 <R014_release_1_0.rst>`_
   * - R015
     - tile
     - hand-off views of shift and capture on release 1.0's routed tile
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R014
     - `R015 <R015_test_mode_views.rst>`_
   * - R016
     - tile
     - release 1.1 ECO on 1.0's routed tile: SIGNOFF PASS of
       tsa_tile_ring_eco, checks, netlist and three-tile simulations, hand-off
     - 0 at latches and +7.4 on flops, sign-off
     - 0
     - +3.0, sign-off
     - 0
     - 0
     - 4,667 top (313 cells added, 98 removed)
     - `R016 <R016_ring_select_eco.rst>`_
   * - R017
     - tile
     - single-tile select test in the patched bench for the release bars;
       bench and gatesim on R016's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R016
     - `R017 <R017_select_test.rst>`_
   * - R018
     - tile
     - release run of tsa_tile_ring_eco on R016's layout, PASS
     - 0 at latches and +7.4 on flops, sign-off
     - 0
     - +3.0, sign-off
     - 0
     - 0
     - as R016
     - `R018 <R018_eco_release_run.rst>`_
   * - R019
     - both
     - make signoff from a clean checkout of 648d1b8: 1.0 and the ECO pass
       every sign-off, check and simulation, but the ECO's sign-off ran before
       the partition's run ended and failed levels and record, and passed run
       again; release run of the ECO PASS
     - 0 at latches, +7.0 (1.0) and +7.4 (1.1) on flops, sign-off
     - 0
     - +3.1 (1.0), +3.0 (1.1), sign-off
     - 0
     - 0
     - as R014 and R016
     - `R019 <R019_release_1_1_clean_build.rst>`_
   * - R020
     - both
     - make signoff from a clean checkout of 65639ca: 1.0 and the ECO pass
       every sign-off (partition 29, tile 30, ECO 31 checks), check and
       simulation in one piece; release run of the ECO PASS; release 1.1
     - 0 at latches, +7.0 (1.0) and +7.4 (1.1) on flops, sign-off
     - 0
     - +3.1 (1.0), +3.0 (1.1), sign-off
     - 0
     - 0
     - as R014 and R016
     - `R020 <R020_release_1_1.rst>`_
   * - R021
     - both
     - release 1.2's spare stages on release 1.1's build: 20 groups in the
       partition and 29 in the top, both configurations SIGNOFF PASS (the
       partition also with --release), every check and simulation on 1.2's
       layouts
     - +34.3 (partition); 0 at latches, +7.5 on flops (tile), sign-off
     - 0
     - +9.7 (partition), +2.9 (tile), sign-off
     - 0
     - 0
     - 3,756.3 partition, 4,724.1 top
     - `R021 <R021_spare_cells.rst>`_
   * - R022
     - both
     - make signoff from a clean checkout of 8d551fa, fast-forwarded to
       e0bf78c: 1.0, 1.1 and 1.2 pass every sign-off (partition 29, tile 30,
       ECO 31, 1.2 partition 30, 1.2 tile 31 checks), check and simulation in
       one piece; release runs of both 1.2 configurations PASS; release 1.2
     - as R021
     - 0
     - as R021
     - 0
     - 0
     - as R021
     - `R022 <R022_release_1_2.rst>`_
   * - R023
     - both
     - release 1.3's metal-only fix on release 1.2's development build: 15
       spare cells in the partition and 3 in the top, 41 and 9 changed nets
       routed on M1 to M4 with every other net held, both configurations
       SIGNOFF PASS (partition 29, tile 30 checks), masks M1 to M4 and V1 to
       V3 only, every check and simulation on 1.3's layouts
     - +34.3 (partition); 0 at latches, +8.0 on flops (tile), sign-off
     - 0
     - +9.7 (partition), +3.0 (tile), sign-off
     - 0
     - 0
     - 3,756.3 partition, 4,724.1 top
     - `R023 <R023_drop_count_fix.rst>`_
   * - R024
     - both
     - release 1.3 as a new layout, first clean ``make signoff``: both levels
       and their spare stages to GDS with no router fault, final partition
       proved equal to the RTL, netlist simulations, three-tile bench and
       reset check pass; stagger at FF (388.8 ps) and flat hold at FF in
       shift and capture (-8.6 ps) miss
     - +18.5 (partition); 0 at latches (tile)
     - 0
     - +9.7 (partition), +13.5 (tile)
     - 0
     - 0
     - 3,804.8 partition, 4,654.4 top
     - `R024 <R024_release_1_3_layout.rst>`_
   * - R025
     - both
     - development build with the partition's pin allowance for its two
       clock trees raised from 15 to 35 ps: flat timing passes in all four
       modes at SS and FF (worst hold +10.9 ps) and the stagger at FF reads
       406.2 ps; no sign-off run
     - +21.9 (partition); 0 at latches (tile), layout flow
     - 0
     - +10.9 flat at FF
     - 0
     - 0
     - 3,856.4 partition, 4,622.9 top
     - `R025 <R025_test_pin_skew.rst>`_
   * - R026
     - both
     - release 1.3 from a clean checkout of ``b52c05f`` with the 35 ps pin
       allowance: every project check passes (stagger at FF 406.2 ps, flat
       timing in all modes, worst hold +10.9 ps), both partition
       configurations SIGNOFF PASS, netlist simulations, three-tile bench,
       reset check and final partition's equivalence pass; the tile's view
       misses the hand-off's 8 ps on one arc (+9.43 ps, pessimistic)
     - +22.7 (partition, sign-off); 0 at latches (tile)
     - 0
     - +10.9 flat at FF
     - 0
     - 0
     - 3,856.4 partition, 4,622.9 top
     - `R026 <R026_release_1_3.rst>`_
   * - R027
     - both
     - release 1.3 with the corrected expiry rule from a clean checkout of
       ``5aa2311``: the bench's new cases fail before the mend and pass
       after it; every project check passes (stagger at FF 414.9 ps, flat
       timing in all modes, worst hold +9.4 ps); SIGNOFF PASS for
       ``tsa_partition``, ``tsa_partition_spare`` (and its release run) and
       ``tsa_tile_spare``; the tile's test-mode views miss the hand-off's
       8 ps on the pessimistic side
     - +36.6 (partition, sign-off); 0 at latches (tile)
     - 0
     - +8.9 (partition), +12.1 (tile), sign-off
     - 0
     - 0
     - 3,859.9 partition, 4,896.3 top
     - `R027 <R027_release_1_3.rst>`_
