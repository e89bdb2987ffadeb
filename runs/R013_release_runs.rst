R013: release runs of both levels
=================================

``signoff run signoff/tsa_partition.toml -j 4 --release --out
build/signoff/release-partition`` at commit ``cc32004`` and ``signoff run
signoff/tsa_tile.toml -j 6 --release --out build/signoff/release-tile`` at
``05903a6``, both on the layouts of R012 (the build of R012, not rebuilt).
The release bars apply: nothing may be open, and coverage and mutants count
the design's own bench alone.

Partition (excerpt)::

    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tsa_partition: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Tile (excerpt)::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults

The record check compared each run's main figures with runs/signoff.csv,
written by the runs of R012, and found them within 2%.

Not done: the release asks first for one ``make signoff`` from a clean
checkout at the release commit, which rebuilds both levels and reruns every
check in about two and a half hours. The layouts of R012 were built from an
empty build folder and committed scripts, but stage by stage between commits,
so that single run is still to be made before 1.0 is marked released.
