R020: release 1.1 from one clean make signoff
=============================================

Commit ``65639ca`` was cloned into a new folder with an empty build folder
and built and judged there in one command, ``make signoff THREADS=4``, with
the sign-off command at version 1.6d. The target synthesizes both levels of
release 1.0, builds both layouts to GDS with the partition's views, and then
runs two lines side by side. The first runs ``signoff run`` on the
partition, marks that run's end, runs it on the tile, and then runs the
project's checks with their bad inputs and the netlist simulations with the
four-state reset check. The second applies the patches of ``eco/``, builds
the ECO on 1.0's routed tile, runs the checks, netlist simulations and the
three-tile bench on the ECO's layout, waits for the partition's run to end,
and runs ``signoff run signoff/tsa_tile_ring_eco.toml``. The bench's run on
1.0's netlist, which must fail, follows both lines. This is the order that
commit ``c0f723a`` set after run R019, whose ECO sign-off had started before
the partition's run ended.

The command ran from 01:50 to 04:39 (2 hours 49 minutes) and ended with no
error from make. Every sign-off run in it passed, every project check
passed and refused its bad input, and every netlist simulation and
three-tile bench run passed.

Beside it, in the same build, ``signoff run signoff/tsa_tile_ring_eco.toml
-j 4 --release --out build/signoff/release-eco`` ran from 02:51, after the
partition's run had ended (02:47), to 03:55. ``make handoff THREADS=4``
followed in the same build after the runs, from 05:16 to 06:03.

So release 1.1 is commit ``65639ca``: the tile of 1.0 with the ECO that
``make signoff`` builds from it.

Verdicts
--------

``make signoff THREADS=4`` at ``65639ca`` (excerpt)::

    final: 24284 cells, 3717.2 um2; 1420 hold buffers, 117.6 um2 (3.2% of cell area); 476 clock buffers
    final: 29283 cells, 4637.9 um2; 2884 hold buffers, 266.5 um2 (5.7% of cell area); 465 clock buffers
    eco_cones: add 34 registers and 235 gates, remove 98 cells, 33 pins cut from their old cones
    eco: the bad points are refused
    eco: repair added 44 cells
    eco: after the edits overflow 0.0 edges 0 violations 0 setup -0.0 hold 3.25750732421875 tns 0.0
    final: 29498 cells, 4667.4 um2; 2884 hold buffers, 266.5 um2 (5.7% of cell area); 465 clock buffers
    SIGNOFF PASS tsa_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS hold buffers top: 2884 hold buffers, 266.5 um2 of 4667.4 um2 in 29498 cells, 5.71% (limit under 10%) in build/eco/tsa_tile/final.def
    PASS SLVT top: 16 of 29498 cells, 0.05% (limit 32%) in build/eco/tsa_tile/final.v
    PASS chains: 40 chains of 574 to 587 flops, spread 2.3% of the shortest (limit 10%) in build/eco/tsa_tile/final.v and build/pd/tsa_partition/final.v
    PASS stagger SS: adjacent edges at least 889.2 ps apart (G1 to G2; 974.7 ps without derates), D up to 1221.7 ps, 4D + 2.5 ns = 7.39 ns, 2D = 2.44 ns
    PASS stagger FF: adjacent edges at least 427.1 ps apart (G1 to G2; 472.5 ps without derates), D up to 591.1 ps, 4D + 2.5 ns = 4.86 ns, 2D = 1.18 ns
    PASS shift IR top: VDD 1.68 mV, 0.267% at the load, 0.334% at 1.25 times (limit 2.00% and 2.50%) ... in build/eco/tsa_tile/final.def
    PASS flat timing capture FF: no path between registers below zero; ... hold worst 4.7 ps over all paths ... with build/eco/tsa_tile/final.spef
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    BIST PASS
    ring-sims-eco: 9 tests pass on the ECO's netlist
    SIGNOFF PASS tsa_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tsa_tile_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults
    ring-sims-eco-bad: the bench fails on 1.0's netlist

The ``levels`` and ``record`` lines are the ECO's; they are the two checks
that failed in R019's command, where the ECO's run started before the
partition's run had ended. Here the ECO's sign-off started at 03:25, when
its checks and simulations had ended, 38 minutes after the partition's run
ended, and took 62 minutes.

Release run (64 minutes)::

    signoff run signoff/tsa_tile_ring_eco.toml -j 4 --release --out build/signoff/release-eco
    PASS  coverage     3 of 3 items passed
    PASS  mutants      9 of 9 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  levels       1 of 1 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults

Coverage in the release run is 100% of lines and 100% of branches. It lists
the same five survivors as R017 and R019: four in 1.0's logic that the
specification lists, and ``status_core_q[1]`` stuck at 0, which only the
fault-injecting extra bench reaches and which the release view leaves out.
None lies in the ring logic that the patch changes. The ECO's run inside
``make signoff``, with the extra benches, caught 28 of 30 (93.3%) and 18 of
20 (90%).

