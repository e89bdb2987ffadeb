R026: release 1.3 from a clean build with the 35 ps pin allowance
=================================================================

Commit ``b52c05f`` was cloned into a new folder with an empty build folder
(a link to a new folder under ``/var/cache``) and built there with
``THREADS=4``. The build ran the targets of ``make signoff`` by hand, in
lines that start as soon as their inputs exist, since ``make signoff``
starts the tile's sign-off runs only after the partitions' runs end:

* ``make layout-partition``, then side by side: ``signoff run
  signoff/tsa_partition.toml -j 4 --record``; ``make spare-partition`` and
  ``signoff run signoff/tsa_partition_spare.toml -j 4 --record``; and
  ``make layout-tile``.
* Once the tile was laid out: ``signoff run signoff/tsa_tile.toml -j 4
  --record``; once the spare partition was built: ``make spare-tile``,
  then ``signoff run signoff/tsa_tile_spare.toml -j 4 --record`` beside
  ``make picture-spare equiv-spare``, ``make -k checks-spare
  netlist-sims-spare`` and ``make -k ring-sims-spare xcheck-spare``.
* The release runs of both final configurations, each with an output folder
  of its own: ``signoff run signoff/tsa_partition_spare.toml -j 4 --release
  --out build/signoff/release-partition-spare`` and the same for
  ``tsa_tile_spare`` (``release-tile-spare``).
* ``make handoff`` once the checks had ended.

The tile's runs read the partitions' runs at their levels and power checks,
which end hours after the partitions' runs do.

Times: start 14:51; partition laid out 15:01; spare partition 15:07; tile
15:21; spare tile 15:32; checks and netlist simulations 16:49; three-tile
bench and four-state reset check 16:57; hand-off 17:15 to 17:35. The sign-off
runs' times follow in the section Sign-off.

Layouts
-------

The layouts are those of the development build of R025, figure for figure,
since the flow runs the same at a fixed thread count::

    final: func_SS setup 22.4 / 0.0 ps hold 25.7 / 0.0 ps
    final: capture_FF setup 2036.2 / 0.0 ps hold -12.9 / -24.6 ps
    final: 25304 cells, 3817.3 um2; 1769 hold buffers, 148.8 um2 (3.9% of cell area); 445 clock buffers
    final: func_FF setup -0.0 / 0.0 ps hold 9.5 / 0.0 ps
    final: capture_FF setup -0.0 / 0.0 ps hold 3.8 / 0.0 ps
    final: 29234 cells, 4568.2 um2; 3017 hold buffers, 279.2 um2 (6.1% of cell area); 414 clock buffers

The first three lines are the partition's finishing stage and the last
three the tile's (setup 0 ps is the borrowing ``scan_in`` latches). The
partition's own report counts the 35 ps allowance between its two clock
pins against the paths in both directions, so it shows a hold miss in the
test modes that the real pins never reach; flat timing below judges the
real pins. The spare stages placed 20 groups (320 cells) in the partition
and 28 (448 cells) in the top::

    spare: 4302 registers, 0 more in the channels, cell area 3817.3 um2, group 1.954 um2, 1.0% gives 20 groups
    spare: 20 groups, 13 for coverage and 7 in the focus logic
    spare: 5982 registers, 52 more in the channels, cell area 4568.2 um2, group 1.954 um2, 1.0% gives 24 groups
    spare: 28 groups, 24 for coverage and 4 in the focus logic
    final: 25624 cells, 3856.4 um2; 1769 hold buffers, 148.8 um2 (3.9% of cell area); 445 clock buffers
    final: 29682 cells, 4622.9 um2; 3017 hold buffers, 279.2 um2 (6.0% of cell area); 414 clock buffers

The pictures of both final levels (``make picture-spare``) are
``images/tile_1_3.png`` and ``images/partition_1_3.png``.

Checks and simulations
----------------------

