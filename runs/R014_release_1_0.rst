R014: release 1.0 from a clean checkout
=======================================

Release 1.0 is commit ``2a9eb19``. It was cloned into a new folder with an
empty build folder and built and judged there in one command,
``make signoff THREADS=4``, which synthesizes both levels, builds both
layouts to GDS with the partition's views, runs ``signoff run`` on both
levels, the project's checks with their bad inputs (``make -k checks
checks-bad``) and the netlist simulations with the four-state reset check
(``make -k netlist-sims xcheck``). The release runs ``signoff run
signoff/tsa_partition.toml --release`` and ``signoff run
signoff/tsa_tile.toml --release`` followed on that build, in folders of their
own, and ``make handoff`` built the hand-off views there. The sign-off
command was version 1.6d.

Nothing was changed between the runs. Every figure equals R012's: the
netlists, the partition's SPEF and every sign-off figure that
``runs/signoff.csv`` records came out the same, so the layouts of R012 are
reproduced by the committed scripts at four threads a stage.
``make picture-tile-routed`` on this build drew the committed picture
``runs/images/tile_routed.png`` byte for byte.

Verdicts
--------

``make signoff THREADS=4`` (excerpt, exit status 0)::

    final: 24284 cells, 3717.2 um2; 1420 hold buffers, 117.6 um2 (3.2% of cell area); 476 clock buffers
    final: 29283 cells, 4637.9 um2; 2884 hold buffers, 266.5 um2 (5.7% of cell area); 465 clock buffers
    PASS  slack        72 of 72 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tsa_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        72 of 72 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS stagger SS: adjacent edges at least 888.9 ps apart (G1 to G2; 974.7 ps without derates)
    PASS stagger FF: adjacent edges at least 426.9 ps apart (G1 to G2; 472.3 ps without derates)
    PASS hold buffers top: 2884 hold buffers, 266.5 um2 of 4637.9 um2 in 29283 cells, 5.75% (limit under 10%)
    PASS shift IR top: VDD 1.68 mV, 0.267% at the load, 0.334% at 1.25 times (limit 2.00% and 2.50%)
    PASS flat timing capture FF: no path between registers below zero; ... hold worst 5.0 ps over all paths

Release runs (excerpt)::

    signoff run signoff/tsa_partition.toml -j 4 --release --out build/signoff/release-partition
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tsa_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tsa_tile.toml -j 6 --release --out build/signoff/release-tile
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` (excerpt)::

    handoff: 36 files in build/handoff, listed in build/handoff/MANIFEST
    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    PASS model arcs tsa_tile SS: 1060 arcs within 8 ps
    handoff: the bad view is refused

.. list-table:: Figures, R012 and R014
   :header-rows: 1

   * - Figure
     - R012
     - R014
   * - partition setup, hold (sign-off)
     - +34.3 ps, +9.7 ps
     - +34.3 ps, +9.7 ps
   * - tile setup, hold (sign-off)
     - 0 ps at the scan_in latches, +7.0 ps on flops; +3.1 ps
     - the same
   * - static IR drop at the workload
     - 0.309%, 1.664%
     - 0.309%, 1.664%
   * - power at the workload
     - 66.57 mW, 287.3 mW
     - 66.57 mW, 287.3 mW
   * - die
     - 11,172 um2, 66,644 um2
     - 11,172 um2, 66,644 um2
   * - stagger SS, FF
     - 888.9 ps, 426.9 ps
     - 888.9 ps, 426.9 ps
   * - hold buffers, SLVT
     - 3.16% and 5.75%; 1.15% and 0.05%
     - the same
   * - shift IR at 1.25 times
     - 0.100%, 0.334%
     - 0.100%, 0.334%
   * - flat timing, worst hold between registers
     - +5.0 ps (capture FF)
     - +5.0 ps (capture FF)

Netlist simulations (``make -k netlist-sims``, every run ended as expected):
all 40 chains flush and unload at SS and FF with ``scan_in`` changing 0.1 and
2.4 ns after the edge, with 5 SDF files annotated in full and no timing check
violation, and without delays; both R7 cases are detected; the cut chain 17,
a missing SDF, a dropped cell and an empty compare are refused; BIST reads
``0x8000`` on all five engines, and the faulty frame buffer is reported.
The four-state reset check (``xcheck``) passes on its three seeds.

The ordering models were run on the same checkout (``make model``, outside
``make signoff``): PASS, with every seeded fault found.

Times on this machine (15 cores): ``make signoff`` took 3 hours 34 minutes,
of which the layouts of both levels took 26 minutes, the partition's sign-off
run 40 and the tile's about 110 (mutants and drc most of it), and the checks
and simulations the rest, with the release runs and ``make handoff`` beside
them from the tile's verdict on.