Figures
-------

Every figure equals that of R014 for release 1.0 and of R016, R018 and R019
for release 1.1; the record checks of all three sign-off runs compare the
figures with ``runs/signoff.csv`` and all lie within their bounds.

.. list-table:: Release 1.1, R019 and R020
   :header-rows: 1

   * - Figure
     - R019 (clean build of ``648d1b8``)
     - R020 (clean build of ``65639ca``)
   * - sign-off inside ``make signoff``
     - FAIL (levels, record), PASS run again
     - PASS (31 checks)
   * - release run
     - PASS
     - PASS
   * - cells added, removed
     - 313, 98
     - 313, 98 (29,498 cells in the top)
   * - setup, hold (sign-off)
     - 0 ps at the scan_in latches, +7.4 ps on flops; +3.0 ps
     - the same (hold 3.008 ps)
   * - power, die area
     - 287.31 mW, 66,644.36 um2
     - 287.31 mW, 66,644.36 um2
   * - hold buffers, SLVT
     - 5.71%, 0.05%
     - 5.71%, 0.05%
   * - chains
     - 574 to 587 flops, 2.3%
     - the same
   * - stagger SS, FF
     - 889.2 ps, 427.1 ps
     - 889.2 ps, 427.1 ps
   * - shift IR at 1.25 times
     - 0.334%
     - 0.334%
   * - flat timing, worst hold between registers
     - +4.7 ps (capture FF)
     - +4.7 ps (capture FF)
   * - mutants (design's bench alone), coverage
     - 90%, 90%; 100%, 100%
     - 90%, 90%; 100%, 100%

Release 1.0 in the same command: partition SIGNOFF PASS (29 checks), tile
SIGNOFF PASS (30 checks, record 23 of 23, hold 3.064 ps, power 287.30 mW),
hold buffers 3.16% and 5.75%, chains 574 to 575, stagger 888.9 and 426.9 ps,
shift IR 0.100% and 0.334%, flat timing worst hold +5.0 ps, the netlist scan
runs at SS and FF, BIST and the four-state reset check (three seeds) as in
R014.

Flat timing still reads the event port's input paths below zero at SS in
func and bist, against a mean clock arrival that also counts the
partitions' registers: -14.4 ps at 60 port paths on 1.1's layout and
-13.2 ps at 57 on 1.0's, as in R019. The sign-off's slack check passes them.

After the runs
--------------

After the three runs had ended, a ``make -q signoff`` on the build, meant as
a query, ran the target's recursive makes, which make runs even under
``-q``, and started the partition's sign-off run again. It was stopped after
about 27 minutes. It emptied that run's folder, so the partition's verdict
above comes from the command's log; the folders of the tile's, the ECO's
and the release run are as those runs left them. Nothing in the layouts changed.

Hand-off
--------

``make handoff THREADS=4`` on the same build (excerpt, exit status 0)::

    handoff: 44 files in build/handoff, listed in build/handoff/MANIFEST
    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps
    handoff: 44 files in build/eco/handoff, listed in build/eco/handoff/MANIFEST
    model arcs tsa_tile SS: hold_rising: 164 arcs, largest difference +7.21 ps at evt_valid from core_clk rise
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    model arcs tsa_tile_shift SS: max_clock_tree_path: 2 arcs, largest difference +4.24 ps at scan_clk from - rise
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    model arcs tsa_tile_capture SS: max_clock_tree_path: 2 arcs, largest difference +2.71 ps at scan_clk from - rise
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps
    handoff: the bad view is refused
    handoff: the bad shift view is refused

Release 1.1's views in ``build/eco/handoff`` match flat timing within
+7.21 ps (functional), +4.24 ps (shift) and +2.71 ps (capture), and 1.0's
within +6.91 ps (partition), +7.22 ps, +4.02 ps and +2.63 ps, as in R019.
``make picture-eco picture-tile-routed`` on this build then drew the
committed pictures ``runs/images/tile_eco_routed.png`` and
``runs/images/tile_routed.png`` byte for byte.

Not run
-------

* The ordering models (``make model``) were not run on this checkout.
* The equivalence checker (tools/README.rst) was not run on the ECO's whole
  tile here; it gave no answer in R016 and R019. The sign-off command's ``rtl`` and ``equiv`` checks prove
  the ECO's netlist.

Times on this machine (15 cores): ``make signoff`` took 2 hours 49 minutes,
against 3 hours 29 minutes in R019, since the ECO's checks and simulations
now run while the partition is signed off. The layouts of both releases
were written by 02:17; the partition's sign-off run ended at 02:47, the
tile's took 67 minutes and the ECO's 62, each at four jobs with the other
line and the release run beside it.