On the final layouts every project check passed and refused its bad input::

    PASS stagger SS: adjacent edges at least 841.4 ps apart (G3 to G4; 918.4 ps without derates), D up to 1215.2 ps, 4D + 2.5 ns = 7.36 ns, 2D = 2.43 ns
    PASS stagger FF: adjacent edges at least 406.2 ps apart (G3 to G4; 445.6 ps without derates), D up to 588.6 ps, 4D + 2.5 ns = 4.85 ns, 2D = 1.18 ns
    PASS hold buffers partition: 1769 hold buffers, 148.8 um2 of 3856.4 um2 in 25624 cells, 3.86% (limit under 8%)
    PASS hold buffers top: 3017 hold buffers, 279.2 um2 of 4622.9 um2 in 29682 cells, 6.04% (limit under 10%)
    PASS SLVT partition: 373 of 25624 cells, 1.46% (limit 32%)
    PASS SLVT top: 2 of 29682 cells, 0.01% (limit 32%)
    PASS chains: 40 chains of 578 to 580 flops, spread 0.3% of the shortest (limit 10%)
    PASS shift IR partition: VDD 0.64 mV, 0.101% at the load, 0.126% at 1.25 times (limit 0.40% and 0.50%)
    PASS shift IR top: VDD 1.67 mV, 0.265% at the load, 0.331% at 1.25 times (limit 2.00% and 2.50%)
    PASS flat timing func SS: no path between registers below zero; setup worst -15.8 ps over all paths, 50 port paths below zero, hold worst 26.4 ps
    PASS flat timing func FF: no path between registers below zero; ... hold worst 10.9 ps over all paths
    PASS flat timing shift FF: no path between registers below zero; ... hold worst 10.9 ps over all paths
    PASS flat timing capture FF: no path between registers below zero; ... hold worst 10.9 ps over all paths
    PASS spares tsa_partition registers: all 4302 registers lie within 20 um of a group centre, worst ... at 18.92 um from g04
    PASS spares tsa_tile registers: all 5982 registers lie within 20 um of a group centre, worst ... at 19.36 um from g24
    PASS spares tsa_tile inventory: 0 faults in 448 rows of 28 groups
    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 2083 in the candidate
    scan-sim-SS-late: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    scan-sim-FF-early: PASS, flush 40 of 40 chains, unload 40 of 40 chains, 5 SDF files annotated in full, 0 timing check violations
    [2828100] bist: 34 of 34 macros had every word written and read
    BIST PASS
    ring-sims: 9 tests pass on the netlist in build/spare/scan

All eight flat timing runs passed; the other four (bist at SS and FF,
shift and capture at SS) read as the lines above. The 50 port paths below
zero at SS are the event port's (see the README's weaknesses). The
four-state reset check passed with seeds 1 to 3 (``BENCH PASS`` each), and
the equivalence checker proved the final partition equal to the RTL. The
stagger at FF is 406.2 ps against 400 ps, 6.2 ps of margin that comes from
the tile's clock tree step leveling G3 with one group delay pair fewer than
in R024, not from a designed change.

The ordering models (``make model``) were run on the same commit in the
main checkout: both models passed (2,964,529 and 4,531,677 states) and each
of the five seeded faults was found. The models fix ``RETIRE_AGE`` and
``REWRITE_AGE``, so they do not reach the sweep's rule across a settings
change.

Hand-off
--------

``make handoff`` wrote 46 files and their manifest in
``build/spare/handoff`` and failed the comparison of the tile's SS view with
flat timing on one arc of 3,564, after which make stopped; ``make -k
handoff`` on the same build then refused both bad views
(``tests/cases/model_arcs_bad.lib`` and ``model_arcs_shift_bad.lib``)::

    PASS model arcs tsa_partition SS: 564 arcs within 8 ps
    FAIL model arcs tsa_tile SS: 1 arcs differ by more than 8 ps, worst +9.43 ps at hold_rising evt_valid core_clk fall
    PASS model arcs tsa_tile_shift SS: 880 arcs within 8 ps
    PASS model arcs tsa_tile_capture SS: 1060 arcs within 8 ps

The view asks 392.22 ps of hold at ``evt_valid`` (falling) after
``core_clk``, where flat timing gives 382.79 ps; for the rising edge the two
are 378.62 and 372.80 ps. The view is the more pessimistic, so a chip that
meets it meets the tile. The path runs from ``evt_valid`` through the event
router's ready logic into ``u_router.write_slot_q``. With the same
parasitics (the hand-off SPEF read in place of the extraction), the layout
tool's timer gives the gate ``_35799_`` (AO32x1, whose inputs B1 and B2 share one
net) 10.72 ps on that path where OpenSTA, which the flat comparison uses,
gives 20.63 ps; the rest of the
path agrees within 1 ps. A view written by OpenSTA's own model writer from
the flat netlists differed from flat timing by about -32 ps on every hold
arc of the event port and was not pursued. The miss is listed in
``signoff/pending`` as ``handoff_arcs``; the views are handed off as
written.

Sign-off
--------

Both partition configurations passed, each run with ``--record`` (15:01 to
18:45 and 15:07 to 18:54)::

    SIGNOFF PASS tsa_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_partition_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their main figures, from each run's report (the spare configuration's in
brackets where they differ)::

    slack setup/func/SS    0.022721 ns, ev_data[27] to u_ev_queue.pin_data_q[27]$_DFF_P_/D   (0.022766)
    slack hold/capture/FF  0.010764 ns, u_store.data_valid_q[0] to u_store.g_write[6].wdata_q[14]/SI   (0.011136)
    power total            66.63 mW on the run test=workload, mode func, corner SS   (66.68 mW)
    ir drop/VSS            0.29159 % (at most 0.4), 1.84 mV at memory_clock_62994
    mutants all            90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control        100 % (at least 70), 20 of 20 caught
    coverage lines         100 % (at least 90), 643 of 643 covered; branches 261 of 261
    goals                  cells_added 320 (320 to 340), removed 0, moved 0, nets_rerouted 87 (at most 129), die 11172

The three surviving mutants are those that release 1.0's sign-off left: a
read slot's compare for macro 3 in ``tsa_store``, the update toggle's
synchronizer reset value and bit 8 of a deferral entry's wait mask. Case C
of ``+test=rewrite`` caught the sweep's bit-11 mutant that R024's runs left.
``runs/signoff.csv`` holds both runs' recorded figures.

