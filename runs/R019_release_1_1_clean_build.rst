R019: releases 1.0 and 1.1 from a clean checkout
=================================================

Commit ``648d1b8`` was cloned into a new folder with an empty build folder
and built and judged there in one command, ``make signoff THREADS=4``. At
that commit the target synthesizes both levels of release 1.0, builds both
layouts to GDS with the partition's views, and then runs two lines side by
side: the first runs ``signoff run`` on the partition and then on the tile,
the project's checks with their bad inputs and the netlist simulations with
the four-state reset check; the second applies the patches of ``eco/``,
builds the ECO on 1.0's routed tile, runs ``signoff run
signoff/tsa_tile_ring_eco.toml`` and then the checks, netlist simulations
and the three-tile bench on the ECO's layout. The bench's run on 1.0's
netlist, which must fail, follows both lines. The sign-off command was
version 1.6d.

Beside it, in the same build, ``signoff run signoff/tsa_tile_ring_eco.toml
-j 4 --release --out build/signoff/release-eco`` ran from 22:17, after the
partition's own run had ended (21:59). ``make handoff`` followed the runs in
the same build, after a pull to ``c0f723a``, whose changes touch only the
sign-off target and the tools' guide.

A first try, and the ECO's early sign-off
-----------------------------------------

* At commit ``f54abb6`` the same command stopped in the ECO stage 25 minutes
  in: the router could not write its report of the changed nets into
  ``build/eco/tsa_tile/reports``, a folder that the build of R016 had from
  earlier stages and a clean build lacks. ``648d1b8`` creates it, and runs
  the bench's expected failure on 1.0's netlist after both lines, since the
  first line writes that netlist.
* In this run the ECO's sign-off started at 21:22, while the partition's own
  run was still going. It failed two checks, and passed the other 29:

  ::

      FAIL  levels       0 of 1 items passed, 0 s
              fail tsa_partition: no run of its own has judged this GDS; see 'signoff help levels'
      FAIL  record       22 of 23 items passed, 0 s
              fail power_mw: 21.033, recorded as 287.31 (within 5.75)
      SIGNOFF FAIL tsa_tile_ring_eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

  The tile's levels check wants each partition's GDS judged by the
  partition's own run, and the tile's power counts each partition at the
  figure of that run (66.57 mW), so 21.033 mW is the top alone. So
  ``make signoff`` ended with exit status 2. The same configuration, run
  again on the same build once the partition's run had ended, passed (below).
  Commit ``c0f723a`` makes the second line wait for the partition's run
  before it signs the ECO off, and runs its checks and simulations first.
  ``make signoff`` from a clean checkout of ``c0f723a`` has not run.

Verdicts
--------

