# Time-surface accumulator tile

The tile takes event-camera events on a 32-bit valid/ready port, keeps the
newest 16-bit timestamp of every pixel and polarity of a 128 x 64 pixel area,
and on each window-swap marker sends a time-surface frame of 8-bit decay values
in raster order on a 128-bit valid/ready port. It is built for ASAP7 at
1.1 GHz as two levels: the top, `tsa_tile`, and four copies of the hardened
partition `tsa_partition`, with 34 SRAM macros and about 104,500 cells at
synthesis (about 128,800 placed, spare cells included).

| Release | Change | Commit | Run | Release note |
|---|---|---|---|---|
| 1.0 | the tile | `2a9eb19` | R014 | doc/release-1.0.rst |
| 1.1 | tile selection on the configuration ring, as a functional ECO on 1.0's routed tile | `65639ca` | R020 | doc/release-1.1.rst |
| 1.2 | spare cells on both levels for metal-only fixes | `e0bf78c` | R022 | doc/release-1.2.rst |
| 1.3 | a new layout of every layer: drop counts that stop at 255, the store-valid flag and the revision, and the mends of the sweep's expiry, the BIST status and bit 15's crossing | not yet released | R027 | doc/release-1.3.rst |

Release 1.3 is a new layout of both levels, every layer included, because
two of the mends need logic that no spare group can build. Run R027 built it
from a clean checkout of `5aa2311`, whose sweep carries the corrected expiry
rule, with the documents (`c4c4122`) and the tile's spare goals for the new
placement (`63ff3b1`) pulled in before the runs that read them. Every
project check passes on the final layouts; the netlist simulations, the
three-tile bench, the four-state reset check and the equivalence proof of
the final partition pass; and `tsa_partition`, `tsa_partition_spare` (also
its release run) and the final tile `tsa_tile_spare` gave SIGNOFF PASS, the
tile's run started after the spare partition's had ended. The final tile's
release run and the run of the tile without spares had not ended when
these figures were written, so 1.3 is not yet released and 1.2 stays the
current release. The hand-off's test-mode views of the tile still miss the
8 ps comparison on the pessimistic side (see Open).

The ECO of release 1.1 and a metal-only form of the drop counts on 1.2's
spare cells (run R023, not released) stay in the tree outside the build:
`eco/`, `flow/eco/`, `flow/drop/`, `flow/eco.mk`, `flow/drop.mk`,
`tools/eco.mk`, `tools/drop.mk`, their scripts and sign-off configurations
run at commit `cda0e69`, where `make signoff` builds releases 1.0 to 1.2 and
that fix.