The release run of the spare partition passed as well (15:20 to 19:10)::

    SIGNOFF PASS tsa_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tile's runs
~~~~~~~~~~~~~~~

The release run of the final tile ended at 20:05 and failed::

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       19 of 23 items passed, 0 s
    SIGNOFF FAIL tsa_tile_spare (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

    levels tsa_partition: no run of its own has judged this GDS
    record power_mw: 21.209, recorded as 287.6 (within 5.75)
    record cell_area_um2: 4622.9, recorded as 4724.1; excepted_endpoints 6586 against 6501; wire_length_um 3.113e+05 against 3.2209e+05

The tile's run reads the partition's sign-off run when its levels and power
checks run, which is early in the run, not at its end. This run started at
16:03, while both runs of the spare partition were still running, so it
found no finished run of the partition, counted each partition copy's power
from its Liberty view alone (21.21 mW for the tile against about 288 mW), and
judged the IR drop at that load (0.62%). The other record misses compare the
new layout with release 1.2's recorded figures, which the ``--record`` run
would renew. ``make signoff`` starts the tile's runs only once the
partition's runs have ended for this reason, and running the lines by hand
does not save the time that it seemed to.

Every other check of the final tile passed in that run, among them the
bench (12 tests), coverage (100% of 1,019 lines and 463 branches by the
design's own bench), mutants (96.7% of all, 95.0% of control), netlist
simulations of the synthesized and final netlists from four starting
states, equivalence with the RTL, crossings, DRC, LVS, grid, electrical,
clocks and slack (setup 0 ns at the borrowing ``scan_in`` latches, hold
+4.9 ps at FF from ``evt_data[2]`` into the event router) and the spare
goals (448 cells added, 0 removed or moved, 86 of at most 165 nets
rerouted).

The two ``--record`` runs of the tile, started at 15:21 and 15:32 and
still building testbenches at 20:05, had started before the partitions'
runs ended in the same way, so they were stopped at 20:10: they would have
failed levels and recorded the wrong power. A partial run, ``signoff run
signoff/tsa_tile_spare.toml -j 6 --only
levels,power,ir,placement,routing,exceptions,slack --record --out
build/signoff/renew-tile-spare``, then judged the levels, power and IR drop
with the finished partition runs in place and renewed those checks'
recorded figures; a partial run is no sign-off.

It ran from 20:09 to 20:54 and passed each check that it ran::

    PASS  placement    4 of 4 items passed, 612 s
    PASS  slack        72 of 72 items passed, 708 s
    PASS  routing      5 of 5 items passed, 1263 s
    PASS  exceptions   3 of 3 items passed, 1320 s
    PASS  power        4 of 4 items passed, 2026 s
    PASS  ir           2 of 2 items passed, 2378 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: die_area_um2=66644 core_area_um2=65487 cell_area_um2=4622.9 wire_length_um=3.113e+05 power_mw=287.94 ...
    SIGNOFF PARTIAL tsa_tile_spare (not signed off): 7 passed; not applicable: record; not run: ...

    levels tsa_partition: build/signoff/release-partition-spare/report.json says PASS
    power total: 287.9 mW on the run test=workload, mode func, corner SS
    ir drop/VDD: 1.6679 % (at most 2), 10.5 mV at u_part_sw; drop/VSS 1.5476 %

The same partial run of the layout without spares (``--only levels,power,ir``,
without ``--record``) passed levels (``build/signoff/tsa_partition`` says
PASS), power at 287.7 mW and IR drop at 1.667%. ``runs/signoff.csv`` takes
the renewed figures of ``tsa_tile_spare``; ``tsa_tile``'s rows stay as they
were.

Under the specification's macro model (``make power-model`` on these runs)
the final tile draws 88.14 mW and each final partition 18.29 mW (87.86 and
18.24 mW without spares), against 287.94 and 66.68 mW at sign-off.

So the final tile has passed every sign-off check but record, in two runs,
and a partial run is no sign-off: it has no SIGNOFF PASS until one full
run, started after the partition's runs, passes.

What did not run
----------------

* A full sign-off run of either tile configuration that started after the
  partition's runs had ended. The final tile's release run and the partial
  run above together pass every check but record, whose figures the partial
  run renewed, but no single run does.
* A second release run of the final tile (``signoff run
  signoff/tsa_tile_spare.toml -j 14 --release --out
  build/signoff/release2-tile-spare``), started at 20:54 with the
  partition's runs finished, had passed 13 checks (lock, size, structure,
  design, frozen, placement, equiv, crossings, parasitics, electrical,
  slack, corners and lvs) by 21:15 and was still building testbenches
  when the session ended, which ends every run.
* ``make reports-spare``: its event port report reads the tile's full
  sign-off runs, which did not end. The power model was run by hand on the
  partial runs (figures above).
* The port report's comparison of the event port before and after the spare
  stage.

CI was run on a clean clone of ``b52c05f`` with an empty home beside this
build (``bash .ci/run``, 15:21 to 17:38, 2 hours 17 minutes) and passed.