``make signoff THREADS=4`` at ``648d1b8`` (excerpt, exit status 2 for the
ECO's early sign-off run alone)::

    final: 24284 cells, 3717.2 um2; 1420 hold buffers, 117.6 um2 (3.2% of cell area); 476 clock buffers
    final: 29283 cells, 4637.9 um2; 2884 hold buffers, 266.5 um2 (5.7% of cell area); 465 clock buffers
    eco_cones: add 34 registers and 235 gates, remove 98 cells, 33 pins cut from their old cones
    eco: the bad points are refused
    eco: repair added 44 cells
    final: 29498 cells, 4667.4 um2; 2884 hold buffers, 266.5 um2 (5.7% of cell area); 465 clock buffers
    SIGNOFF PASS tsa_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS hold buffers top: 2884 hold buffers, 266.5 um2 of 4667.4 um2 in 29498 cells, 5.71% (limit under 10%) in build/eco/tsa_tile/final.def
    PASS chains: 40 chains of 574 to 587 flops, spread 2.3% of the shortest (limit 10%) in build/eco/tsa_tile/final.v and build/pd/tsa_partition/final.v
    PASS stagger SS: adjacent edges at least 889.2 ps apart (G1 to G2; 974.7 ps without derates), D up to 1221.7 ps, 4D + 2.5 ns = 7.39 ns, 2D = 2.44 ns
    PASS stagger FF: adjacent edges at least 427.1 ps apart (G1 to G2; 472.5 ps without derates), D up to 591.1 ps, 4D + 2.5 ns = 4.86 ns, 2D = 1.18 ns
    PASS shift IR top: VDD 1.68 mV, 0.267% at the load, 0.334% at 1.25 times (limit 2.00% and 2.50%) ... in build/eco/tsa_tile/final.def
    PASS flat timing capture FF: no path between registers below zero; ... hold worst 4.7 ps over all paths ... with build/eco/tsa_tile/final.spef
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    BIST PASS
    ring-sims-eco: 9 tests pass on the ECO's netlist
    ring-sims-eco-bad: the bench fails on 1.0's netlist

``signoff run signoff/tsa_tile_ring_eco.toml -j 4``, run again on this build
after the partition's run (78 minutes)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release run (78 minutes)::

    signoff run signoff/tsa_tile_ring_eco.toml -j 4 --release --out build/signoff/release-eco
    PASS  coverage     3 of 3 items passed
    PASS  mutants      9 of 9 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  levels       1 of 1 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release run lists the same five survivors as R017: the four in 1.0's
logic that the specification lists, and ``status_core_q[1]`` stuck at 0,
which only the fault-injecting extra bench reaches and which the release
view leaves out. None lies in the ring logic that the patch changes.

``make handoff`` on the same build (excerpt, exit status 0)::

    handoff: 44 files in build/handoff, listed in build/handoff/MANIFEST
    handoff: 44 files in build/eco/handoff, listed in build/eco/handoff/MANIFEST
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps
    model arcs tsa_tile SS: hold_rising: 164 arcs, largest difference +7.21 ps at evt_valid from core_clk rise
    model arcs tsa_tile_shift SS: max_clock_tree_path: 2 arcs, largest difference +4.24 ps at scan_clk from - rise
    model arcs tsa_tile_capture SS: max_clock_tree_path: 2 arcs, largest difference +2.71 ps at scan_clk from - rise
    handoff: the bad view is refused
    handoff: the bad shift view is refused

The last three ``model arcs`` lines are 1.1's. ``make picture-eco
picture-tile-routed`` on this build drew the committed pictures
``runs/images/tile_eco_routed.png`` and ``runs/images/tile_routed.png`` byte
for byte.

Figures
-------

Every figure equals that of R014 for release 1.0 and of R016 and R018 for
release 1.1: the record checks compare the sign-off figures with
``runs/signoff.csv`` and all lie within their bounds, and every project
check printed R014's and R016's values.

.. list-table:: Release 1.1, R016 and R019
   :header-rows: 1

   * - Figure
     - R016 (1.0's build)
     - R019 (clean build)
   * - cells added, removed
     - 313, 98
     - 313, 98 (29,498 cells in the top)
   * - setup, hold (sign-off)
     - 0 ps at the scan_in latches, +7.4 ps on flops; +3.0 ps
     - the same
   * - IR drop, power
     - 1.664%, 287.3 mW
     - 1.664%, 287.31 mW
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
     - 90%, 90% (R018); 100%, 100%
     - 90%, 90%; 100%, 100%

Release 1.0 on the same build: partition SIGNOFF PASS (29 checks), tile
SIGNOFF PASS (30 checks, record 23 of 23), hold buffers 3.16% and 5.75%,
chains 574 to 575, stagger 888.9 and 426.9 ps, shift IR 0.100% and 0.334%,
flat timing worst hold +5.0 ps, the netlist simulations and the four-state
reset check as in R014.

Equivalence of the whole tile
-----------------------------

Outside ``make``, three more jobs of the equivalence checker (tools/README.rst) were run on R016's netlists of the
ECO while this run went on, each with an hour's budget or refused at once;
none gave an answer. The tools' guide says which and why. The sign-off
command's ``rtl`` and ``equiv`` checks prove the ECO's netlist, as above.

Not run
-------

* ``make signoff`` from a clean checkout of ``c0f723a``, whose order of the
  ECO's sign-off would have passed this run in one piece. Until it has run,
  release 1.1 names no commit.
* The ordering models (``make model``) were not run on this checkout.

Times on this machine (15 cores): ``make signoff`` took 3 hours 29 minutes,
of which the layouts took 25 minutes; the partition's sign-off run took 47,
the tile's 82 and the ECO's 91 minutes, each at four jobs with the other
lines beside it.