![The final 1.3 tile, with the four partitions as abstracts and the top's 30 spare groups as squares (make picture-spare, R027)](runs/images/tile_1_3.png)

## Release 1.3 targets and results

Figures come from run R027 on commit `5aa2311` (layouts; sign-off runs at
`c4c4122` and `63ff3b1`). The targets are the levels' locked limits, the
spare stages' goals and the project's checks. Timing is sign-off's where a
row names it, else the layout flow's own at the finishing stage. Power, IR
drop and timing at a macro pin are estimates.

| Target | Limit | Partition 1.3 | Tile 1.3 | Source |
|---|---|---|---|---|
| Die area | partition at most 11,200 um2 | 11,172.25 um2 (core fixed at RTL freeze) | 66,644.36 um2 | sign-off goals and layout, R027 |
| Spare groups, cells | planned to planned + 20 | 20 groups, 320 cells (goal 320 to 340) | 30 groups, 480 cells (goal 480 to 500) | spare stage and sign-off goals, R027 |
| Setup at 909 ps, every mode, SS | 0 or more | +36.6 ps (sign-off) | 0 ps at the scan_in latches, which borrow time (sign-off) | R027 |
| Hold, every mode, FF | 0 or more | +8.9 ps (sign-off) | +12.1 ps (sign-off) | R027 |
| Hold buffers, SLVT | under 8% / 10%, at most 32% | 4.05%, 1.30% | 5.19%, 0.02% | project check, R027 |
| Chain lengths | within 10% | 579 to 581 flops, 0.3% | | project check, R027 |
| Stagger, SS and FF | 400 ps | | 870.7 ps; 414.9 ps | project check, R027 |
| Shift IR at 1.25 times | 0.5% / 2.5% | 0.106% | 0.333% | project check, R027 |
| Flat timing between registers, four modes, SS and FF | 0 or more | | all eight pass; worst hold +9.4 ps at FF | project check, R027 |
| Spare coverage | every register within 20 um | worst 18.64 um | worst 19.11 um, 49 channel registers listed | project check, R027 |
| Equivalence of the final partition with the RTL | proved | EQUIVALENT | | equivalence checker, R027 |
| Netlist scan, BIST, three-tile bench, four-state reset | pass | | 40 of 40 chains at SS and FF, 34 of 34 macros, 9 of 9 ring tests, 3 seeds | netlist simulation, R027 |
| Hand-off views against flat timing at SS | within 8 ps | 564 arcs within 8 ps | functional 1,060 arcs within 8 ps; **shift and capture miss** on the clock tree path (+25 to +40 ps) and capture on `scan_en` falling setup (+18.72 ps), each with the view the more pessimistic | `make -k handoff` after `5e6f13c`, R027 |
| IR drop, power (workload, SS) | 0.4% partition, 2.0% top | 0.239%, 66.36 mW (66.41 mW with spares) | 1.661%, 287.02 mW | sign-off, R027 |
| Coverage, mutants (all, control) | 90%; 85%, 70% | 100%; 86.7% (26 of 30), 95.0% | 100%; 96.7%, 100% | sign-off, R027 |
| Sign-off verdicts | SIGNOFF PASS | SIGNOFF PASS for `tsa_partition` (28 checks), `tsa_partition_spare` (29 checks; goals: 320 cells added, 0 removed or moved, 83 of at most 129 nets rerouted) and its release run (30 checks) | SIGNOFF PASS for `tsa_tile_spare` (30 checks, levels on the spare partition's run; goals: 480 cells added, 0 removed or moved, 106 of at most 183 nets rerouted); the release run and `tsa_tile` had not ended | sign-off, R027 |

## Status

Closed, with the runs that show it (runs/index.rst):

* Releases 1.0 (`2a9eb19`, R014), 1.1 (`65639ca`, R020) and 1.2 (`e0bf78c`,
  R022) stand as released; their release notes give their figures.
* The three defects of every earlier release are mended in the RTL, each
  with a test in the design's bench that fails on the sources before the
  mend (R024; the expiry rule's correction R027):
  * A primed or retired lane reads 0 across every settings write and ring
    reset that the interface allows, and an event that was never expired
    keeps its decay value: each sweep takes `REWRITE_AGE` and `Tref` at its
    start, a lane at or above its `REWRITE_AGE`, or at or above the previous
    sweep's plus the step between the two `Tref` values, is expired and
    reads 0, and one below this sweep's value is raised to it
    (`+test=rewrite`, after `prime`; cases D and E check 600 events newer
    than the previous marker byte by byte after `REWRITE_AGE` rose).
  * `BIST_STATUS` never reads 0x0000 between running and done, done between
    two requested runs, or done and running together, at either level: each
    engine's state crosses as a code that changes one bit per `core_clk`
    edge, also through a core reset, with running held while a further run
    waits (`+test=bistphase`, after `bist`, with `ring_clk` between 9.95 and
    10.05 ns, and an assertion on the code).
  * `DROP_COUNT` bit 15 crosses three `core_clk` cycles after the store
    becomes valid, so it never leads the last dropped event's count
    (`+test=dropmark`, after `drops`, and an assertion on the flag against
    the Gray count).
* The interface states what a reader had to guess: the reset edges, the
  cycle at which a ring byte reaches each node, reads of `BIST_CTRL` and of
  bits no table names, the word at which a setting changes, BIST in the
  frame-time rule, newer events and frame order, when an event word is
  taken, and a request during a BIST run. The specification, the integration
  guide and the reference model follow.
* The sources carry tile selection and the drop counts, the partition's
  outline stays that of RTL freeze, and `make signoff` builds one release:
  both layouts, the spare stages and four sign-off configurations. The
  two flow comments on SLVT and the tile's hold gate say what the flow does.
* Run R027, a clean build of `5aa2311` with the corrected expiry rule: every
  project check passes on the final layouts and refuses its bad input
  (stagger at FF 414.9 ps against 400 ps, all eight flat timing runs, worst
  hold +9.4 ps at FF), the netlist scan and BIST runs, the three-tile bench
  and the four-state reset check pass, and the equivalence checker proves
  the final partition.
* SIGNOFF PASS (R027): `tsa_partition` (28 checks), `tsa_partition_spare`
  (29 checks, and 30 in its release run) and the final tile
  `tsa_tile_spare` (30 checks), whose run started after the spare
  partition's had ended and read it at levels. `runs/signoff.csv` holds
  their figures.
* The tile's functional hand-off views take the layout tool's timer settings
  and lie within 8 ps of flat timing on every arc, and the capture view
  counts the partition's own `scan_en` tree through the partition's
  capture view (`50b4b91`, `5e6f13c`, R027).
* The ordering models (`make model`) pass on `b52c05f`, and each of their
  five seeded faults is found (R026).
* CI passes on `b52c05f` from a clean clone with an empty home (R026).

Open, and weaknesses found on the way:

* Release 1.3 is not made: the final tile's release run and the run of the
  tile without spares (`tsa_tile`) had not ended when these figures were
  written (R027). A tile's runs must start after the partition's runs end,
  as `make signoff` does, since they read the partition's run early.
* The hand-off's test-mode views of the tile miss the 8 ps comparison with
  flat timing at SS, with the view the more pessimistic each time: the
  clock tree path of `scan_clk` (shift +39.68 and +31.48 ps, capture +32.78
  and +25.17 ps) and `scan_en` falling setup in capture (+18.72 ps).
  signoff/pending lists it as `handoff_arcs`.
* The stagger at FF has 14.9 ps of margin (R027; 6.2 ps in R026), which
  comes from the tile's clock tree step, not from a designed change.
* The partition's sign-off lists four mutant survivors of all (86.7%, 26 of
  30, against the bar of 85%) and one of control (95.0%) in R027: a read
  slot's compare in `tsa_store`, the update toggle's synchronizer reset
  value and a bit of a deferral entry's wait mask, which earlier releases
  also left, and two new ones with no test yet, the deferral's older mask
  reset value and the sweep's `latch_q` inverted as the load condition of
  `tref_now_q`, which the bench does not tell apart since `tref` changes
  only at a marker. The tile's one survivor is a bit of
  `u_px_out.write_pointer_q`.
* A build of the folded testbench by the sign-off command's simulator takes
  15 to 30 minutes, since the tests are inlined into one coroutine of about
  200,000 lines (a 15 MB C++ file), and each level's sign-off builds it
  several times, so a partition's sign-off took 3 hours 40 minutes in R026
  and 2 hours 15 minutes in R027, and the final tile's 3 hours 17 minutes
  (R027).
  Splitting the tests into initial blocks of their own failed in the
  simulator's build (a fork's sync variable split from its coroutine), and
  marking the tasks not to be inlined is refused, since they reach the
  bench's variables. CI took 2 hours 17 minutes on a loaded machine
  (R026), far from its 20-minute aim.
* Weaknesses carried over: the event port's thin margins (flat timing reads
  -13.7 ps at SS on 48 port paths in R027, counting the partitions'
  registers in the mean), the partitions' two clock pins up to 19.5 ps apart
  behind their multiplexers at the tile's clock tree step (R026, against the
  8 ps target; not measured on R027), no answer from the equivalence checker
  on whole tiles, and 49 channel registers of the top beyond the spare
  groups' reach (R027).
