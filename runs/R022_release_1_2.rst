R022: release 1.2 from one clean make signoff
=============================================

Commit ``8d551fa`` was cloned into a new folder with an empty build folder
and built and judged there in one command, ``make signoff THREADS=4``, with
the sign-off command at version 1.6d. While it ran, the clone was
fast-forwarded to ``e0bf78c``, whose only change adds the 1.2 tile's
recorded figures to ``runs/signoff.csv`` (R021). That was before the 1.2
tile's layout was built, and no build input differs between the two commits.

The target synthesizes both levels of release 1.0, builds both layouts to
GDS with the partition's views, and then runs three lines side by side. The
first signs off 1.0's partition and tile and runs the project's checks and
netlist simulations on 1.0. The second builds the 1.1 ECO on 1.0's routed
tile, runs the checks, netlist simulations and three-tile bench on it, and
signs it off once the partition's run has ended. The third builds the 1.2
partition on 1.0's routed partition and signs it off, then, once the ECO's
layout is built, builds the 1.2 tile on 1.1's routed tile, draws both 1.2
pictures, proves the 1.2 partition's netlist, runs the checks, netlist
simulations, three-tile bench and four-state reset check on 1.2, and signs
the 1.2 tile off. The bench's run on 1.0's netlist, which must fail, and the
reports of the event port and the power follow the three lines.

The command ran from 09:58 to 14:08 (4 hours 10 minutes) and ended with no
error from make. Every sign-off run in it passed, every project check passed
and refused its bad input, every netlist simulation, three-tile bench run
and four-state reset check passed on its release, and both pictures of 1.2
came out byte for byte equal to those committed with R021.

So release 1.2 is commit ``e0bf78c``: the 1.0 partition and the 1.1 tile with
the spare groups that ``make signoff`` builds from them.

Beside it, in the same build, the release runs of both 1.2 configurations
ran once their inputs were built: ``signoff run
signoff/tsa_partition_spare.toml -j 4 --release --out
build/signoff/release-partition-spare`` from 11:21 to 12:08, after the 1.2
partition's own run had ended (11:10), and ``signoff run
signoff/tsa_tile_spare.toml -j 4 --release --out
build/signoff/release-tile-spare`` from 11:28 to 12:46, after the 1.2 tile's
layout was built.

Verdicts
--------

``make signoff THREADS=4`` (excerpt, in the order of the log)::

    SIGNOFF PASS tsa_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco: after the edits overflow 0.0 edges 0 violations 0 setup -0.0 hold 3.253448486328125 tns 0.0
    final: 29962 cells, 4724.1 um2; 2884 hold buffers, 266.5 um2 (5.6% of cell area); 465 clock buffers
    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 2083 in the candidate
    PASS hold buffers top: 2884 hold buffers, 266.5 um2 of 4724.1 um2 in 29962 cells, 5.64% (limit under 10%) in build/spare/tsa_tile/final.def
    PASS chains: 40 chains of 574 to 587 flops, spread 2.3% of the shortest (limit 10%) in build/spare/tsa_tile/final.v and build/spare/tsa_partition/final.v
    PASS flat timing capture FF: no path between registers below zero; ... hold worst 4.7 ps over all paths ... with build/spare/tsa_tile/final.spef
    PASS spares tsa_partition registers: all 4260 registers lie within 20 um of a group centre, worst ... at 19.11 um from g06
    PASS spares tsa_tile registers: all 5992 registers lie within 20 um of a group centre, worst ... at 19.40 um from g25
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    BIST PASS
    ring-sims-eco: 9 tests pass on the ECO's netlist
    SIGNOFF PASS tsa_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_tile_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tsa_tile_spare: 31 passed; not applicable: antenna, rebuilt, faults
    ring-sims-eco-bad: the bench fails on 1.0's netlist
    PASS port paths: tsa_tile_spare func, setup SS 7.5 ps ... hold FF 2.9 ps ...
    PASS power model: tsa_tile_spare 87.80 mW under the specification's macro model, 287.60 mW at sign-off (tsa_partition_spare 18.23 and 66.62 mW)

The checks, netlist simulations, three-tile bench and reset check ran on
each release: the netlist scan and BIST runs three times (1.0, 1.1, 1.2),
the three-tile bench on 1.1's and 1.2's netlists, and the four-state reset
check on the RTL and on 1.2's netlists. The last three lines of the 1.2 tile's
run are its levels, goals and record checks. Its sign-off started at 13:00,
once its checks and simulations had ended, and took 68 minutes.

Times on this machine (15 cores): the layouts of 1.0 took 25 minutes, and
the three lines ran together with both release runs beside them.

Release runs::

    signoff run signoff/tsa_partition_spare.toml -j 4 --release --out build/signoff/release-partition-spare
    PASS  coverage     3 of 3 items passed
            lines 100 % (at least 90), 601 of 601 covered
            branches 100 % (at least 90), 236 of 236 covered
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control 100 % (at least 70), 20 of 20 caught
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tsa_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/tsa_tile_spare.toml -j 4 --release --out build/signoff/release-tile-spare
    PASS  coverage     3 of 3 items passed
            lines 100 % (at least 90), 958 of 958 covered
            branches 100 % (at least 90), 421 of 421 covered
    PASS  mutants      9 of 9 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 90 % (at least 70), 18 of 20 caught
    PASS  levels       1 of 1 items passed (build/signoff/tsa_partition_spare/report.json says PASS)
    PASS  goals        9 of 9 items passed (cells added 464, removed 0, moved 0, nets rerouted 93 of at most 171)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tsa_tile_spare: 31 passed; not applicable: antenna, rebuilt, faults

The tile's release run lists the same five mutant survivors as 1.1's release
runs (R017, R019, R020), in logic of 1.0 and 1.1 that the spare stages do not
touch. The partition's three survivors (read slot 1's compare for macro 3 in
``tsa_store``, the update toggle's synchronizer reset value, and a bit of a
deferral entry's wait mask) are among those that the specification's section
Mutants lists for 1.0's partition.

Figures
-------

Every figure of both 1.2 levels equals R021's: cells added 320 and 464,
nets rerouted 84 and 93, setup +34.3 ps (partition) and +7.5 ps on flops
(tile), hold +9.7 and +2.9 ps, IR drop 0.309% and 1.666%, power at sign-off
66.62 and 287.60 mW, and 87.80 mW for the tile under the specification's
macro model. 1.0 and 1.1 in the same command gave R020's figures.

Not run
-------

* ``make handoff`` was not run on this build; R021 wrote 1.2's views from
  the same layouts.
* The ordering models (``make model``) were not run on this checkout.