* A `BIST_STATUS` request that reaches the core after a run has ended is a
  request after done, so a read may give 0x0000 before the new run starts;
  the interface states it. After a ring reset alone while done is set, the
  first `ring_clk` cycle that sees done again would read running. By the ring's timing a packet's data byte
  reaches a node only after that cycle, but no test covers it.
* The ordering models fix `RETIRE_AGE` and `REWRITE_AGE`, so they do not
  reach the sweep's rule across a settings change; the bench's `rewrite`
  test does.

## Building and testing

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs three lines side by side: the tile's bench with mutants and
coverage over the RTL of both levels, then the four-state reset check; the
partition's bench; and the partition's flow through placement with its
integrity checks, equivalence of the placed partition, sign-off's early
checks on both placed levels and the floorplan checks.

`make signoff` rebuilds everything from a clean checkout: both levels to
GDS, then the spare stages on both, and signs off four configurations,
`tsa_partition` and `tsa_tile` (the layouts without spares) and
`tsa_partition_spare` and `tsa_tile_spare` (the final layouts), with the
project's checks, the netlist simulations, the three-tile bench on the final
netlist, the four-state reset check and the equivalence proof of the final
partition. `SIGNOFF_ARGS=--record` records the figures of a build whose
figures moved. `make handoff` writes the release's views in
`build/spare/handoff/`.
`make signoff` starts the tile's two sign-off runs once the partitions'
runs have ended, since a tile's run reads the partition's run at its levels
and power checks, early in the run. Run R027 ran the same targets by hand
in lines, with the final tile's runs started once the spare partition's
recorded run had ended (its record gives the order and times).

| Step | Target |
|---|---|
| layouts without spares | `make layout` |
| spare stages | `make spare` |
| checks and simulations on the final layouts | `make checks-spare netlist-sims-spare ring-sims-spare xcheck-spare` |
| other | `make bench`, `make bench-mutants`, `make equiv-spare`, `make reports-spare`, `make picture-spare`, `make model` (outside CI) |

Only the sign-off command's SIGNOFF PASS counts as signed off; the project's
own checks come on top of it and stand in for nothing it checks.

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD, KLayout with its Python module, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). The Murphi models need Debian's
`rumur`. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.3: `common/` (package and cell wrappers), `part/` (the partition), `top/` (the tile) |
| `eco/` | patches of releases 1.1 and of the metal-only drop-count fix, outside the build |
| `models/` | behavioural models of the two memory macros |
| `tb/` | testbench, reference model, three-tile bench, four-state check, netlist scan and BIST benches |
| `tests/cases/` | test inputs and bad inputs written for this project |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of both levels, all four modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts, the spare stage (`flow/spare/`), the project's checks, and the stages outside the build (`flow/eco/`, `flow/drop/`) |
| `scripts/` | the project's own checks and netlist tools, the spare placement, and the scripts of the stages outside the build |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs, their records and pictures |
| `tools/` | everything that names the team's tools |
